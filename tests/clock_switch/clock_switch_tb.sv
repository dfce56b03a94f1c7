`timescale 1ns/10fs

// Clock switch simulation

module clock_switch_tb;

  import csa_pkg::*;

  localparam string TEST = "clock_switch";
  localparam int WATCHDOG_NS = 200000;
  localparam int POOL = 64;
  localparam int BEATS = 48;
  localparam int SWITCHES = 2;
  localparam int PHASES = SWITCHES + 1;

  `include "csa_test_env.svh"

  string fault = "";

  // Pulse monitors at each clock switch output
  // The glitch input reaches a monitor only, never the design.
  logic [PORTS-1:0] glitch = '0;
  wire [PORTS-1:0] switch_clk = glitch | {dut.u_port7.u_clk_switch.clk_out, dut.u_port6.u_clk_switch.clk_out,
                                          dut.u_port5.u_clk_switch.clk_out, dut.u_port4.u_clk_switch.clk_out,
                                          dut.u_port3.u_clk_switch.clk_out, dut.u_port2.u_clk_switch.clk_out,
                                          dut.u_port1.u_clk_switch.clk_out, dut.u_port0.u_clk_switch.clk_out};

  event arm_wanted;
  event figures_wanted;
  int rises [PORTS];
  int short_pulses [PORTS];
  int odd_highs [PORTS];
  int stops [PORTS];
  int unknown [PORTS];
  realtime shortest_high [PORTS];
  realtime shortest_low [PORTS];
  realtime switch_shortest [PORTS];
  realtime longest_stop [PORTS];
  realtime shortest_stop [PORTS];
  realtime last_high [PORTS];

  for (genvar i = 0; i < PORTS; i++) begin : gen_pulse
    csa_test_pulse #(.PORT(i)) u_pulse (.clk(switch_clk[i]));

    always @(arm_wanted) u_pulse.armed = 1'b1;

    always @(figures_wanted) begin
      rises[i] = u_pulse.rises;
      short_pulses[i] = u_pulse.short_pulses;
      odd_highs[i] = u_pulse.odd_highs;
      stops[i] = u_pulse.stops;
      unknown[i] = u_pulse.unknown;
      shortest_high[i] = u_pulse.shortest_high;
      shortest_low[i] = u_pulse.shortest_low;
      switch_shortest[i] = u_pulse.switch_shortest;
      longest_stop[i] = u_pulse.longest_stop;
      shortest_stop[i] = u_pulse.shortest_stop;
      last_high[i] = u_pulse.last_high;
    end
  end

  task automatic read_monitors();
    ->figures_wanted;
    #0.01;
  endtask

  // Updates at each partition's boundary
  // They are registered on core_clk edges, so the mid-cycle value is the one
  // that the next edge transfers.
  wire [PORTS-1:0] upd_valid = {dut.u_port7.upd_valid, dut.u_port6.upd_valid, dut.u_port5.upd_valid, dut.u_port4.upd_valid,
                                dut.u_port3.upd_valid, dut.u_port2.upd_valid, dut.u_port1.upd_valid, dut.u_port0.upd_valid};
  wire [PORTS-1:0] upd_ready = {dut.u_port7.upd_ready, dut.u_port6.upd_ready, dut.u_port5.upd_ready, dut.u_port4.upd_ready,
                                dut.u_port3.upd_ready, dut.u_port2.upd_ready, dut.u_port1.upd_ready, dut.u_port0.upd_ready};

  function automatic logic [UPDATE_WIDTH-1:0] update_of(input int port);
    case (port)
      0: return {dut.u_port0.upd_voq, dut.u_port0.upd_delta};
      1: return {dut.u_port1.upd_voq, dut.u_port1.upd_delta};
      2: return {dut.u_port2.upd_voq, dut.u_port2.upd_delta};
      3: return {dut.u_port3.upd_voq, dut.u_port3.upd_delta};
      4: return {dut.u_port4.upd_voq, dut.u_port4.upd_delta};
      5: return {dut.u_port5.upd_voq, dut.u_port5.upd_delta};
      6: return {dut.u_port6.upd_voq, dut.u_port6.upd_delta};
      default: return {dut.u_port7.upd_voq, dut.u_port7.upd_delta};
    endcase
  endfunction

  // Scoreboard
  int pool [POOL];
  longint expected [POOL];
  longint tc_expected [PORTS][8];
  longint events_sent [PORTS];
  longint delta_sent [PORTS][POOL];
  longint delta_out [PORTS][POOL];
  longint updates_out [PORTS][PHASES];
  int phase = 0;
  int stray_updates = 0;

  function automatic int pool_index(input int voq);
    for (int i = 0; i < POOL; i++) if (pool[i] == voq) return i;
    return -1;
  endfunction

  always @(negedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (upd_valid[p] === 1'b1 && upd_ready[p] === 1'b1) begin
        logic [UPDATE_WIDTH-1:0] update;
        int voq;
        int index;
        update = update_of(p);
        voq = int'(update[UPDATE_WIDTH-1:UPDATE_DELTA_WIDTH]);
        index = pool_index(voq);
        updates_out[p][phase]++;
        if (index >= 0) begin
          delta_out[p][index] += longint'($signed(update[UPDATE_DELTA_WIDTH-1:0]));
        end else begin
          stray_updates++;
          fail($sformatf("partition %0d sends an update of VOQ 0x%03x, which no event named", p, 12'(voq)));
        end
      end
    end
  end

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
        delta_sent[p][index0] += delta0;
        delta_sent[p][index1] += delta1;
        tc_expected[p][pool[index0] % 8] += delta0;
        tc_expected[p][pool[index1] % 8] += delta1;
        events_sent[p] += 2;
      end
    end
    wait_sent(label);
    $display("%s: %s traffic sent, %0d beats per partition", TEST, label, BEATS);
  endtask

  // Check that every partition now runs on whole pulses of the new source
  task automatic check_source(input bit to_line);
    realtime wanted;
    string source;
    if (to_line) begin
      wanted = 0.5;
      source = "tm_clk";
    end else begin
      wanted = 0.4705;
      source = "core_clk";
    end
    read_monitors();
    for (int p = 0; p < PORTS; p++) begin
      if (last_high[p] - wanted > 1.0e-4 || wanted - last_high[p] > 1.0e-4)
        fail($sformatf("port_clk%0d high phase is %0.1f ps after the switch to %s", p, last_high[p] * 1000.0, source));
    end
    $display("%s: every port_clk runs on whole %s pulses", TEST, source);
  endtask

  initial begin
    logic [31:0] data;
    int differ;
    longint bank_sum;
    longint sent_sum;

    void'($value$plusargs("fault=%s", fault));
    for (int i = 0; i < POOL; i++) begin
      pool[i] = (i * 397 + 11) % 4096;
      expected[i] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      events_sent[p] = 0;
      for (int k = 0; k < PHASES; k++) updates_out[p][k] = 0;
      for (int i = 0; i < POOL; i++) begin
        delta_sent[p][i] = 0;
        delta_out[p][i] = 0;
      end
      for (int c = 0; c < 8; c++) tc_expected[p][c] = 0;
    end

    start();
    ->arm_wanted;

    send_traffic("fabric-locked");
    switch_all(1'b1);
    phase = 1;
    check_source(1'b1);

    // Break the interlock of one switch for a while, so both sources reach the OR
    if (fault == "interlock") begin
      $display("%s: fault injected: partition 2 core gate forced open", TEST);
      force dut.u_port2.u_clk_switch.core_enable_q = 1'b1;
      #40;
      release dut.u_port2.u_clk_switch.core_enable_q;
    end

    // Put a 200 ps pulse into the low phase of one monitor's clock
    if (fault == "glitch") begin
      $display("%s: fault injected: a 200 ps pulse at the port_clk5 monitor", TEST);
      @(negedge switch_clk[5]);
      #0.15;
      glitch[5] = 1'b1;
      #0.2;
      glitch[5] = 1'b0;
    end

    // Drop one beat at the TM while the scoreboard counts it as sent
    if (fault == "lost_event") begin
      $display("%s: fault injected: tm3 drops one beat that the scoreboard counts", TEST);
      u_tm3.drop = 1;
    end

    send_traffic("line-locked");
    switch_all(1'b0);
    phase = 2;
    check_source(1'b0);
    send_traffic("fabric-locked again");

    flush_all();
    $display("%s: partitions flushed at %0t", TEST, $realtime);

    // Compare every pooled entry with the sum of its deltas
    differ = 0;
    bank_sum = 0;
    sent_sum = 0;
    for (int i = 0; i < POOL; i++) begin
      probe(pool[i], data);
      bank_sum += longint'(data[27:0]);
      sent_sum += expected[i];
      if (longint'(data[27:0]) != expected[i]) begin
        differ++;
        fail($sformatf("VOQ 0x%03x holds %0d, sent %0d", 12'(pool[i]), data[27:0], expected[i]));
      end
    end
    $display("%s: banks hold %0d of the %0d bytes sent, %0d of %0d entries differ", TEST, bank_sum, sent_sum, differ, POOL);

    // Compare events in and deltas out of each partition, entry by entry
    for (int p = 0; p < PORTS; p++) begin
      longint in_sum;
      longint out_sum;
      int wrong;
      in_sum = 0;
      out_sum = 0;
      wrong = 0;
      for (int i = 0; i < POOL; i++) begin
        in_sum += delta_sent[p][i];
        out_sum += delta_out[p][i];
        if (delta_out[p][i] != delta_sent[p][i]) wrong++;
      end
      reg_read(port_addr(p, REG_EVENT_COUNT), data);
      $display("%s: partition %0d events in %0d, EVENT_COUNT %0d, updates out %0d/%0d/%0d, bytes in %0d, bytes out %0d", TEST,
               p, events_sent[p], data, updates_out[p][0], updates_out[p][1], updates_out[p][2], in_sum, out_sum);
      if (longint'(data) != events_sent[p]) fail($sformatf("partition %0d counted %0d events, sent %0d", p, data, events_sent[p]));
      if (wrong > 0) fail($sformatf("partition %0d sent other deltas than it took for %0d of %0d entries", p, wrong, POOL));
      for (int c = 0; c < 8; c++) begin
        reg_read(port_addr(p, REG_TC_TOTAL_0 + 6'(c)), data);
        if (longint'(data) != tc_expected[p][c]) fail($sformatf("partition %0d TC %0d total %0d, sent %0d", p, c, data, tc_expected[p][c]));
      end
    end

    // Report the pulses of every switch output
    read_monitors();
    for (int p = 0; p < PORTS; p++) begin
      $display("%s: port_clk%0d %0d pulses, shortest high %0.1f ps, shortest low %0.1f ps, %0d stops of %0.3f to %0.3f ns, shortest pulse beside a stop %0.1f ps",
               TEST, p, rises[p], shortest_high[p] * 1000.0, shortest_low[p] * 1000.0, stops[p], shortest_stop[p], longest_stop[p],
               switch_shortest[p] * 1000.0);
      if (short_pulses[p] > 0) fail($sformatf("port_clk%0d has %0d phases shorter than 470.5 ps", p, short_pulses[p]));
      if (odd_highs[p] > 0) fail($sformatf("port_clk%0d has %0d high phases that are no whole source pulse", p, odd_highs[p]));
      if (stops[p] != SWITCHES) fail($sformatf("port_clk%0d stopped %0d times in %0d switches", p, stops[p], SWITCHES));
      if (unknown[p] > 0) fail($sformatf("port_clk%0d is unknown %0d times after reset", p, unknown[p]));
    end

    finish_test();
  end

endmodule
