// Clock pulse width monitor

`timescale 1ns/10fs

module csa_test_pulse #(
  parameter int PORT = 0
) (
  input logic clk
);

  // Half of the 941 ps core_clk period, less 1 fs of rounding in realtime
  localparam real LIMIT = 0.4705 - 1.0e-6;

  realtime last_edge = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  int rises = 0;
  int short_pulses = 0;
  int unknown = 0;
  bit armed = 1'b0;

  always @(clk) begin
    realtime width;
    width = $realtime - last_edge;
    if (clk !== 1'b0 && clk !== 1'b1) begin
      if (armed) begin
        unknown++;
        if (unknown <= 4) $display("clock_switch: port_clk%0d unknown at %0t", PORT, $realtime);
      end
    end else begin
      if (clk === 1'b1) rises++;
      if (armed && last_edge >= 0.0) begin
        if (clk === 1'b0 && width < shortest_high) shortest_high = width;
        if (clk === 1'b1 && width < shortest_low) shortest_low = width;
        if (width < LIMIT) begin
          short_pulses++;
          if (short_pulses <= 4)
            $display("clock_switch: port_clk%0d %s phase of %0.1f ps ending at %0t", PORT, clk ? "low" : "high",
                     width * 1000.0, $realtime);
        end
      end
      last_edge = $realtime;
    end
  end

endmodule
