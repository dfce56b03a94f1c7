// Glitch-free clock switch

module csa_clk_switch (
  input  logic core_clk,
  input  logic tm_clk,
  input  logic core_rst_n,
  input  logic select,
  output logic clk_out,
  output logic core_active,
  output logic tm_active
);

  logic core_stage1_q;
  logic core_enable_q;
  logic tm_stage1_q;
  logic tm_enable_q;
  logic tm_seen1_q;
  logic tm_seen2_q;
  logic tm_clk_held;
  logic core_gated_clk;
  logic tm_gated_clk;

  // Core side enable, open only while the tm side is closed
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_stage1_q <= 1'b0;
      core_enable_q <= 1'b0;
    end else begin
      core_stage1_q <= !select && !tm_enable_q;
      core_enable_q <= core_stage1_q;
    end
  end

  // Tm side enable, open only while the core side is closed
  always_ff @(posedge tm_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tm_stage1_q <= 1'b0;
      tm_enable_q <= 1'b0;
    end else begin
      tm_stage1_q <= select && !core_enable_q;
      tm_enable_q <= tm_stage1_q;
    end
  end

  // Report the tm side state in core_clk
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tm_seen1_q <= 1'b0;
      tm_seen2_q <= 1'b0;
    end else begin
      tm_seen1_q <= tm_enable_q;
      tm_seen2_q <= tm_seen1_q;
    end
  end

  assign core_active = core_enable_q;
  assign tm_active = tm_seen2_q;

  // Hold the tm gate input low in core reset. A stopped tm_clk may rest high
  // with its gate latch open, and only this keeps port_clk from sticking high.
  AND2x2_ASAP7_75t_R u_tm_hold (
    .A (tm_clk),
    .B (core_rst_n),
    .Y (tm_clk_held)
  );

  csa_icg u_icg_core (
    .clk         (core_clk),
    .enable      (core_enable_q),
    .test_enable (1'b0),
    .gated_clk   (core_gated_clk)
  );

  csa_icg u_icg_tm (
    .clk         (tm_clk_held),
    .enable      (tm_enable_q),
    .test_enable (1'b0),
    .gated_clk   (tm_gated_clk)
  );

  // Join the gated clocks
  OR2x2_ASAP7_75t_R u_clk_or (
    .A (core_gated_clk),
    .B (tm_gated_clk),
    .Y (clk_out)
  );

endmodule
