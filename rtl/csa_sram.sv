// Bank SRAM wrapper

module csa_sram (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  logic read_clock;
  logic write_clock;

  // Gate each port clock by its enable, since every edge costs energy
  csa_icg u_read_icg (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (1'b0),
    .gated_clk   (read_clock)
  );

  csa_icg u_write_icg (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (1'b0),
    .gated_clk   (write_clock)
  );

  fakeregfile_128x64 u_mem (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (rd_en),
    .wen_in    (wr_en),
    .raddr_in  (rd_addr),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask),
    .rdata_out (rd_data)
  );

endmodule
