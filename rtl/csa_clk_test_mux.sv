// Scan clock select

module csa_clk_test_mux (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_sel_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  // Select scan_clk in scan mode
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (scan_clk),
    .A2 (scan_mode),
    .B1 (clk_in),
    .B2 (scan_mode_n),
    .Y  (clk_out)
  );

endmodule
