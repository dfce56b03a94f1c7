`timescale 1ns/10fs

// Latency to the flit pins

module latency_tb;

  import csa_pkg::*;

  localparam string TEST = "latency";
  localparam int WATCHDOG_NS = 100000;
  localparam int LIMIT = 12;
  localparam int ROUNDS = 3;
  localparam int GAP = 40;
  localparam int EVICTIONS = 8;
  localparam real CORE_PERIOD_NS = 0.941;

  `include "csa_test_env.svh"

  // Partition boundary, reached inside the design
  wire [PORTS-1:0] upd_valid = {dut.u_port7.upd_valid, dut.u_port6.upd_valid, dut.u_port5.upd_valid, dut.u_port4.upd_valid,
                                dut.u_port3.upd_valid, dut.u_port2.upd_valid, dut.u_port1.upd_valid, dut.u_port0.upd_valid};
  wire [PORTS-1:0] upd_ready = {dut.u_port7.upd_ready, dut.u_port6.upd_ready, dut.u_port5.upd_ready, dut.u_port4.upd_ready,
                                dut.u_port3.upd_ready, dut.u_port2.upd_ready, dut.u_port1.upd_ready, dut.u_port0.upd_ready};
  wire [11:0] upd_voq [PORTS];

  assign upd_voq[0] = dut.u_port0.upd_voq;
  assign upd_voq[1] = dut.u_port1.upd_voq;
  assign upd_voq[2] = dut.u_port2.upd_voq;
  assign upd_voq[3] = dut.u_port3.upd_voq;
  assign upd_voq[4] = dut.u_port4.upd_voq;
  assign upd_voq[5] = dut.u_port5.upd_voq;
  assign upd_voq[6] = dut.u_port6.upd_voq;
  assign upd_voq[7] = dut.u_port7.upd_voq;

  bit watched [4096];
  longint left_at [4096];
  int measured = 0;
  int worst = 0;
  int late_flit = 0;
  bit late_done = 1'b0;

  // Evicting beats and their victims, timed from the beat's sample edge
  bit used [4096];
  int next_fresh = 0;
  logic [63:0] evict_beat [PORTS];
  int evict_victim [PORTS];
  bit victim_watched [4096];
  realtime victim_sampled [4096];
  int victims = 0;
  real victim_least;
  real victim_most;

  function automatic int fresh_voq();
    while (used[next_fresh]) next_fresh++;
    used[next_fresh] = 1'b1;
    return next_fresh;
  endfunction

  // Note the port_clk edge at which the partition samples an evicting beat
  for (genvar p = 0; p < PORTS; p++) begin : gen_sample
    always @(posedge port_clk[p]) begin
      if (evict_victim[p] >= 0 && tm_data[p] === evict_beat[p]) begin
        victim_sampled[evict_victim[p]] = $realtime;
        victim_watched[evict_victim[p]] = 1'b1;
        evict_victim[p] = -1;
      end
    end
  end

  // Time each watched update from the partition boundary to the pins
  always @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (upd_valid[p] === 1'b1 && upd_ready[p] === 1'b1 && watched[upd_voq[p]]) begin
        left_at[upd_voq[p]] = core_cycle;
        if (late_flit > 0 && !late_done) begin
          late_done = 1'b1;
          fork
            begin
              $display("%s: fault injected: fc_ready held low for %0d cycles", TEST, late_flit);
              fc_ready <= 1'b0;
              repeat (late_flit) @(posedge core_clk);
              fc_ready <= 1'b1;
            end
          join_none
        end
      end
    end
    if (fc_valid === 1'b1 && fc_ready === 1'b1) begin
      for (int s = 0; s < 16; s++) begin
        logic [15:0] slot;
        int voq;
        int cycles;
        slot = fc_data[16 * s +: 16];
        voq = slot[11:0];
        if (slot[15] && watched[voq] && left_at[voq] >= 0) begin
          cycles = int'(core_cycle - left_at[voq]);
          measured++;
          if (cycles > worst) worst = cycles;
          if (cycles > LIMIT) fail($sformatf("VOQ 0x%03x took %0d core cycles from its partition to the pins", voq, cycles));
          left_at[voq] = -1;
          watched[voq] = 1'b0;
        end
        if (slot[15] && victim_watched[voq]) begin
          real beat_cycles;
          beat_cycles = ($realtime - victim_sampled[voq]) / CORE_PERIOD_NS;
          if (victims == 0 || beat_cycles < victim_least) victim_least = beat_cycles;
          if (victims == 0 || beat_cycles > victim_most) victim_most = beat_cycles;
          victims++;
          victim_watched[voq] = 1'b0;
        end
      end
    end
  end

  // One event at a time from each partition, each on a VOQ not used before
  task automatic send_round(input string label, input int round);
    int voq;
    int sent;
    sent = 0;
    for (int p = 0; p < PORTS; p++) begin
      voq = ((round * PORTS + p) * 131 + 7) % 4096;
      watched[voq] = 1'b1;
      queue_beat(p, {32'd0, tm_event(voq, 100)});
      sent++;
      wait_core(GAP);
    end
    wait_core(4 * GAP);
    $display("%s: %s round %0d: %0d updates sent, %0d measured so far, worst %0d cycles", TEST, label, round, sent,
             measured, worst);
  endtask

  // Fill every buffer with fresh VOQs, then evict the oldest entries one beat at a time
  task automatic evict_round(input string label);
    int filled [PORTS * COALESCE_DEPTH];
    int beat_voq;
    int remaining;
    for (int p = 0; p < PORTS; p++) reg_write(port_addr(p, REG_FLUSH_PERIOD), 32'd0);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < COALESCE_DEPTH; k++) begin
        filled[p * COALESCE_DEPTH + k] = fresh_voq();
        queue_beat(p, {32'd0, tm_event(filled[p * COALESCE_DEPTH + k], 100)});
      end
    end
    wait_sent(label);
    wait_core(4 * GAP);
    victims = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < EVICTIONS; k++) begin
        beat_voq = fresh_voq();
        evict_beat[p] = {32'd0, tm_event(beat_voq, 100)};
        evict_victim[p] = filled[p * COALESCE_DEPTH + k];
        queue_beat(p, evict_beat[p]);
        wait_core(GAP + 3 * k);
        if (evict_victim[p] >= 0) fail($sformatf("%s: evicting beat on partition %0d never sampled", label, p));
      end
    end
    wait_core(4 * GAP);
    remaining = 0;
    for (int v = 0; v < 4096; v++) if (victim_watched[v]) remaining++;
    if (remaining > 0) fail($sformatf("%s: %0d victims sent no record", label, remaining));
    $display("%s: %s evictions: %0d measured, %.3f to %.3f core cycles from the evicting beat's sample edge to the flit",
             TEST, label, victims, victim_least, victim_most);
    flush_all();
    for (int p = 0; p < PORTS; p++) reg_write(port_addr(p, REG_FLUSH_PERIOD), 32'd1);
  endtask

  initial begin
    int missing;

    void'($value$plusargs("late_flit=%d", late_flit));
    for (int v = 0; v < 4096; v++) begin
      watched[v] = 1'b0;
      left_at[v] = -1;
      used[v] = 1'b0;
      victim_watched[v] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) evict_victim[p] = -1;
    for (int r = 0; r < 2 * ROUNDS; r++) begin
      for (int p = 0; p < PORTS; p++) used[((r * PORTS + p) * 131 + 7) % 4096] = 1'b1;
    end

    start();

    // Raise level 1 at one byte so every first update sends a record
    reg_write(ADDR_LEVEL_THRESH_1, 32'd1);
    for (int p = 0; p < PORTS; p++) reg_write(port_addr(p, REG_FLUSH_PERIOD), 32'd1);

    for (int r = 0; r < ROUNDS; r++) send_round("fabric-locked", r);
    evict_round("fabric-locked");
    switch_all(1'b1);
    for (int r = ROUNDS; r < 2 * ROUNDS; r++) send_round("line-locked", r);
    evict_round("line-locked");

    // Every watched update must have reached the pins
    missing = 0;
    for (int v = 0; v < 4096; v++) if (watched[v]) missing++;
    if (missing > 0) fail($sformatf("%0d updates never reached the pins", missing));
    if (measured != 2 * ROUNDS * PORTS) fail($sformatf("%0d of %0d updates measured", measured, 2 * ROUNDS * PORTS));
    $display("%s: %0d updates measured, worst %0d core cycles, limit %0d", TEST, measured, worst, LIMIT);

    finish_test();
  end

endmodule
