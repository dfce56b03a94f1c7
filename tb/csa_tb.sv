`timescale 1ns/1ps

// Mahaleb-CSA top-level testbench

module csa_tb;

  import csa_pkg::*;
  import csa_ref::*;
  import csa_tb_pkg::*;
  import csa_tb_env::*;

  // Clocks
  real core_period = 0.941;
  real core_high = 0.470;
  real core_low = 0.471;
  logic core_clk = 1'b0;
  logic tm_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      core_high = real'(int'(core_period * 500.0)) / 1000.0;
      core_low = core_period - core_high;
    end
    #0.3;
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial begin
    #0.137;
    forever begin
      #0.5;
      if (tm_clk_run) begin
        tm_clk = ~tm_clk;
      end else if (tm_clk_restart) begin
        // Start again with a rising edge at the moment tm_clk_run rises
        tm_clk = 1'b0;
        wait (tm_clk_run);
        tm_clk = 1'b1;
      end else begin
        tm_clk = 1'b0;
      end
    end
  end

  initial begin
    #1.1;
    forever #2.0 hclk = ~hclk;
  end

  initial forever #5.0 scan_clk = ~scan_clk;

  // Mark clock edges for the test steps
  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_time = $realtime;
    ->core_tick;
  end

  always @(posedge hclk) ->hclk_tick;

  always @(posedge tm_clk) ->tm_tick;

  // Reset pins, driven by the test steps
  // They start released, so that the first step asserts them with a falling
  // edge. A pin held low from time zero fires no negedge, and a partition's
  // port reset synchronizer, whose clock is stopped in reset, then keeps its
  // random start value.
  logic core_rst_pin = 1'b1;
  logic [7:0] port_rst_pin = 8'hff;
  logic hresetn_pin = 1'b1;

  always @(pins_changed) begin
    core_rst_pin = core_rst_n;
    port_rst_pin = port_rst_n;
    hresetn_pin = hresetn;
  end

  // Design under test
  logic [63:0] tm_data [PORTS];
  logic tm_credit [PORTS];
  logic [255:0] fc_data;
  logic fc_valid;

  always @(fc_valid) fc_valid_now = fc_valid;
  logic fc_ready;
  logic ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic ahb_write;
  logic [2:0] ahb_size;
  logic [31:0] ahb_wdata;
  logic [31:0] ahb_rdata;
  logic ahb_readyout;
  logic ahb_resp;
  logic [17:0] scan_out;

  csa_top dut (
    .core_clk(core_clk),
    .tm_clk(tm_clk),
    .scan_clk(scan_clk),
    .hclk(hclk),
    .core_rst_n(core_rst_pin),
    .port_rst_n(port_rst_pin),
    .hresetn(hresetn_pin),
    .tm0_data(tm_data[0]),
    .tm1_data(tm_data[1]),
    .tm2_data(tm_data[2]),
    .tm3_data(tm_data[3]),
    .tm4_data(tm_data[4]),
    .tm5_data(tm_data[5]),
    .tm6_data(tm_data[6]),
    .tm7_data(tm_data[7]),
    .tm0_credit(tm_credit[0]),
    .tm1_credit(tm_credit[1]),
    .tm2_credit(tm_credit[2]),
    .tm3_credit(tm_credit[3]),
    .tm4_credit(tm_credit[4]),
    .tm5_credit(tm_credit[5]),
    .tm6_credit(tm_credit[6]),
    .tm7_credit(tm_credit[7]),
    .fc_data(fc_data),
    .fc_valid(fc_valid),
    .fc_ready(fc_ready),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_ready(ahb_readyout),
    .ahb_wdata(ahb_wdata),
    .ahb_rdata(ahb_rdata),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(18'h0),
    .scan_out(scan_out)
  );

  // Traffic managers, fabric receiver and AHB master
  for (genvar i = 0; i < PORTS; i++) begin : gen_tm
    csa_tb_tm #(.PORT(i)) u_tm (
      .core_clk(core_clk),
      .tm_clk(tm_clk),
      .core_rst_n(core_rst_pin),
      .port_rst_n(port_rst_pin[i]),
      .tm_credit(tm_credit[i]),
      .tm_data(tm_data[i])
    );
  end

  csa_tb_fc u_fc (
    .core_clk(core_clk),
    .core_rst_n(core_rst_pin),
    .fc_data(fc_data),
    .fc_valid(fc_valid),
    .fc_ready(fc_ready)
  );

  csa_tb_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn_pin),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_rdata(ahb_rdata),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp)
  );

  // AHB transfers

  // Serve every access from one process, so that the transfer code is built once
  initial forever begin
    @(bus_start);
    if (bus_op == 1) u_ahb.idle_transfer(bus_trans, bus_addr);
    else u_ahb.access(bus_write, bus_addr, bus_wdata, bus_size, bus_rdata, bus_status, bus_trans);
    ->bus_finished;
  end

  // Run selection

  csa_env env;
  longint watchdog_ns = 400000;

  initial begin
    env = new();
    env.test_name = "workload";
    env.seed = 1;
    void'($value$plusargs("test=%s", env.test_name));
    void'($value$plusargs("seed=%d", env.seed));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    void'($value$plusargs("trace_voq=%d", trace_voq));
    void'($value$plusargs("trace_port=%d", trace_port));
    void'($urandom(env.seed));
    #0.01;
    env.core_period = core_period;
    env.run();
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", fail_count);
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: run %s still going after %0d ns", env.test_name, watchdog_ns));
    $finish;
  end

endmodule
