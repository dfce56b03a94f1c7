`timescale 1ns/10fs

// Four-state check of the control outputs

module four_state_tb;

  import csa_pkg::*;

  localparam string TEST = "four_state";
  localparam int WATCHDOG_NS = 50000;
  localparam int SETTLE_CYCLES = 20;

  `include "csa_test_env.svh"

  wire [PORTS-1:0] upd_valid = {dut.u_port7.upd_valid, dut.u_port6.upd_valid, dut.u_port5.upd_valid, dut.u_port4.upd_valid,
                                dut.u_port3.upd_valid, dut.u_port2.upd_valid, dut.u_port1.upd_valid, dut.u_port0.upd_valid};
  wire [PORTS-1:0] csr_ack = {dut.u_port7.csr_ack, dut.u_port6.csr_ack, dut.u_port5.csr_ack, dut.u_port4.csr_ack,
                              dut.u_port3.csr_ack, dut.u_port2.csr_ack, dut.u_port1.csr_ack, dut.u_port0.csr_ack};

  bit checking = 1'b0;
  int samples = 0;
  int reported = 0;
  string fault = "";

  task automatic unknown(input string name);
    if (reported < 10) fail($sformatf("%s unknown at %0t", name, $realtime));
    else failures++;
    reported++;
  endtask

  // Sample every control output on both core_clk edges once reset has acted
  always @(core_clk) begin
    if (checking) begin
      samples++;
      for (int p = 0; p < PORTS; p++) begin
        if ($isunknown(tm_credit[p])) unknown($sformatf("tm%0d_credit", p));
        if ($isunknown(upd_valid[p])) unknown($sformatf("u_port%0d.upd_valid", p));
        if ($isunknown(csr_ack[p])) unknown($sformatf("u_port%0d.csr_ack", p));
      end
      if ($isunknown(fc_valid)) unknown("fc_valid");
      if ($isunknown(ahb_readyout)) unknown("ahb_readyout");
      if ($isunknown(ahb_resp)) unknown("ahb_resp");
    end
  end

  initial begin
    logic [31:0] data;

    void'($value$plusargs("fault=%s", fault));
    core_rst_n = 1'b0;
    port_rst_n = 8'h00;
    hresetn = 1'b0;
    #30;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    port_rst_n = 8'hff;
    $display("%s: reset released at %0t", TEST, $realtime);
    wait_core(SETTLE_CYCLES);
    checking = 1'b1;
    $display("%s: checking control outputs from %0t", TEST, $realtime);

    // Run through initialization, register accesses and some traffic
    reg_read(ADDR_ID, data);
    reg_read(ADDR_STATUS, data);
    wait_core(400);
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_addr(p, REG_PORT_STATUS), data);
      reg_read(port_addr(p, REG_EVENT_COUNT), data);
      queue_beat(p, {tm_event(p * 16 + 1, 5), tm_event(p * 16 + 2, 7)});
    end
    for (int p = 0; p < PORTS; p++) reg_write(port_addr(p, REG_FLUSH), 32'd1);

    // Make one output unknown for a while
    if (fault == "x") begin
      $display("%s: fault injected: u_port3.upd_valid forced unknown", TEST);
      force dut.u_port3.upd_valid = 1'bx;
      #5;
      release dut.u_port3.upd_valid;
    end

    wait_core(400);
    checking = 1'b0;
    $display("%s: %0d samples, %0d unknown control outputs", TEST, samples, reported);
    finish_test();
  end

endmodule
