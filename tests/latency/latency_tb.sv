`timescale 1ns/10fs

// Partition egress to flit latency

module latency_tb;

  import csa_pkg::*;

  localparam string TEST = "latency";
  localparam int WATCHDOG_NS = 100000;
  localparam int LIMIT = 12;
  localparam int ROUNDS = 3;
  localparam int GAP = 40;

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

  initial begin
    int missing;

    void'($value$plusargs("late_flit=%d", late_flit));
    for (int v = 0; v < 4096; v++) begin
      watched[v] = 1'b0;
      left_at[v] = -1;
    end

    start();

    // Raise level 1 at one byte so every first update sends a record
    reg_write(ADDR_LEVEL_THRESH_1, 32'd1);
    for (int p = 0; p < PORTS; p++) reg_write(port_addr(p, REG_FLUSH_PERIOD), 32'd1);

    for (int r = 0; r < ROUNDS; r++) send_round("fabric-locked", r);
    switch_all(1'b1);
    for (int r = ROUNDS; r < 2 * ROUNDS; r++) send_round("line-locked", r);

    // Every watched update must have reached the pins
    missing = 0;
    for (int v = 0; v < 4096; v++) if (watched[v]) missing++;
    if (missing > 0) fail($sformatf("%0d updates never reached the pins", missing));
    if (measured != 2 * ROUNDS * PORTS) fail($sformatf("%0d of %0d updates measured", measured, 2 * ROUNDS * PORTS));
    $display("%s: %0d updates measured, worst %0d core cycles, limit %0d", TEST, measured, worst, LIMIT);

    finish_test();
  end

endmodule
