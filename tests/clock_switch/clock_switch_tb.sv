`timescale 1ns/10fs

// Clock switch simulation

module clock_switch_tb;

  import csa_pkg::*;

  localparam string TEST = "clock_switch";
  localparam int WATCHDOG_NS = 200000;
  localparam int POOL = 24;
  localparam int BEATS = 24;

  `include "csa_test_env.svh"

  // Pulse monitors at each clock switch output
  csa_test_pulse #(.PORT(0)) u_pulse0 (.clk(dut.u_port0.u_clk_switch.clk_out));
  csa_test_pulse #(.PORT(1)) u_pulse1 (.clk(dut.u_port1.u_clk_switch.clk_out));
  csa_test_pulse #(.PORT(2)) u_pulse2 (.clk(dut.u_port2.u_clk_switch.clk_out));
  csa_test_pulse #(.PORT(3)) u_pulse3 (.clk(dut.u_port3.u_clk_switch.clk_out));
  csa_test_pulse #(.PORT(4)) u_pulse4 (.clk(dut.u_port4.u_clk_switch.clk_out));
  csa_test_pulse #(.PORT(5)) u_pulse5 (.clk(dut.u_port5.u_clk_switch.clk_out));
  csa_test_pulse #(.PORT(6)) u_pulse6 (.clk(dut.u_port6.u_clk_switch.clk_out));
  csa_test_pulse #(.PORT(7)) u_pulse7 (.clk(dut.u_port7.u_clk_switch.clk_out));

  task automatic arm_monitors();
    u_pulse0.armed = 1'b1;
    u_pulse1.armed = 1'b1;
    u_pulse2.armed = 1'b1;
    u_pulse3.armed = 1'b1;
    u_pulse4.armed = 1'b1;
    u_pulse5.armed = 1'b1;
    u_pulse6.armed = 1'b1;
    u_pulse7.armed = 1'b1;
  endtask

  task automatic report_monitor(input int port, input int rises, input int short_pulses, input int unknown,
                                input real high, input real low);
    $display("%s: port_clk%0d %0d pulses, shortest high %0.1f ps, shortest low %0.1f ps", TEST, port, rises,
             high * 1000.0, low * 1000.0);
    if (short_pulses > 0) fail($sformatf("port_clk%0d has %0d phases shorter than 470.5 ps", port, short_pulses));
    if (unknown > 0) fail($sformatf("port_clk%0d is unknown %0d times after reset", port, unknown));
  endtask

  // Scoreboard
  int pool [POOL];
  longint expected [POOL];
  longint tc_expected [PORTS][8];
  longint events_sent [PORTS];
  string fault = "";

  task automatic send_traffic(input string label);
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BEATS; b++) begin
        int index0;
        int index1;
        int delta0;
        int delta1;
        index0 = $urandom_range(POOL - 1);
        index1 = $urandom_range(POOL - 1);
        delta0 = $urandom_range(4000, 1);
        delta1 = $urandom_range(4000, 1);
        queue_beat(p, {tm_event(pool[index1], delta1), tm_event(pool[index0], delta0)});
        expected[index0] += delta0;
        expected[index1] += delta1;
        tc_expected[p][pool[index0] % 8] += delta0;
        tc_expected[p][pool[index1] % 8] += delta1;
        events_sent[p] += 2;
      end
    end
    wait_sent(label);
    $display("%s: %s traffic sent, %0d beats per partition", TEST, label, BEATS);
  endtask

  initial begin
    logic [31:0] data;
    int lost;

    void'($value$plusargs("fault=%s", fault));
    for (int i = 0; i < POOL; i++) begin
      pool[i] = (i * 397 + 11) % 4096;
      expected[i] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      events_sent[p] = 0;
      for (int c = 0; c < 8; c++) tc_expected[p][c] = 0;
    end

    start();
    arm_monitors();

    send_traffic("fabric-locked");
    switch_all(1'b1);

    // Break the interlock of one switch for a while: both sources reach the OR
    if (fault == "interlock") begin
      $display("%s: fault injected: partition 2 core gate forced open", TEST);
      force dut.u_port2.u_clk_switch.core_enable_q = 1'b1;
      #40;
      release dut.u_port2.u_clk_switch.core_enable_q;
    end

    send_traffic("line-locked");
    switch_all(1'b0);
    send_traffic("fabric-locked again");

    // Count one event that was never sent
    if (fault == "lost_event") begin
      $display("%s: fault injected: one event counted but not sent", TEST);
      expected[0] += 1;
    end

    flush_all();
    $display("%s: partitions flushed at %0t", TEST, $realtime);

    // Compare every pooled entry with the sum of its deltas
    lost = 0;
    for (int i = 0; i < POOL; i++) begin
      probe(pool[i], data);
      if (longint'(data[27:0]) != expected[i]) begin
        lost++;
        fail($sformatf("VOQ 0x%03x holds %0d, sent %0d", pool[i], data[27:0], expected[i]));
      end
    end
    $display("%s: %0d entries probed, %0d differ", TEST, POOL, lost);

    // Compare the per-TC totals and event counts of each partition
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_addr(p, REG_EVENT_COUNT), data);
      if (longint'(data) != events_sent[p]) fail($sformatf("partition %0d counted %0d events, sent %0d", p, data, events_sent[p]));
      for (int c = 0; c < 8; c++) begin
        reg_read(port_addr(p, REG_TC_TOTAL_0 + 6'(c)), data);
        if (longint'(data) != tc_expected[p][c]) fail($sformatf("partition %0d TC %0d total %0d, sent %0d", p, c, data, tc_expected[p][c]));
      end
    end
    $display("%s: event counts and TC totals read from all partitions", TEST);

    report_monitor(0, u_pulse0.rises, u_pulse0.short_pulses, u_pulse0.unknown, u_pulse0.shortest_high, u_pulse0.shortest_low);
    report_monitor(1, u_pulse1.rises, u_pulse1.short_pulses, u_pulse1.unknown, u_pulse1.shortest_high, u_pulse1.shortest_low);
    report_monitor(2, u_pulse2.rises, u_pulse2.short_pulses, u_pulse2.unknown, u_pulse2.shortest_high, u_pulse2.shortest_low);
    report_monitor(3, u_pulse3.rises, u_pulse3.short_pulses, u_pulse3.unknown, u_pulse3.shortest_high, u_pulse3.shortest_low);
    report_monitor(4, u_pulse4.rises, u_pulse4.short_pulses, u_pulse4.unknown, u_pulse4.shortest_high, u_pulse4.shortest_low);
    report_monitor(5, u_pulse5.rises, u_pulse5.short_pulses, u_pulse5.unknown, u_pulse5.shortest_high, u_pulse5.shortest_low);
    report_monitor(6, u_pulse6.rises, u_pulse6.short_pulses, u_pulse6.unknown, u_pulse6.shortest_high, u_pulse6.shortest_low);
    report_monitor(7, u_pulse7.rises, u_pulse7.short_pulses, u_pulse7.unknown, u_pulse7.shortest_high, u_pulse7.shortest_low);

    finish_test();
  end

endmodule
