// Kit cell models for Verilator

`timescale 1ns/1ps

module AND2x2_ASAP7_75t_R (output wire Y, input wire A, input wire B);
  assign Y = A & B;
endmodule

module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx1_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module OR2x2_ASAP7_75t_R (output wire Y, input wire A, input wire B);
  assign Y = A | B;
endmodule

module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open_state;

  // Latch the enable while the clock is low
  /* verilator lint_off BLKSEQ */
  always_latch begin
    if (!CLK) open_state = ENA | SE;
  end
  /* verilator lint_on BLKSEQ */

  assign GCLK = CLK & open_state;
endmodule
