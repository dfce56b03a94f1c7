// Register block requests behind an acknowledge

module port_regs_gap_tb;
  import csa_pkg::*;

  logic             core_clk = 1'b0;
  logic             port_clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             port_rst_n = 1'b0;
  logic             csr_req = 1'b0;
  logic             csr_write = 1'b0;
  logic [5:0]       csr_addr = '0;
  logic [31:0]      csr_wdata = '0;
  logic             csr_ack;
  logic             csr_err;
  logic [31:0]      csr_rdata;
  logic             clk_sel;
  logic             flush_start;
  logic [15:0]      flush_period;
  logic [7:0][31:0] tc_total;
  real              port_half;
  real              port_start;
  int               wrong = 0;

  csa_port_regs dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_err       (csr_err),
    .csr_rdata     (csr_rdata),
    .port_in_reset (1'b0),
    .clk_active    (1'b1),
    .switch_busy   (1'b0),
    .core_empty    (1'b1),
    .clk_sel       (clk_sel),
    .port_clk      (port_clk),
    .port_rst_n    (port_rst_n),
    .flush_start   (flush_start),
    .flush_period  (flush_period),
    .flush_busy    (1'b0),
    .buffer_empty  (1'b1),
    .event_count   (32'h0000_aaaa),
    .tc_total      (tc_total)
  );

  // Run core_clk at 941 ps and port_clk at its own period and phase
  always #0.4705 core_clk = !core_clk;

  initial begin
    if (!$value$plusargs("port_half=%f", port_half)) port_half = 0.4705;
    if (!$value$plusargs("port_start=%f", port_start)) port_start = 0.0;
    #(port_start);
    forever #(port_half) port_clk = !port_clk;
  end

  initial begin
    for (int k = 0; k < 8; k++) tc_total[k] = 32'h1000 + k;
  end

  // Send one request and wait for its acknowledge
  task automatic access(input logic write, input logic [5:0] address, input logic [31:0] data,
                        output logic [31:0] answer);
    @(posedge core_clk);
    #0.1;
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    @(posedge core_clk);
    #0.1;
    csr_req = 1'b0;
    while (!csr_ack) begin
      @(posedge core_clk);
      #0.1;
    end
    answer = csr_rdata;
  endtask

  task automatic read_check(input int gap, input logic [5:0] address, input logic [31:0] expected);
    logic [31:0] answer;
    repeat (gap) @(posedge core_clk);
    access(1'b0, address, 32'd0, answer);
    if (answer !== expected) begin
      wrong++;
      $display("gap %0d: register %0d read 0x%08x, expected 0x%08x", gap, address, answer, expected);
    end
  endtask

  // Follow each acknowledge by the next request 0 to 7 cycles later
  initial begin
    logic [31:0] answer;
    repeat (5) @(posedge core_clk);
    core_rst_n = 1'b1;
    port_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    for (int gap = 0; gap < 8; gap++) begin
      access(1'b1, REG_FLUSH_PERIOD, 32'h0100 + gap, answer);
      read_check(gap, REG_EVENT_COUNT, 32'h0000_aaaa);
      read_check(gap, REG_TC_TOTAL_0 + 6'd1, 32'h0000_1001);
      read_check(gap, REG_FLUSH_PERIOD, 32'h0100 + gap);
      $display("gap %0d done, %0d wrong answers so far", gap, wrong);
      repeat (40) @(posedge core_clk);
    end
    if (wrong == 0) $display("GAP PASS");
    else $display("GAP FAIL %0d wrong answers", wrong);
    $finish;
  end

endmodule
