`timescale 1ns/1ps

// Mahaleb-CSA testbench steps and runs

package csa_tb_env;

  import csa_pkg::*;
  import csa_ref::*;
  import csa_tb_pkg::*;

  localparam logic [11:0] ADDR_ENTRY_SELECT = 12'h040;
  localparam logic [11:0] ADDR_ENTRY_DATA = 12'h044;
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int RESET_NS = 20;

  // Every entry of the steps that read sums bit by bit ends at exactly this
  // value. With LEVEL_THRESH_1 at it and LEVEL_THRESH_2 one above, a sum
  // that is off in any bit leaves a level other than 1.
  localparam longint SUM_TARGET = 200000;

  localparam int PAIRED_CYCLES = 800;

  // Restarts of tm_clk across a late csr_ack, counted in eighths of a
  // core_clk cycle from the core_clk edge before an hclk edge of the given
  // phase. With that phase the read reaches the register file in the same
  // cycle at every step, and a quarter of a step keeps the first tm_clk edges
  // after a restart clear of core_clk edges. The phase of successive hclk
  // edges moves by the window, so one edge in four falls in it.
  localparam int LATE_ACK_PHASES = 8;
  localparam int LATE_ACK_FIRST_STEP = 79;
  localparam real LATE_ACK_HCLK_PHASE = 0.5;
  localparam real LATE_ACK_HCLK_WINDOW = 0.236;

  class csa_env;

    string test_name;
    int seed;
    real core_period;

    // Register access

    task bus(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
             output logic [31:0] rdata, output int status);
      bus_full(write, addr, wdata, 3'b010, 2'b10, rdata, status);
    endtask

    task reg_write(input logic [11:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      int status;
      bus(1, addr, data, unused, status);
      if (status != OKAY) fail($sformatf("write of 0x%08x to 0x%03x answered %s", data, addr, status == ERROR ? "ERROR" : "nothing"));
    endtask

    task reg_read(input logic [11:0] addr, output logic [31:0] data);
      int status;
      bus(0, addr, 32'h0, data, status);
      if (status != OKAY) fail($sformatf("read of 0x%03x answered %s", addr, status == ERROR ? "ERROR" : "nothing"));
    endtask

    task reg_check(input string name, input logic [11:0] addr, input logic [31:0] wanted);
      logic [31:0] data;
      reg_read(addr, data);
      expect_equal(name, data, wanted);
    endtask

    function logic [11:0] port_addr(int port, int index);
      return ADDR_PORT_BASE + 12'(port * 256) + 12'(index * 4);
    endfunction

    task port_write(input int port, input int index, input logic [31:0] data);
      reg_write(port_addr(port, index), data);
    endtask

    task port_read(input int port, input int index, output logic [31:0] data);
      reg_read(port_addr(port, index), data);
    endtask

    task set_threshold(input int k, input longint value);
      reg_write(ADDR_LEVEL_THRESH_1 + 12'((k - 1) * 4), 32'(value));
      thresh[k] = value;
    endtask

    task wait_core(input int cycles);
      repeat (cycles) @(core_tick);
    endtask

    // Start, drain and check

    task wait_init(input string label);
      logic [31:0] status;
      int polls;
      int pending;
      polls = 0;
      do begin
        wait_core(40);
        reg_read(ADDR_STATUS, status);
        polls++;
      end while (!status[0] && polls < 200);
      check_count++;
      if (!status[0]) fail($sformatf("%s: STATUS.INIT_DONE stays 0", label));
      polls = 0;
      do begin
        pending = 0;
        for (int v = 0; v < VOQS; v++) pending += init_pending[v];
        if (pending > 0) wait_core(32);
        polls++;
      end while (pending > 0 && polls < 400);
      check_count++;
      if (pending > 0) fail($sformatf("%s: %0d of 4096 initialization records missing", label, pending));
      else note($sformatf("%s: INIT_DONE and 4096 level-0 initialization records seen", label));
    endtask

    task wait_credits(input string label);
      int polls;
      bit short;
      polls = 0;
      do begin
        short = 0;
        for (int p = 0; p < PORTS; p++) if (!tm_ready[p] || tm_credits[p] != BEAT_CREDITS) short = 1;
        if (short) wait_core(8);
        polls++;
      end while (short && polls < 500);
      check_count++;
      if (short) begin
        for (int p = 0; p < PORTS; p++) begin
          if (!tm_ready[p] || tm_credits[p] != BEAT_CREDITS)
            fail($sformatf("%s: tm%0d holds %0d credits, expected %0d", label, p, tm_credits[p], BEAT_CREDITS));
        end
      end else begin
        note($sformatf("%s: every TM holds exactly %0d credits", label, BEAT_CREDITS));
      end
    endtask

    // Reset everything together and wait for the banks to initialize
    task start(input string label, input bit measure_init = 0);
      logic [31:0] data;
      if (measure_init) fc_mode = FC_LOW;
      core_rst_n = 1'b0;
      port_rst_n = 8'h00;
      hresetn = 1'b0;
      ->pins_changed;
      init_state();
      #(RESET_NS * 1.5);
      hresetn = 1'b1;
      ->pins_changed;
      #(1.3);
      port_rst_n = 8'hff;
      core_rst_n = 1'b1;
      ->pins_changed;
      note($sformatf("%s: resets released", label));
      repeat (4) @(hclk_tick);
      reg_read(ADDR_ID, data);
      expect_equal("ID", data, ID_VALUE);

      // Measure a window that starts and stops while initialization records
      // flow, then open the next one while fc_ready holds them back
      if (measure_init) begin
        fc_mode = FC_ALWAYS;
        measure_open();
        wait_core(150);
        measure_close();
        fc_mode = FC_LOW;
        measure_check($sformatf("%s: window in the initialization flow", label), 1, data, data);
        measure_open();
        fc_mode = FC_ALWAYS;
      end
      wait_init(label);
      wait_credits(label);
      settle();
    endtask

    function bit credits_home();
      for (int p = 0; p < PORTS; p++) if (tm_ready[p] && tm_credits[p] != BEAT_CREDITS) return 0;
      return 1;
    endfunction

    function bit queues_empty();
      for (int p = 0; p < PORTS; p++) if (tm_queue[p].size() > 0 || tm_generate[p]) return 0;
      return 1;
    endfunction

    function int pending_records();
      int count;
      count = 0;
      for (int v = 0; v < VOQS; v++) count += expected[v].size() + init_pending[v];
      return count;
    endfunction

    task wait_quiet(input string label);
      int polls;
      polls = 0;
      while ((pending_records() > 0 || core_cycle - fc_last_cycle < 64 || fc_valid_now) && polls < 1000) begin
        wait_core(16);
        polls++;
      end
      check_count++;
      if (pending_records() > 0) begin
        int shown;
        shown = 0;
        for (int v = 0; v < VOQS && shown < 5; v++) begin
          if (expected[v].size() > 0 || init_pending[v]) begin
            fail($sformatf("%s: VOQ 0x%03x still waits for %0d records (next level %0d)", label, v,
                           expected[v].size() + init_pending[v], expected[v].size() > 0 ? expected[v][0] : 0));
            shown++;
          end
        end
      end
      if (fc_valid_now) fail($sformatf("%s: flit still pending", label));
    endtask

    // Stop traffic, flush every partition that holds entries, and compare all levels
    task drain(input string label, input bit flush = 1);
      int polls;
      logic [31:0] data;
      polls = 0;
      while (!queues_empty() && polls < 2000) begin
        wait_core(8);
        polls++;
      end
      if (!queues_empty()) fail($sformatf("%s: TM queues do not drain (credits %0d %0d %0d %0d %0d %0d %0d %0d)", label,
                                          tm_credits[0], tm_credits[1], tm_credits[2], tm_credits[3],
                                          tm_credits[4], tm_credits[5], tm_credits[6], tm_credits[7]));
      #40;

      // Let every partition take the beats it holds, since entries allocated during a flush may stay
      polls = 0;
      while (!credits_home() && polls < 500) begin
        wait_core(8);
        polls++;
      end
      if (flush) begin
        for (int p = 0; p < PORTS; p++) begin
          if (ports[p].entries() > 0 || port_loose[p]) begin
            accept_flush(p);
            port_write(p, REG_FLUSH, 32'h1);
          end
        end
        for (int p = 0; p < PORTS; p++) begin
          polls = 0;
          do begin
            port_read(p, REG_FLUSH, data);
            polls++;
          end while (data[1:0] != 2'b10 && polls < 50);
          check_count++;
          if (data[1:0] != 2'b10) fail($sformatf("%s: partition %0d FLUSH reads 0x%0x after the flush", label, p, data));
        end
      end
      wait_quiet(label);
      check_levels(label);
      wait_credits(label);
      settle();
    endtask

    task check_levels(input string label);
      int wrong;
      int skipped;
      wrong = 0;
      skipped = 0;
      for (int v = 0; v < VOQS; v++) begin
        if (uncertain[v]) skipped++;
        else if (seen_level[v] != level[v]) begin
          wrong++;
          if (wrong <= 5) fail($sformatf("%s: VOQ 0x%03x last record level %0d, model level %0d (occupancy %0d)", label, v,
                                         seen_level[v], level[v], occupancy[v]));
        end
      end
      check_count++;
      note($sformatf("%s: last record level matches the model for %0d VOQs (%0d only bounded), %0d records so far",
                     label, VOQS - skipped - wrong, skipped, record_count));
    endtask

    // Wait for DONE of the running probe
    task wait_probe(input string label, output logic [31:0] data);
      int polls;
      polls = 0;
      do begin
        reg_read(ADDR_ENTRY_DATA, data);
        polls++;
      end while (!data[31] && polls < 40);
      check_count++;
      if (!data[31]) fail($sformatf("%s never reports DONE", label));
    endtask

    // Read one entry through ENTRY_SELECT and ENTRY_DATA
    task probe(input int voq, output longint value, output int value_level);
      logic [31:0] data;
      reg_write(ADDR_ENTRY_SELECT, 32'(voq));
      wait_probe($sformatf("probe of VOQ 0x%03x", voq), data);
      value = longint'(data[27:0]);
      value_level = int'(data[30:28]);
    endtask

    task probe_check(input int voq);
      longint value;
      int value_level;
      probe(voq, value, value_level);
      if (uncertain[voq]) begin
        note($sformatf("probe VOQ 0x%03x: occupancy %0d level %0d (model bounded only)", voq, value, value_level));
        return;
      end
      note($sformatf("probe VOQ 0x%03x: occupancy %0d level %0d, model %0d level %0d", voq, value, value_level,
                     occupancy[voq], level[voq]));
      expect_equal($sformatf("ENTRY_DATA occupancy of VOQ 0x%03x", voq), value, occupancy[voq]);
      expect_equal($sformatf("ENTRY_DATA level of VOQ 0x%03x", voq), value_level, level[voq]);
    endtask

    task probe_some(input int count);
      int picked;
      picked = 0;
      for (int tries = 0; tries < 20 * count && picked < count; tries++) begin
        int v;
        v = $urandom_range(VOQS - 1);
        if (occupancy[v] != 0 || tries > 10 * count) begin
          probe_check(v);
          picked++;
        end
      end
    endtask

    task check_counters(input int port, input bit all_classes = 0);
      logic [31:0] data;
      port_read(port, REG_EVENT_COUNT, data);
      expect_equal($sformatf("partition %0d EVENT_COUNT", port), data, ports[port].event_count);
      for (int t = 0; t < 8; t++) begin
        if (all_classes || ports[port].tc_total[t] != 0) begin
          port_read(port, REG_TC_TOTAL_0 + t, data);
          expect_equal($sformatf("partition %0d TC_TOTAL_%0d", port, t), data, ports[port].tc_total[t] & 64'hffff_ffff);
        end
      end
      note($sformatf("partition %0d: EVENT_COUNT %0d and TC totals checked", port, ports[port].event_count));
    endtask

    // Clock switch

    // Move the TM to the new clock once the write has answered. No credit is
    // returned while the switch is pending, and a pulse sent just before the
    // request has ended by then.
    task switch_clock(input int port, input bit to_line, input bit wait_done = 1);
      tm_switching[port] = 1;
      port_write(port, REG_PORT_CTRL, 32'(to_line));
      tm_line[port] = to_line;
      if (wait_done) finish_switch(port, to_line);
    endtask

    task finish_switch(input int port, input bit to_line);
      logic [31:0] data;
      int polls;
      polls = 0;
      do begin
        port_read(port, REG_PORT_STATUS, data);
        polls++;
      end while (data[1] && polls < 100);
      check_count++;
      if (data[1]) fail($sformatf("partition %0d SWITCH_BUSY stays 1", port));
      expect_equal($sformatf("partition %0d PORT_STATUS.CLK_ACTIVE", port), data[0], to_line);
      tm_switching[port] = 0;
      note($sformatf("partition %0d now runs on %s", port, to_line ? "tm_clk" : "core_clk"));
    endtask

    // Traffic

    function int port_voq(int port, int index);
      // Partition p owns devices with device[8:6] = p, so its entries spread over all banks
      return voq_of((port << 6) | ((index >> 3) & 63), index & 7);
    endfunction

    function void make_pool(int port, int size, ref int pool[$]);
      int seen [int];
      pool.delete();
      while (pool.size() < size) begin
        int v;
        v = port_voq(port, $urandom_range(511));
        if (!seen.exists(v)) begin
          seen[v] = 1;
          pool.push_back(v);
        end
      end
    endfunction

    function int pick_delta(int low, int high);
      return low + int'($urandom_range(high - low));
    endfunction

    // Queue beats of random events from a pool
    function void queue_random(int port, int beats, input int pool[$], input int low, input int high, input int idle_percent = 5);
      for (int b = 0; b < beats; b++) begin
        logic [63:0] data;
        data = '0;
        for (int e = 0; e < 2; e++) begin
          if ($urandom_range(99) >= idle_percent) data[32*e +: 32] = event_word(pool[$urandom_range(pool.size() - 1)], pick_delta(low, high));
        end
        if (data[31] || data[63]) tm_queue[port].push_back(data);
      end
    endfunction

    function logic [63:0] one_event(int voq, int delta);
      return {32'h0, event_word(voq, delta)};
    endfunction

    function logic [63:0] two_events(int voq0, int delta0, int voq1, int delta1);
      return {event_word(voq1, delta1), event_word(voq0, delta0)};
    endfunction

    task wait_sent(input int port);
      int polls;
      polls = 0;
      while (tm_queue[port].size() > 0 && polls < 5000) begin
        wait_core(1);
        polls++;
      end
      if (tm_queue[port].size() > 0) fail($sformatf("tm%0d does not get its beats out", port));
    endtask

    task wait_all_sent();
      for (int p = 0; p < PORTS; p++) wait_sent(p);
    endtask


    // AHB access through the bus process in the bench top
    task bus_full(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                  input logic [1:0] trans, output logic [31:0] rdata, output int status);
      bus_op = 0;
      bus_write = write;
      bus_addr = addr;
      bus_wdata = wdata;
      bus_size = size;
      bus_trans = trans;
      ->bus_start;
      @(bus_finished);
      rdata = bus_rdata;
      status = bus_status;
    endtask

    task bus_full_sized(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                        output logic [31:0] rdata, output int status);
      bus_full(write, addr, wdata, size, 2'b10, rdata, status);
    endtask

    task idle_transfer(input logic [1:0] trans, input logic [11:0] addr);
      bus_op = 1;
      bus_addr = addr;
      bus_trans = trans;
      ->bus_start;
      @(bus_finished);
    endtask

  // Mahaleb-CSA testbench runs

    // Shared steps

    bit side_done;

    // Entries that one step has taken for itself
    bit reserved [int];

    function bit is_fresh(int voq);
      return occupancy[voq] == 0 && level[voq] == 0 && seen_level[voq] == 0 && !uncertain[voq] && !reserved.exists(voq);
    endfunction

    // Take an entry at 0 that no other part of the step uses, in one bank or, for bank -1, in any
    function int take_fresh(int bank);
      for (int tries = 0; tries < 8192; tries++) begin
        int voq;
        voq = bank < 0 ? int'($urandom_range(VOQS - 1)) : voq_at(bank, $urandom_range(127), $urandom_range(1));
        if (is_fresh(voq)) begin
          reserved[voq] = 1;
          return voq;
        end
      end
      fail($sformatf("bench: no entry at 0 left in bank %0d", bank));
      return 0;
    endfunction

    // Place one event so that the next miss of the partition evicts it
    function void plant(int port, int voq, int delta);
      int filler;
      int placed;
      logic [63:0] data;
      if (ports[port].entries() != 0) fail($sformatf("plant on partition %0d with a buffer that is not empty", port));
      tm_queue[port].push_back(one_event(voq, delta));
      filler = 0;
      placed = 0;
      data = '0;
      while (placed < COALESCE_DEPTH - 1) begin
        int candidate;
        candidate = port_voq(port, 256 + filler);
        filler++;
        if (candidate == voq) continue;
        if (placed % 2 == 0) data = {32'h0, event_word(candidate, 1)};
        else begin
          data[63:32] = event_word(candidate, 1);
          tm_queue[port].push_back(data);
        end
        placed++;
      end
      if (placed % 2 == 1) tm_queue[port].push_back(data);
    endfunction

    // A miss on a fresh entry that evicts whatever the ring pointer holds
    function logic [63:0] trigger(int port, int index);
      return one_event(port_voq(port, 448 + index), 1);
    endfunction

    task fire(input int port, input longint at_cycle, input int index = 0);
      tm_not_before[port] = at_cycle;
      tm_queue[port].push_back(trigger(port, index));
    endtask

    task release_gates();
      for (int p = 0; p < PORTS; p++) begin
        tm_not_before[p] = 0;
        tm_stop_at[p] = -1;
      end
    endtask

    task set_thresholds(input longint t1, input longint t2, input longint t3, input longint t4,
                                  input longint t5, input longint t6, input longint t7);
      set_threshold(1, t1);
      set_threshold(2, t2);
      set_threshold(3, t3);
      set_threshold(4, t4);
      set_threshold(5, t5);
      set_threshold(6, t6);
      set_threshold(7, t7);
    endtask

    task random_traffic(input int beats, input int low, input int high, input int pool_size = 90);
      int pool [$];
      for (int p = 0; p < PORTS; p++) begin
        make_pool(p, pool_size, pool);
        queue_random(p, beats, pool, low, high);
      end
    endtask

    // Assert a reset for exactly its minimum length
    task pulse_core_reset(input real length = RESET_NS);
      core_rst_n = 1'b0;
      ->pins_changed;
      core_reset_model();
      #(length);
      core_rst_n = 1'b1;
      ->pins_changed;
    endtask

    function void core_reset_model();
      for (int p = 0; p < PORTS; p++) begin
        ports[p].clear();
        tm_queue[p].delete();
        tm_line[p] = 0;
        tm_switching[p] = 0;
        tm_generate[p] = 0;
        port_loose[p] = 0;
        port_each[p] = 0;
        tm_not_before[p] = 0;
        tm_stop_at[p] = -1;
      end
      reset_thresholds();
      clear_banks();
      clear_touched();
    endfunction

    // Release a reset just after an hclk edge, clear of it
    task align_to_hclk();
      @(hclk_tick);
      #0.2;
    endtask

    // Expect ERROR until the third hclk edge after core_rst_n rises
    task after_core_release(input string label);
      logic [31:0] data;
      int status;
      bus(0, ADDR_LEVEL_THRESH_1, 32'h0, data, status);
      expect_equal($sformatf("%s: access at the first hclk edge after release answers ERROR", label), status, ERROR);
      bus(0, ADDR_ID, 32'h0, data, status);
      expect_equal($sformatf("%s: access from the third hclk edge is served", label), status, OKAY);
      expect_equal($sformatf("%s: ID", label), data, ID_VALUE);
    endtask

    // Expect no access taken before the third hclk edge after hresetn rises
    task after_hresetn_release(input string label);
      logic [31:0] data;
      logic [31:0] old_value;
      int status;
      old_value = 32'(thresh[2]);
      bus(1, ADDR_LEVEL_THRESH_1 + 12'h4, 32'h0000_1357, data, status);
      expect_equal($sformatf("%s: write at the first hclk edge answers OKAY with the slave in reset", label), status, OKAY);
      bus(0, ADDR_LEVEL_THRESH_1 + 12'h4, 32'h0, data, status);
      expect_equal($sformatf("%s: access at the third hclk edge is served", label), status, OKAY);
      expect_equal($sformatf("%s: write at the first edge was not taken", label), data, old_value);
    endtask

    // Access a partition right after its port reset
    task after_port_release(input string label, input int port);
      logic [31:0] data;
      int status;
      int polls;
      bus(0, port_addr(port, REG_EVENT_COUNT), 32'h0, data, status);
      check_count++;
      if (status == OKAY && data != 0) fail($sformatf("%s: EVENT_COUNT reads 0x%0x right after the port reset", label, data));
      note($sformatf("%s: port-side access right after the release answered %s", label, status == OKAY ? "OKAY" : "ERROR"));
      polls = 0;
      do begin
        reg_read(ADDR_STATUS, data);
        polls++;
      end while (data[16 + port] && polls < 20);
      expect_equal($sformatf("%s: STATUS.PORT_IN_RESET", label), data[16 + port], 0);
      bus(0, port_addr(port, REG_EVENT_COUNT), 32'h0, data, status);
      expect_equal($sformatf("%s: access after PORT_IN_RESET falls", label), status, OKAY);
      expect_equal($sformatf("%s: EVENT_COUNT", label), data, 0);
    endtask

    task wait_not_stale(input string label);
      logic [31:0] data;
      int polls;
      polls = 0;
      do begin
        reg_read(ADDR_STATUS, data);
        polls++;
      end while (data[15:8] != 0 && polls < 40);
      expect_equal($sformatf("%s: STATUS.PORT_STALE", label), data[15:8], 0);
    endtask

    // Measurement windows

    // Cycles in which the register file can decode the start and the stop
    // write. It decodes no earlier than the call, and it has written RUN by
    // the edge before the OKAY returns.
    longint start_first;
    longint start_last;
    longint stop_first;
    longint stop_last;
    longint window_updates;

    task measure_open();
      start_first = core_cycle;
      window_updates = model_updates;
      reg_write(ADDR_MEAS_CTRL, 32'h1);
      start_last = core_cycle - 1;
    endtask

    task measure_close();
      stop_first = core_cycle;
      reg_write(ADDR_MEAS_CTRL, 32'h0);
      stop_last = core_cycle - 1;
    endtask

    function longint records_taken(longint first, longint last);
      longint count;
      count = 0;
      for (int k = fc_taken_cycle.size() - 1; k >= 0 && fc_taken_cycle[k] >= first; k--) begin
        if (fc_taken_cycle[k] <= last) count += fc_taken_records[k];
      end
      return count;
    endfunction

    // Read the frozen counters and hold them to the window. With the start
    // decoded in cycle S and the stop in F, MEAS_CYCLES is F - S, and
    // MEAS_RECORDS adds the flits taken in cycles S to F - 1, each one cycle
    // after its transfer. Every S that the writes allow is tried.
    task measure_check(input string label, input bit updates_known, output logic [31:0] cycles,
                       output logic [31:0] updates);
      logic [31:0] records;
      logic [31:0] again;
      longint lowest;
      longint highest;
      longint matched;
      int choices;
      int carries;
      reg_read(ADDR_MEAS_CYCLES, cycles);
      reg_read(ADDR_MEAS_UPDATES, updates);
      reg_read(ADDR_MEAS_RECORDS, records);
      reg_read(ADDR_MEAS_RECORDS, again);
      expect_equal($sformatf("%s: MEAS_RECORDS frozen after RUN=0", label), again, records);

      // Fit the window to both writes
      choices = 0;
      matched = -1;
      lowest = 0;
      highest = 0;
      carries = 0;
      for (longint first = start_first; first <= start_last; first++) begin
        longint expected;
        longint last_add;
        if (first + cycles < stop_first || first + cycles > stop_last) continue;
        expected = records_taken(first, first + cycles - 1);
        last_add = records_taken(first + cycles - 1, first + cycles - 1);
        if (last_add > 0 && (expected % 256) < last_add) carries++;
        if (choices == 0 || expected < lowest) lowest = expected;
        if (choices == 0 || expected > highest) highest = expected;
        if (expected == records && matched < 0) matched = first;
        choices++;
      end
      check_count += 3;
      if (choices == 0) begin
        fail($sformatf("%s: MEAS_CYCLES %0d fits no window, start decoded in cycles %0d to %0d and stop in %0d to %0d",
                       label, cycles, start_first, start_last, stop_first, stop_last));
      end else if (matched < 0) begin
        fail($sformatf("%s: MEAS_RECORDS %0d, the flits taken in a window of %0d cycles carry %0d to %0d records",
                       label, records, cycles, lowest, highest));
      end else begin
        note($sformatf("%s: MEAS_CYCLES %0d, MEAS_RECORDS %0d, expected %0d to %0d over %0d start cycles",
                       label, cycles, records, lowest, highest, choices));
        note($sformatf("%s: last add carries into the upper part for %0d of the %0d start cycles", label, carries, choices));
      end

      // Check the updates granted in the same window
      if (64'(updates) > 64'(cycles) * 8)
        fail($sformatf("%s: MEAS_UPDATES %0d, more than 8 in each of %0d cycles", label, updates, cycles));
      if (updates_known) expect_equal($sformatf("%s: MEAS_UPDATES", label), updates, model_updates - window_updates);
      note($sformatf("%s: MEAS_UPDATES %0d", label, updates));
    endtask

    // Sustained workload

    task test_workload();
      logic [31:0] meas_cycles;
      logic [31:0] meas_updates;
      logic [31:0] again;
      longint first_events [PORTS];
      longint first_cycles [PORTS];
      real lowest;
      real paired_lowest;
      real updates_rate;
      int polls;
      bit warm;

      start("workload", 1);

      // Close the first window after a flushed batch, so that both ends are quiet
      random_traffic(24, -400, 1500);
      drain("workload: initialization window");
      measure_close();
      measure_check("workload: initialization window", 1, meas_cycles, meas_updates);

      work_tc = seed % 8;
      set_threshold(1, 20000);
      fc_mode = FC_ALWAYS;
      note($sformatf("workload: traffic class %0d, one hit and one miss per beat, banks owned by partition in turn", work_tc));
      for (int p = 0; p < PORTS; p++) tm_generate[p] = 1;

      // Warm up past the first two rings
      polls = 0;
      do begin
        wait_core(16);
        warm = 1;
        for (int p = 0; p < PORTS; p++) if (work_misses[p] < 2 * COALESCE_DEPTH + 16) warm = 0;
        polls++;
      end while (!warm && polls < 200);
      if (!warm) fail("workload: traffic does not reach steady state");

      // Measure a steady-state window
      @(core_tick);
      for (int p = 0; p < PORTS; p++) begin
        first_events[p] = tm_events[p];
        first_cycles[p] = tm_cycles[p];
      end
      measure_open();
      wait_core(1200);
      measure_close();
      @(core_tick);
      lowest = 1.0e9;
      for (int p = 0; p < PORTS; p++) begin
        real rate;
        rate = real'(tm_events[p] - first_events[p]) / real'(tm_cycles[p] - first_cycles[p]);
        note($sformatf("workload: tm%0d %0d events in %0d port_clk cycles, %0.4f per cycle", p, tm_events[p] - first_events[p],
                       tm_cycles[p] - first_cycles[p], rate));
        if (rate < lowest) lowest = rate;
      end
      measure_check("workload: throughput window", 0, meas_cycles, meas_updates);
      reg_read(ADDR_MEAS_CYCLES, again);
      expect_equal("workload: MEAS_CYCLES frozen after RUN=0", again, meas_cycles);

      // Pair the misses at the same half of hits
      work_paired = 1;
      note("workload: two beats of two misses, then two beats of two hits");
      wait_core(64);
      for (int p = 0; p < PORTS; p++) begin
        first_events[p] = tm_events[p];
        first_cycles[p] = tm_cycles[p];
      end
      wait_core(PAIRED_CYCLES);
      paired_lowest = 1.0e9;
      for (int p = 0; p < PORTS; p++) begin
        real rate;
        rate = real'(tm_events[p] - first_events[p]) / real'(tm_cycles[p] - first_cycles[p]);
        note($sformatf("workload: paired misses, tm%0d %0d events in %0d port_clk cycles, %0.4f per cycle", p,
                       tm_events[p] - first_events[p], tm_cycles[p] - first_cycles[p], rate));
        if (rate < paired_lowest) paired_lowest = rate;
      end
      $display("FIGURE paired_events_per_port_cycle %0.4f", paired_lowest);
      check_count++;
      if (paired_lowest < 2.0)
        fail($sformatf("workload: paired misses, %0.4f events per port cycle, below the required 2.0", paired_lowest));
      for (int p = 0; p < PORTS; p++) tm_generate[p] = 0;
      work_paired = 0;
      updates_rate = meas_cycles == 0 ? 0.0 : real'(meas_updates) / real'(meas_cycles);
      $display("FIGURE events_per_port_cycle %0.4f", lowest);
      $display("FIGURE updates_per_core_cycle %0.4f", updates_rate);
      if (lowest < 2.0) note("workload: events per port cycle below the required 2.0");
      if (updates_rate < 8.0) note("workload: updates per core cycle below the required 8.0");

      // Drain and check everything
      drain("workload");
      probe_some(8);
      for (int p = 0; p < PORTS; p++) check_counters(p);
      $display("FIGURE cycles %0d", core_cycle);
    endtask

    // Line-locked traffic through the crossing FIFOs

    task test_line_locked();
      start("line_locked");
      set_thresholds(3000, 6000, 9000, 12000, 15000, 18000, 21000);
      fc_mode = FC_RANDOM;
      fc_percent = 70;
      for (int p = 0; p < PORTS; p++) switch_clock(p, 1);
      for (int round = 0; round < 2; round++) begin
        for (int p = 0; p < PORTS; p++) tm_rate[p] = 60 + $urandom_range(40);
        random_traffic(160, -400, 1500);
        drain($sformatf("line_locked round %0d", round));
        probe_some(4);
      end
      check_counters($urandom_range(3));
      check_counters(4 + $urandom_range(3), 1);

      // Return half of the partitions and mix both modes
      note("line_locked: partitions 0 to 3 back to core_clk");
      for (int p = 0; p < 4; p++) switch_clock(p, 0);
      fc_mode = FC_BURST;
      random_traffic(160, -400, 1500);
      drain("line_locked mixed");
      probe_some(4);
    endtask

    // Incast, bank conflicts and fabric backpressure

    task test_incast();
      int target;
      int shared [$];
      int conflict_bank;
      start("incast");
      set_thresholds(5000, 10000, 20000, 40000, 80000, 160000, 320000);
      fc_mode = FC_BURST;
      fc_percent = 80;

      // All eight partitions on one VOQ
      target = $urandom_range(VOQS - 1);
      note($sformatf("incast: all partitions on VOQ 0x%03x", target));
      for (int v = 0; v < 70; v++) shared.push_back($urandom_range(VOQS - 1));
      for (int p = 0; p < PORTS; p++) begin
        for (int b = 0; b < 120; b++) begin
          tm_queue[p].push_back(two_events(target, pick_delta(1, 3000), shared[$urandom_range(shared.size() - 1)], pick_delta(1, 3000)));
        end
      end
      drain("incast on one VOQ");
      probe_check(target);
      for (int k = 0; k < 3; k++) probe_check(shared[k]);

      // Eight evictions of one entry in the same cycle, merged into one operation
      note("incast: eight evictions of one entry in one cycle");
      for (int p = 0; p < PORTS; p++) plant(p, target, 1000 + p);
      wait_all_sent();
      wait_credits("incast planted");
      begin
        longint at;
        at = core_cycle + 12;
        for (int p = 0; p < PORTS; p++) fire(p, at);
      end
      wait_all_sent();
      release_gates();
      drain("incast merged");
      probe_check(target);

      // Send every partition to its own entries of one bank, both halves of shared words
      conflict_bank = $urandom_range(BANKS - 1);
      note($sformatf("incast: all partitions on bank %0d", conflict_bank));
      begin
        int mine [PORTS][$];
        for (int word = 0; word < 64; word++) begin
          for (int half = 0; half < 2; half++) begin
            int tc;
            int device;
            int owner;
            tc = ((word & 3) << 1) | half;
            device = ((word >> 2) << 4) | ((conflict_bank ^ (tc << 1)) & 15);
            owner = (word + half) % PORTS;
            mine[owner].push_back(voq_of(device, tc));
          end
        end
        for (int p = 0; p < PORTS; p++) begin
          foreach (mine[p][k]) if (bank_of(mine[p][k]) != conflict_bank) fail("bench: conflict VOQ outside its bank");
          queue_random(p, 150, mine[p], -300, 2500, 0);
        end
        drain("bank conflicts");
        for (int k = 0; k < 3; k++) probe_check(mine[k][$urandom_range(mine[k].size() - 1)]);
      end

      bank_fairness();

      // Heavy backpressure from the fabric
      fc_mode = FC_RANDOM;
      fc_percent = 10;
      random_traffic(120, 1, 4000, 100);
      drain("fc_ready mostly low");
      probe_some(3);
    endtask

    // Every partition sends misses to one bank at a time, 24 to each bank in
    // turn, so all eight queue heads contend for that bank. Once the buffers
    // are full each miss evicts one update, and a partition's accepted events
    // follow its share of the grants.
    task bank_fairness();
      localparam int PER_BANK = 24;
      localparam longint SPREAD_LIMIT = 12;
      longint first [PORTS];
      longint worst;
      longint worst_cycle;
      int polls;
      bit busy;
      note("incast: round-robin share of each bank among all eight partitions");
      fc_mode = FC_ALWAYS;
      for (int p = 0; p < PORTS; p++) begin
        first[p] = tm_events[p];
        for (int b = 0; b < BANKS; b++) begin
          for (int i = 0; i < PER_BANK; i += 2) begin
            int slot;
            slot = 32 * p + i;
            tm_queue[p].push_back(two_events(voq_at(b, slot >> 1, 0), pick_delta(1, 200), voq_at(b, slot >> 1, 1), pick_delta(1, 200)));
          end
        end
      end

      // Follow the spread of accepted events while the streams run
      worst = 0;
      worst_cycle = 0;
      polls = 0;
      do begin
        longint low;
        longint high;
        @(core_tick);
        polls++;
        low = tm_events[0] - first[0];
        high = low;
        busy = 0;
        for (int p = 0; p < PORTS; p++) begin
          longint taken;
          taken = tm_events[p] - first[p];
          if (taken < low) low = taken;
          if (taken > high) high = taken;
          if (tm_queue[p].size() > 0) busy = 1;
        end
        if (high - low > worst) begin
          worst = high - low;
          worst_cycle = core_cycle;
        end
      end while (busy && polls < 20000);
      check_count++;
      if (worst > SPREAD_LIMIT) begin
        fail($sformatf("bank contention: accepted events of the partitions drift %0d apart (at cycle %0d), round-robin allows %0d",
                       worst, worst_cycle, SPREAD_LIMIT));
      end else begin
        note($sformatf("incast: accepted events stayed within %0d of each other over %0d cycles of contention", worst, polls));
      end
      drain("bank fairness");
    endtask

    // Saturation, threshold edges and maximum deltas under backpressure

    task step_event(input int port, input int voq, input int delta);
      tm_queue[port].push_back(one_event(voq, delta));
      wait_sent(port);
      wait_core(40);
    endtask

    // The timer of every partition evicts four entries. FLUSH_PERIOD has bits
    // 8:0 set, so any bit of it lost or added moves the evictions apart by a
    // different amount. A write to a read-only register must leave it alone.
    // The first eviction may come late, since the timer's sweep steps over
    // the empty entries ahead of the oldest one, so only the later three,
    // which sit side by side in the ring, are timed exactly.
    task flush_timer_timing();
      localparam int PERIOD = 511;
      localparam int SLACK = 1;
      int held [PORTS][4];
      longint deadline;
      bit missing;
      set_thresholds(1000, OCC_MAX, OCC_MAX, OCC_MAX, OCC_MAX, OCC_MAX, OCC_MAX);
      note($sformatf("limits: FLUSH_PERIOD %0d on every partition, evictions timed by their records", PERIOD));
      for (int p = 0; p < PORTS; p++) begin
        port_write(p, REG_FLUSH_PERIOD, 32'(PERIOD));
        port_write(p, REG_EVENT_COUNT, 32'hffff_ffff);
        port_each[p] = 1;
      end

      // Queue four fresh entries per partition, in banks that no other partition uses
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < 4; k++) begin
          held[p][k] = voq_at(2 * p + (k & 1), 120 + (k >> 1), k >> 1);
          if (occupancy[held[p][k]] != 0) fail($sformatf("bench: timer entry 0x%03x is not empty", held[p][k]));
          record_cycle[held[p][k]] = -1;
        end
        tm_queue[p].push_back(two_events(held[p][0], 5000, held[p][1], 5000));
        tm_queue[p].push_back(two_events(held[p][2], 5000, held[p][3], 5000));
      end

      // Wait for every record, then compare the spacing with the period
      deadline = core_cycle + 4 * PERIOD + 400;
      do begin
        wait_core(16);
        missing = 0;
        for (int p = 0; p < PORTS; p++) for (int k = 0; k < 4; k++) if (record_cycle[held[p][k]] < 0) missing = 1;
      end while (missing && core_cycle < deadline);
      for (int p = 0; p < PORTS; p++) begin
        longint first_gap;
        longint span;
        bit in_order;
        in_order = 1;
        for (int k = 0; k < 4; k++) begin
          if (record_cycle[held[p][k]] < 0) in_order = 0;
          if (k > 0 && record_cycle[held[p][k]] <= record_cycle[held[p][k - 1]]) in_order = 0;
        end
        first_gap = record_cycle[held[p][1]] - record_cycle[held[p][0]];
        span = record_cycle[held[p][3]] - record_cycle[held[p][1]];
        check_count++;
        if (!in_order) fail($sformatf("partition %0d: timer evictions missing or out of order (cycles %0d %0d %0d %0d)", p,
                                      record_cycle[held[p][0]], record_cycle[held[p][1]], record_cycle[held[p][2]], record_cycle[held[p][3]]));
        else if (span < 2 * PERIOD - SLACK || span > 2 * PERIOD + SLACK || first_gap > PERIOD + SLACK)
          fail($sformatf("partition %0d: timer evictions %0d then %0d cycles apart, FLUSH_PERIOD %0d gives at most %0d then %0d",
                         p, first_gap, span, PERIOD, PERIOD, 2 * PERIOD));
        else note($sformatf("partition %0d: timer evictions %0d then %0d cycles apart", p, first_gap, span));
      end
      for (int p = 0; p < PORTS; p++) begin
        port_write(p, REG_FLUSH_PERIOD, 32'h0);
        port_each[p] = 0;
      end
      drain("flush timer");
    endtask

    // Every bank holds entries with all occupancy and level bits set, in both
    // halves, and then loses one unit. A stored bit that reads back wrong
    // drops the level below LEVEL_THRESH_7 and sends a record. On the way,
    // each partition folds an event into its victim where the sum leaves the
    // 29-bit range.
    task saturate_banks();
      localparam int MAX_DELTA = 262143;
      int entry [PORTS][4];
      int victim;
      set_thresholds(64'd1 << 20, 64'd1 << 22, 64'd1 << 24, 64'd1 << 26, 64'd1 << 27, OCC_MAX - 1000, OCC_MAX - 1);
      note("limits: every bank and half at 2^28-1, folds past the 29-bit range on every partition");
      for (int p = 0; p < PORTS; p++) begin
        int filler;
        int placed;
        logic [63:0] data;
        for (int k = 0; k < 4; k++) entry[p][k] = voq_at(2 * p + (k >> 1), 100 + p, k & 1);
        victim = entry[p][0];

        // Bring the victim just below the 29-bit limit, so that the event folded into it goes alone
        for (int b = 0; b < 511; b++) tm_queue[p].push_back(two_events(victim, MAX_DELTA, victim, MAX_DELTA));
        tm_queue[p].push_back(two_events(victim, MAX_DELTA, victim, 2000));

        // Drive three more entries past saturation through the partition's own overflow
        for (int k = 1; k < 4; k++) begin
          for (int b = 0; b < 513; b++) tm_queue[p].push_back(two_events(entry[p][k], MAX_DELTA, entry[p][k], MAX_DELTA));
        end

        // Fill the rest of the ring so that the next miss takes the victim's slot
        filler = 0;
        placed = 0;
        data = '0;
        while (placed < COALESCE_DEPTH - 4) begin
          int candidate;
          candidate = port_voq(p, 256 + filler);
          filler++;
          if (candidate == entry[p][0] || candidate == entry[p][1] || candidate == entry[p][2] || candidate == entry[p][3]) continue;
          if (placed % 2 == 0) data = {32'h0, event_word(candidate, 1)};
          else begin
            data[63:32] = event_word(candidate, 1);
            tm_queue[p].push_back(data);
          end
          placed++;
        end
        if (placed % 2 == 1) tm_queue[p].push_back(data);

        // Fold in event 1 on even partitions and in event 0 on odd ones, so both lanes send the event alone
        if (p % 2 == 0) tm_queue[p].push_back(two_events(port_voq(p, 448), 1, victim, MAX_DELTA));
        else tm_queue[p].push_back(two_events(victim, MAX_DELTA, port_voq(p, 448), 1));
      end
      drain("saturation of every bank");
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < 4; k++) begin
          check_count++;
          if (occupancy[entry[p][k]] != OCC_MAX) fail($sformatf("bench: VOQ 0x%03x not saturated in the model", entry[p][k]));
        end
        tm_queue[p].push_back(two_events(entry[p][0], -1, entry[p][1], -1));
        tm_queue[p].push_back(two_events(entry[p][2], -1, entry[p][3], -1));
      end
      drain("one below saturation");
    endtask

    // After a core reset with fc_ready low the banks can't finish their
    // initialization, so upd_ready stays 0 and every eviction queue fills.
    // Sums just below the 29-bit limit are then hit once more, and each add
    // that overflows must wait for room in the queue, since it sends the old sum.
    task overflow_full_queue();
      localparam int MAX_DELTA = 262143;
      localparam int CHARGED = 3;
      localparam int EVICTIONS = 4;
      int charged [PORTS][CHARGED];
      int evicted [PORTS][$];
      int idle_voq;
      logic [31:0] data;
      fc_mode = FC_LOW;
      note("limits: overflowing hits with fc_ready low during bank initialization");
      pulse_core_reset();
      repeat (4) @(hclk_tick);
      set_threshold(1, 1);

      // Start a probe of an entry that nothing updates, which must wait for the initialization
      idle_voq = port_voq(0, 100);
      reg_write(ADDR_ENTRY_SELECT, 32'(idle_voq));
      wait_credits("core reset with fc_ready low");

      // Fill each ring, the last entries just below the 29-bit limit
      for (int p = 0; p < PORTS; p++) begin
        evicted[p].delete();
        for (int i = 0; i < COALESCE_DEPTH - CHARGED; i += 2) begin
          tm_queue[p].push_back(two_events(port_voq(p, 256 + i), 10 + i, port_voq(p, 257 + i), 11 + i));
          evicted[p].push_back(port_voq(p, 256 + i));
          evicted[p].push_back(port_voq(p, 257 + i));
        end
        for (int k = 0; k < CHARGED; k++) begin
          charged[p][k] = port_voq(p, 200 + 9 * k);
          for (int b = 0; b < 512; b++) tm_queue[p].push_back(two_events(charged[p][k], MAX_DELTA, charged[p][k], MAX_DELTA));
        end
      end

      // Evict the oldest fillers, then overflow each charged entry in event 0
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < EVICTIONS; i++) tm_queue[p].push_back(one_event(port_voq(p, 320 + i), 7 + i));
        for (int k = 0; k < CHARGED; k++) tm_queue[p].push_back(one_event(charged[p][k], MAX_DELTA));
      end
      wait_all_sent();
      wait_core(60);
      reg_read(ADDR_ENTRY_DATA, data);
      expect_equal("ENTRY_DATA.DONE of a probe written during the initialization", data[31], 0);

      // Let the banks initialize and everything drain
      note("limits: fc_ready released after the overflows");
      fc_mode = FC_ALWAYS;
      wait_init("overflow with a full eviction queue");
      wait_probe("probe written during the initialization", data);
      expect_equal("ENTRY_DATA of an entry that nothing updated", data, 32'h8000_0000);
      reg_check("ENTRY_SELECT after the waiting probe", ADDR_ENTRY_SELECT, 32'(idle_voq));
      wait_credits("overflow with a full eviction queue");
      drain("overflow with a full eviction queue");
      for (int p = 0; p < PORTS; p += 3) begin
        probe_check(charged[p][0]);
        probe_check(evicted[p][0]);
        probe_check(evicted[p][1]);
      end
    endtask

    // Fold past the 29-bit range while Match stalls on a full eviction queue.
    // The fold beat waits in Accumulate until upd_ready rises after the
    // initialization, so the length of its stall follows the cycle in which
    // the TM sends it. Each pair of partitions sends it one cycle after the
    // pair before, so that each lane ends a stall on an odd and on an even cycle.
    task fold_full_queue();
      localparam int MAX_DELTA = 262143;
      localparam int QUEUE_FILL = 5;
      int victim [PORTS];
      longint fold_cycle;
      fc_mode = FC_LOW;
      note("limits: folds past the 29-bit range with fc_ready low during bank initialization");
      pulse_core_reset();
      repeat (4) @(hclk_tick);
      set_thresholds(64'd1 << 20, 64'd1 << 22, 64'd1 << 24, 64'd1 << 26, 64'd1 << 27, OCC_MAX - 1000, OCC_MAX);
      wait_credits("core reset before the folds");

      // Fill each ring with the victim at the slot that the fold's miss takes
      for (int p = 0; p < PORTS; p++) begin
        victim[p] = port_voq(p, 200);
        for (int i = 0; i < COALESCE_DEPTH; i++) begin
          if (i != QUEUE_FILL) tm_queue[p].push_back(one_event(port_voq(p, 256 + i), 10 + i));
          else begin
            for (int b = 0; b < 511; b++) tm_queue[p].push_back(two_events(victim[p], MAX_DELTA, victim[p], MAX_DELTA));
            tm_queue[p].push_back(two_events(victim[p], MAX_DELTA, victim[p], 2000));
          end
        end

        // Fill the egress register and the eviction queue, one miss at a time
        for (int i = 0; i < QUEUE_FILL; i++) begin
          tm_queue[p].push_back(one_event(port_voq(p, 320 + i), 7 + i));
          repeat (4) tm_queue[p].push_back('0);
        end
      end
      wait_all_sent();
      wait_core(60);

      // Send the folds, event 1 on even partitions and event 0 on odd ones
      fold_cycle = core_cycle + 20;
      for (int p = 0; p < PORTS; p++) begin
        tm_not_before[p] = fold_cycle + p / 2;
        if (p % 2 == 0) tm_queue[p].push_back(two_events(port_voq(p, 448), 1, victim[p], MAX_DELTA));
        else tm_queue[p].push_back(two_events(victim[p], MAX_DELTA, port_voq(p, 448), 1));
      end
      wait_all_sent();
      wait_core(60);

      // Release the banks and check every victim
      note("limits: fc_ready released after the folds");
      fc_mode = FC_ALWAYS;
      wait_init("folds with a full eviction queue");
      wait_credits("folds with a full eviction queue");
      release_gates();
      drain("folds with a full eviction queue");
      for (int p = 0; p < PORTS; p++) probe_check(victim[p]);
    endtask

    task test_limits();
      int edge_voq;
      int full_voq;
      int merge_voq;
      longint max_occ;
      max_occ = OCC_MAX;
      start("limits");
      fc_mode = FC_ALWAYS;

      // Threshold edges, one update per event through the flush timer
      set_thresholds(1000, 1001, 100, 5000, 64'd1 << 27, OCC_MAX, 200000);
      edge_voq = port_voq(0, 37);
      port_write(0, REG_FLUSH_PERIOD, 32'd4);
      port_each[0] = 1;
      note($sformatf("limits: threshold edges on VOQ 0x%03x, one update per event", edge_voq));
      step_event(0, edge_voq, 999);
      step_event(0, edge_voq, 1);
      step_event(0, edge_voq, 1);
      step_event(0, edge_voq, -1);
      step_event(0, edge_voq, -1);
      step_event(0, edge_voq, 4001);
      step_event(0, edge_voq, -4901);
      step_event(0, edge_voq, -200);
      step_event(0, edge_voq, 100);
      drain("threshold edges");
      probe_check(edge_voq);
      port_each[0] = 0;
      port_write(0, REG_FLUSH_PERIOD, 32'd0);

      // Saturation at 2^28-1 and at 0
      full_voq = port_voq(1, 91);
      note($sformatf("limits: saturation of VOQ 0x%03x", full_voq));
      for (int b = 0; b < 550; b++) tm_queue[1].push_back(two_events(full_voq, 262143, full_voq, 262143));
      drain("saturation high");
      probe_check(full_voq);
      expect_equal("occupancy at saturation", occupancy[full_voq], max_occ);
      tm_queue[1].push_back(one_event(full_voq, -5));
      drain("below saturation");
      probe_check(full_voq);
      for (int b = 0; b < 550; b++) tm_queue[1].push_back(two_events(full_voq, -262144, full_voq, -262144));
      drain("saturation low");
      probe_check(full_voq);
      tm_queue[1].push_back(one_event(full_voq, 3));
      drain("above zero");
      probe_check(full_voq);
      check_counters(1, 1);

      // Fill the record path, then maximum deltas from every partition with fc_ready low
      set_thresholds(100, 1000, 50000, 5000, 64'd1 << 27, OCC_MAX, 200000);
      merge_voq = $urandom_range(VOQS - 1);
      note($sformatf("limits: fc_ready held low, maximum deltas on VOQ 0x%03x from every partition", merge_voq));
      fc_mode = FC_LOW;
      for (int p = 0; p < PORTS; p++) begin
        for (int b = 0; b < 100; b++) tm_queue[p].push_back(two_events(port_voq(p, 2 * b), 200, port_voq(p, 2 * b + 1), 200));
        for (int b = 0; b < 520; b++) tm_queue[p].push_back(two_events(merge_voq, 262143, merge_voq, 262143));
      end
      wait_core(3000);
      note("limits: fc_ready released");
      fc_mode = FC_ALWAYS;
      drain("maximum deltas up");
      probe_check(merge_voq);
      fc_mode = FC_LOW;
      for (int p = 0; p < PORTS; p++) begin
        for (int b = 0; b < 520; b++) tm_queue[p].push_back(two_events(merge_voq, -262144, merge_voq, -262144));
      end
      wait_core(2000);
      fc_mode = FC_ALWAYS;
      drain("maximum deltas down");
      probe_check(merge_voq);
      check_counters(5, 1);

      flush_timer_timing();
      saturate_banks();
      overflow_full_queue();
      fold_full_queue();
    endtask

    // Register interface

    task ahb_expect(input string label, input bit write, input logic [11:0] addr, input logic [2:0] size,
                              input int wanted);
      logic [31:0] data;
      int status;
      bus_full(write, addr, 32'hffff_ffff, size, 2'b10, data, status);
      check_count++;
      if (status != wanted) fail($sformatf("%s: %s of 0x%03x size %0d answered %0d, expected %0d", label, write ? "write" : "read",
                                           addr, size, status, wanted));
    endtask

    // A probe of each bank in turn waits behind updates of that bank. Every
    // update makes a record, and fc_ready low holds the records. Partition 7
    // first fills the bank's record path, so the bank runs out of record slots,
    // and then every partition queues updates for the bank. The probe waits
    // well past 16 cycles. When the records leave, the probe must take the
    // bank alone and read an entry that no update touches, and the queued
    // updates must be granted in rotation, which their records show in the
    // order of the bank's slot.
    task probe_under_load();
      localparam int FILLERS = 16;
      localparam int LOADED = 4;
      longint saved [1:7];
      logic [31:0] data;
      note("ahb: a probe of each bank held behind updates of the same bank");
      for (int k = 1; k <= 7; k++) saved[k] = thresh[k];
      set_thresholds(1, OCC_MAX, OCC_MAX, OCC_MAX, OCC_MAX, OCC_MAX, OCC_MAX);
      for (int p = 0; p < PORTS; p++) begin
        port_write(p, REG_FLUSH_PERIOD, 32'd1);
        port_each[p] = 1;
      end
      reserved.delete();

      for (int b = 0; b < BANKS; b++) begin
        int quiet;
        int polls;
        int owner [int];
        quiet = take_fresh(b);

        // Fill the bank's record path from partition 7, then queue updates from all
        fc_mode = FC_LOW;
        for (int k = 0; k < FILLERS + PORTS * LOADED; k += 2) begin
          int port;
          int voq [2];
          port = k < FILLERS ? PORTS - 1 : (k - FILLERS) / LOADED;
          for (int e = 0; e < 2; e++) begin
            voq[e] = take_fresh(b);
            owner[voq[e]] = port;
            record_cycle[voq[e]] = -1;
          end
          tm_queue[port].push_back(two_events(voq[0], pick_delta(100, 900), voq[1], pick_delta(100, 900)));
          if (k == FILLERS - 2) begin
            wait_all_sent();
            wait_core(40);
          end
        end
        wait_all_sent();
        wait_core(60);

        // Start the probe, let it wait, then release the records
        reg_write(ADDR_ENTRY_SELECT, 32'(quiet));
        wait_core(40);
        reg_read(ADDR_ENTRY_DATA, data);
        expect_equal($sformatf("ENTRY_DATA.DONE of the probe held in bank %0d", b), data[31], 0);
        fc_mode = FC_ALWAYS;
        wait_probe($sformatf("probe held in bank %0d", b), data);
        expect_equal($sformatf("ENTRY_DATA of VOQ 0x%03x, probed under the updates of bank %0d", quiet, b), data[30:0],
                     {3'(level[quiet]), 28'(occupancy[quiet])});

        // Empty the bank, so that the next bank's updates do not queue behind it
        polls = 0;
        while (pending_records() > 0 && polls < 200) begin
          wait_core(8);
          polls++;
        end
        check_rotation(b, owner);
      end

      for (int p = 0; p < PORTS; p++) begin
        port_write(p, REG_FLUSH_PERIOD, 32'd0);
        port_each[p] = 0;
      end
      drain("probes under load");
      for (int k = 1; k <= 7; k++) set_threshold(k, saved[k]);
    endtask

    // Put the records of one bank in slot order and name the partition of
    // each. Past the fill from partition 7, a partition may take the bank
    // twice in a row only when no other partition has an update left for it.
    task check_rotation(input int bank, input int owner [int]);
      int order [$];
      string text;
      foreach (owner[voq]) begin
        int at;
        if (record_cycle[voq] < 0) continue;
        at = order.size();
        while (at > 0 && record_cycle[order[at - 1]] > record_cycle[voq]) at--;
        order.insert(at, voq);
      end
      check_count++;
      if (order.size() != owner.size()) fail($sformatf("bank %0d: %0d of %0d records in its slot", bank, order.size(), owner.size()));
      while (order.size() > 0 && owner[order[0]] == PORTS - 1) void'(order.pop_front());
      text = "";
      foreach (order[n]) text = {text, $sformatf("%0d", owner[order[n]])};
      for (int n = 0; n + 1 < order.size(); n++) begin
        if (owner[order[n]] == owner[order[n + 1]]) begin
          for (int later = n + 2; later < order.size(); later++) begin
            if (owner[order[later]] != owner[order[n]]) begin
              fail($sformatf("bank %0d: partition %0d granted twice in a row while partition %0d waited (partitions in grant order %s)",
                             bank, owner[order[n]], owner[order[later]], text));
              return;
            end
          end
        end
      end
      note($sformatf("bank %0d: probe exact, grants in rotation %s", bank, text));
    endtask

    task test_ahb();
      logic [31:0] data;
      int status;
      int pool [$];
      logic [11:0] unmapped [11] = '{12'h008, 12'h00c, 12'h02c, 12'h048, 12'h100, 12'h7fc, 12'h814, 12'h818, 12'h81c, 12'h840, 12'hffc};
      start("ahb");

      // Reset values
      note("ahb: reset values");
      reg_check("STATUS", ADDR_STATUS, 32'h1);
      for (int k = 1; k <= 7; k++) reg_check($sformatf("LEVEL_THRESH_%0d", k), ADDR_LEVEL_THRESH_1 + 12'((k - 1) * 4), 32'(k) << 22);
      reg_check("MEAS_CTRL", ADDR_MEAS_CTRL, 0);
      reg_check("MEAS_CYCLES", ADDR_MEAS_CYCLES, 0);
      reg_check("MEAS_UPDATES", ADDR_MEAS_UPDATES, 0);
      reg_check("MEAS_RECORDS", ADDR_MEAS_RECORDS, 0);
      reg_check("ENTRY_SELECT", ADDR_ENTRY_SELECT, 0);
      reg_check("ENTRY_DATA", ADDR_ENTRY_DATA, 0);
      for (int p = 0; p < PORTS; p++) begin
        reg_check($sformatf("partition %0d PORT_CTRL", p), port_addr(p, REG_PORT_CTRL), 0);
        reg_check($sformatf("partition %0d PORT_STATUS", p), port_addr(p, REG_PORT_STATUS), 0);
      end
      reg_check("partition 2 FLUSH", port_addr(2, REG_FLUSH), 32'h2);
      reg_check("partition 2 FLUSH_PERIOD", port_addr(2, REG_FLUSH_PERIOD), 0);
      reg_check("partition 2 EVENT_COUNT", port_addr(2, REG_EVENT_COUNT), 0);
      reg_check("partition 2 TC_TOTAL_5", port_addr(2, REG_TC_TOTAL_0 + 5), 0);

      // Read-write fields
      note("ahb: field widths");
      reg_write(ADDR_LEVEL_THRESH_1 + 12'h8, 32'hffff_ffff);
      reg_check("LEVEL_THRESH_3 width", ADDR_LEVEL_THRESH_1 + 12'h8, 32'h0fff_ffff);
      reg_write(ADDR_LEVEL_THRESH_1 + 12'h8, 32'h3 << 22);
      port_write(6, REG_FLUSH_PERIOD, 32'hffff_abcd);
      reg_check("FLUSH_PERIOD width", port_addr(6, REG_FLUSH_PERIOD), 32'h0000_abcd);
      port_write(6, REG_FLUSH_PERIOD, 32'h0);
      reg_write(ADDR_ENTRY_SELECT, 32'hffff_f123);
      reg_check("ENTRY_SELECT width", ADDR_ENTRY_SELECT, 32'h0000_0123);
      wait_core(40);
      reg_write(ADDR_MEAS_CTRL, 32'hffff_ffff);
      reg_check("MEAS_CTRL width", ADDR_MEAS_CTRL, 32'h1);
      wait_core(100);
      reg_read(ADDR_MEAS_CYCLES, data);
      check_count++;
      if (data < 100) fail($sformatf("MEAS_CYCLES reads %0d after 100 cycles of RUN", data));
      reg_write(ADDR_MEAS_CTRL, 32'h0);
      reg_read(ADDR_MEAS_CYCLES, data);
      wait_core(50);
      reg_check("MEAS_CYCLES frozen", ADDR_MEAS_CYCLES, data);

      // Unmapped addresses read 0 and ignore writes
      note("ahb: unmapped addresses");
      foreach (unmapped[k]) begin
        logic [11:0] addr;
        addr = unmapped[k];
        reg_write(addr, 32'hdead_beef);
        reg_check($sformatf("unmapped 0x%03x", addr), addr, 0);
      end
      reg_check("ID after unmapped writes", ADDR_ID, ID_VALUE);
      reg_check("LEVEL_THRESH_1 after unmapped writes", ADDR_LEVEL_THRESH_1, 32'h1 << 22);

      // Unsupported sizes and unaligned addresses
      note("ahb: sizes other than word and unaligned addresses answer ERROR");
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        ahb_expect("size", 0, ADDR_ID, 3'(size), ERROR);
        ahb_expect("size", 1, ADDR_LEVEL_THRESH_1, 3'(size), ERROR);
        ahb_expect("size", 1, port_addr(3, REG_FLUSH_PERIOD), 3'(size), ERROR);
      end
      for (int offset = 1; offset < 4; offset++) begin
        ahb_expect("alignment", 0, ADDR_LEVEL_THRESH_1 + 12'(offset), 3'b010, ERROR);
        ahb_expect("alignment", 1, ADDR_LEVEL_THRESH_1 + 12'(offset), 3'b010, ERROR);
        ahb_expect("alignment", 1, port_addr(3, REG_FLUSH_PERIOD) + 12'(offset), 3'b010, ERROR);
      end
      reg_check("LEVEL_THRESH_1 after ERROR writes", ADDR_LEVEL_THRESH_1, 32'h1 << 22);
      reg_check("FLUSH_PERIOD after ERROR writes", port_addr(3, REG_FLUSH_PERIOD), 0);
      reg_check("ID after ERROR responses", ADDR_ID, ID_VALUE);

      // IDLE, BUSY and SEQ transfers
      note("ahb: IDLE and BUSY answer OKAY at once, SEQ is taken as NONSEQ");
      idle_transfer(2'b00, ADDR_LEVEL_THRESH_1);
      idle_transfer(2'b01, ADDR_LEVEL_THRESH_1);
      reg_check("LEVEL_THRESH_1 after IDLE and BUSY", ADDR_LEVEL_THRESH_1, 32'h1 << 22);
      bus_full(1, ADDR_LEVEL_THRESH_1 + 12'h18, 32'h0000_4321, 3'b010, 2'b11, data, status);
      expect_equal("SEQ write", status, OKAY);
      bus_full(0, ADDR_LEVEL_THRESH_1 + 12'h18, 32'h0, 3'b010, 2'b11, data, status);
      expect_equal("SEQ read", data, 32'h0000_4321);
      reg_write(ADDR_LEVEL_THRESH_1 + 12'h18, 32'h7 << 22);

      // Entry probes
      note("ahb: entry probes");
      set_threshold(1, 2000);
      make_pool(4, 20, pool);
      queue_random(4, 60, pool, 1, 300, 0);
      drain("probe traffic");
      for (int k = 0; k < 4; k++) probe_check(pool[k]);
      probe_check(port_voq(5, 3));
      reg_write(ADDR_ENTRY_SELECT, 32'(pool[0]));
      reg_read(ADDR_ENTRY_DATA, data);
      wait_core(60);
      reg_read(ADDR_ENTRY_DATA, data);
      check_count++;
      if (!data[31] || data[27:0] != 28'(occupancy[pool[0]])) fail($sformatf("repeated probe of VOQ 0x%03x reads 0x%08x", pool[0], data));
      probe_under_load();

      // hresetn alone in mid-traffic, its edge swept over a partition register access
      note("ahb: hresetn alone in mid-traffic, swept over a partition access");
      port_write(3, REG_FLUSH_PERIOD, 32'h0);
      random_traffic(400, 1, 2000);
      for (int step = 0; step < 16; step++) begin
        side_done = 0;
        fork
          begin
            logic [31:0] value;
            int answer;
            bus_full_sized(step % 2, port_addr(3, REG_FLUSH_PERIOD), 32'h0, 3'b010, value, answer);
            if (answer == OKAY && step % 2 == 0 && value != 0) fail($sformatf("cut FLUSH_PERIOD read returns 0x%0x", value));
            side_done = 1;
          end
        join_none
        #(1.0 + 1.5 * step);
        hresetn = 1'b0;
        ->pins_changed;
        #(RESET_NS);
        align_to_hclk();
        hresetn = 1'b1;
        ->pins_changed;
        while (!side_done) @(hclk_tick);
        after_hresetn_release($sformatf("hresetn step %0d", step));
        wait_not_stale($sformatf("hresetn step %0d", step));
        reg_check("FLUSH_PERIOD after hresetn", port_addr(3, REG_FLUSH_PERIOD), 0);
      end
      reg_check("LEVEL_THRESH_1 kept over hresetn", ADDR_LEVEL_THRESH_1, 32'd2000);
      reg_check("LEVEL_THRESH_2 kept over hresetn", ADDR_LEVEL_THRESH_1 + 12'h4, 32'h2 << 22);
      drain("after hresetn");
      probe_some(3);
    endtask

    // Coalescing buffer and bank pipeline hazards

    task test_hazards();
      int victim [PORTS];
      int other [PORTS];
      int entry [4];
      int base_entry;

      start("hazards");
      fc_mode = FC_ALWAYS;
      set_thresholds(1000, OCC_MAX, OCC_MAX, OCC_MAX, OCC_MAX, OCC_MAX, OCC_MAX);

      // Evict a VOQ and hit it in the same beat or the next ones
      note("hazards: evicted VOQ hit in the same beat and in the following beats");
      for (int p = 0; p < PORTS; p++) begin
        victim[p] = port_voq(p, 5);
        other[p] = port_voq(p, 500);
        plant(p, victim[p], 600);
      end
      wait_all_sent();
      wait_credits("victims planted");
      for (int p = 0; p < PORTS; p++) begin
        case (p < 4 ? p : 0)
          0: begin
            tm_queue[p].push_back(one_event(other[p], 700));
            for (int gap = 0; gap < p - 3; gap++) tm_queue[p].push_back('0);
            tm_queue[p].push_back(one_event(victim[p], 500));
          end
          1: tm_queue[p].push_back(two_events(other[p], 700, victim[p], 500));
          2: tm_queue[p].push_back(two_events(victim[p], 500, other[p], 700));
          default: begin
            tm_queue[p].push_back(one_event(other[p], 700));
            tm_queue[p].push_back(two_events(port_voq(p, 501), 3, victim[p], 500));
          end
        endcase
      end
      wait_all_sent();
      drain("evict and hit");
      for (int p = 0; p < PORTS; p += 2) begin
        probe_check(victim[p]);
        probe_check(other[p + 1]);
      end

      // Same-entry operations 1 to 4 cycles apart, crossing a threshold and returning
      for (int round = 0; round < 2; round++) begin
        base_entry = $urandom_range(VOQS - 1) & ~12'h100;
        for (int j = 0; j < 4; j++) begin
          entry[j] = (base_entry + 8 * j + 1) % VOQS & ~12'h100;
          tm_queue[j].push_back(one_event(entry[j], round == 0 ? 990 : 1010));
        end
        drain("preload");
        note($sformatf("hazards: round %0d, operations %s 1 to 4 cycles apart", round, round == 0 ? "+20 then -30" : "-30 then +20"));
        for (int j = 0; j < 4; j++) begin
          pinned[entry[j]] = 1;
          plant(2 * j, entry[j], round == 0 ? 20 : -30);
          plant(2 * j + 1, entry[j], round == 0 ? -30 : 20);
        end
        wait_all_sent();
        wait_credits("operations planted");
        begin
          longint at;
          at = core_cycle + 12;
          for (int j = 0; j < 4; j++) begin
            fire(2 * j, at);
            fire(2 * j + 1, at + j + 1);
          end
        end
        wait_all_sent();
        release_gates();
        drain($sformatf("same entry round %0d", round));
        for (int j = 0; j < 4; j++) probe_check(entry[j]);
      end

      // Three operations on one entry, one and three cycles apart, and two entries of one word
      base_entry = $urandom_range(VOQS - 1) & ~12'h107;
      entry[0] = base_entry | 2;
      entry[1] = ((base_entry + 64) % VOQS | 4) & ~12'h100;
      entry[2] = (base_entry + 512) % VOQS;
      entry[3] = entry[2] | 1;
      note($sformatf("hazards: triples on 0x%03x (1 apart), 0x%03x (3 apart), word pair 0x%03x/0x%03x", entry[0], entry[1],
                     entry[2], entry[3]));
      for (int j = 0; j < 3; j++) tm_queue[j].push_back(one_event(entry[j], 990));
      drain("preload triples");
      for (int j = 0; j < 4; j++) pinned[entry[j]] = 1;
      plant(0, entry[0], 20);
      plant(1, entry[0], -30);
      plant(2, entry[0], 25);
      plant(3, entry[1], 20);
      plant(4, entry[1], -30);
      plant(5, entry[1], 25);
      plant(6, entry[2], 20);
      plant(7, entry[3], 1200);
      wait_all_sent();
      wait_credits("triples planted");
      begin
        longint at;
        at = core_cycle + 12;
        fire(0, at);
        fire(1, at + 1);
        fire(2, at + 2);
        fire(3, at);
        fire(4, at + 3);
        fire(5, at + 6);
        fire(6, at);
        fire(7, at + 1);
      end
      wait_all_sent();
      release_gates();
      drain("triples");
      for (int j = 0; j < 4; j++) probe_check(entry[j]);

      // Update one entry from two partitions in one cycle. The updates are merged, so either
      // outcome of the records is allowed.
      entry[0] = $urandom_range(VOQS - 1) & ~12'h100;
      tm_queue[0].push_back(one_event(entry[0], 990));
      drain("preload merge");
      plant(1, entry[0], 20);
      plant(2, entry[0], -30);
      wait_all_sent();
      wait_credits("merge planted");
      begin
        longint at;
        at = core_cycle + 12;
        fire(1, at);
        fire(2, at);
      end
      wait_all_sent();
      release_gates();
      drain("same cycle");
      check_count++;
      if (records_of[entry[0]] > 1) fail($sformatf("same-cycle updates of VOQ 0x%03x gave %0d records, at most one expected", entry[0],
                                                   records_of[entry[0]]));
      else note($sformatf("hazards: same-cycle updates of VOQ 0x%03x gave %0d records", entry[0], records_of[entry[0]]));
      probe_check(entry[0]);

      // Check sums bit by bit, each entry against one level
      set_thresholds(SUM_TARGET, SUM_TARGET + 1, OCC_MAX, OCC_MAX, OCC_MAX, OCC_MAX, OCC_MAX);
      buffer_read_ports();
      merge_rows();
    endtask

    // Read every slot of every coalescing buffer once through each read port.
    // The buffers start empty, so 35 misses fill each ring in order and the
    // next 35 replace the same slots in the same order. Event 0 hits the
    // first entries, event 1 evicts them, event 1 hits the second entries,
    // event 0 evicts them, and the drain's flush reads the third. No slot is
    // read within two beats of its last write, so every read comes from the
    // array and none from the forward path.
    task buffer_read_ports();
      int first [PORTS][COALESCE_DEPTH];
      int second [PORTS][COALESCE_DEPTH];
      int third [PORTS][COALESCE_DEPTH];
      int part [PORTS][COALESCE_DEPTH];
      note("hazards: every coalescing buffer slot read through both ports");
      reserved.delete();
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < COALESCE_DEPTH; s++) begin
          first[p][s] = take_fresh(-1);
          second[p][s] = take_fresh(-1);
          third[p][s] = take_fresh(-1);
        end
      end

      // Allocate the first entries through event 0, then hit them through event 0
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < COALESCE_DEPTH; s++) begin
          part[p][s] = pick_delta(1000, int'(SUM_TARGET) - 1000);
          tm_queue[p].push_back(one_event(first[p][s], part[p][s]));
        end
        for (int s = 0; s < COALESCE_DEPTH; s++) tm_queue[p].push_back(one_event(first[p][s], int'(SUM_TARGET) - part[p][s]));
      end

      // Evict them through event 1, whose entries event 1 then hits
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < COALESCE_DEPTH; s++) begin
          part[p][s] = pick_delta(1000, int'(SUM_TARGET) - 1000);
          tm_queue[p].push_back({event_word(second[p][s], part[p][s]), 32'h0});
        end
        for (int s = 0; s < COALESCE_DEPTH; s++) tm_queue[p].push_back({event_word(second[p][s], int'(SUM_TARGET) - part[p][s]), 32'h0});
      end

      // Evict the second entries through event 0, and let the flush sweep the third
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < COALESCE_DEPTH; s++) tm_queue[p].push_back(one_event(third[p][s], int'(SUM_TARGET)));
      end
      drain("buffer read ports");
    endtask

    // Pairs of partitions send the same VOQs in the same cycles, each with
    // deltas of its own. Their updates then meet at T3 in every cycle, and
    // the row of the lower partition in the merge adder sums the pair. The
    // two rounds make each of partitions 0 to 6 lead a pair. The last delta
    // of each VOQ brings its entry to SUM_TARGET.
    task merge_rows();
      localparam int POOL = 40;
      localparam int REPEAT = 4;
      localparam int PART_MAX = 25000;
      int partner [2][PORTS] = '{'{1, 0, 3, 2, 5, 4, 7, 6}, '{7, 2, 1, 4, 3, 6, 5, 0}};
      for (int round = 0; round < 2; round++) begin
        note($sformatf("hazards: merge round %0d, pairs of partitions on the same VOQs in the same cycles", round));
        reserved.delete();
        for (int p = 0; p < PORTS; p++) begin
          int twin;
          int order [$];
          int own [$];
          int other [$];
          longint total [int];
          int last [int];
          twin = partner[round][p];
          if (twin < p) continue;

          // Shuffle the pool, each VOQ REPEAT times
          for (int k = 0; k < POOL; k++) begin
            int voq;
            voq = take_fresh(-1);
            for (int r = 0; r < REPEAT; r++) order.push_back(voq);
          end
          for (int n = order.size() - 1; n > 0; n--) begin
            int pick;
            int held;
            pick = $urandom_range(n);
            held = order[n];
            order[n] = order[pick];
            order[pick] = held;
          end
          foreach (order[n]) last[order[n]] = n;

          // Draw the deltas, then close each VOQ's sum on the twin's last event
          foreach (order[n]) begin
            own.push_back(pick_delta(1, PART_MAX));
            other.push_back(last[order[n]] == n ? 0 : pick_delta(1, PART_MAX));
            if (!total.exists(order[n])) total[order[n]] = 0;
            total[order[n]] += own[n] + other[n];
          end
          foreach (order[n]) if (last[order[n]] == n) other[n] = int'(SUM_TARGET - total[order[n]]);

          for (int n = 0; n < order.size(); n += 2) begin
            tm_queue[p].push_back(two_events(order[n], own[n], order[n + 1], own[n + 1]));
            tm_queue[twin].push_back(two_events(order[n], other[n], order[n + 1], other[n + 1]));
          end
        end
        drain($sformatf("merge round %0d", round));
      end
    endtask

    // Clock switches

    task switch_sweep(input bit to_line, input int offset_base);
      int pool [$];
      for (int p = 0; p < PORTS; p++) begin
        make_pool(p, 90, pool);
        queue_random(p, 400, pool, -200, 1500, 0);
      end
      wait_core(60);
      for (int p = 0; p < PORTS; p++) begin
        longint at;
        int offset;
        offset = offset_base + p;
        at = core_cycle + 8;
        tm_stop_at[p] = at + offset;
        while (core_cycle < at) @(core_tick);
        note($sformatf("switch: partition %0d to %s, last beat %0d core cycles from the write", p,
                       to_line ? "tm_clk" : "core_clk", offset));
        switch_clock(p, to_line, 0);
      end
      for (int p = 0; p < PORTS; p++) begin
        finish_switch(p, to_line);
        tm_stop_at[p] = -1;
      end
      drain($sformatf("switch to %s", to_line ? "tm_clk" : "core_clk"));
    endtask

    task test_switch();
      logic [31:0] data;
      bit target [PORTS];
      start("switch");
      set_thresholds(4000, 8000, 12000, 16000, 20000, 24000, 28000);
      fc_mode = FC_RANDOM;
      fc_percent = 80;

      // Last beat at swept offsets from the request, both directions
      switch_sweep(1, -7);
      switch_sweep(0, -7);
      switch_sweep(1, -15);
      switch_sweep(0, -15);
      probe_some(3);

      // Switch requested while updates are still queued behind a stalled fabric
      note("switch: requested with updates queued and fc_ready low");
      set_thresholds(64, 128, 192, 256, 320, 384, 448);
      fc_mode = FC_LOW;
      random_traffic(150, 1, 400, 120);
      wait_core(800);
      for (int p = 0; p < PORTS; p++) tm_stop_at[p] = core_cycle;
      wait_core(20);
      for (int p = 0; p < PORTS; p++) begin
        target[p] = !tm_line[p];
        switch_clock(p, target[p], 0);
      end
      wait_core(300);
      port_read(1, REG_PORT_STATUS, data);
      expect_equal("SWITCH_BUSY while updates wait behind fc_ready low", data[1], 1);
      fc_mode = FC_ALWAYS;
      for (int p = 0; p < PORTS; p++) begin
        finish_switch(p, target[p]);
        tm_stop_at[p] = -1;
      end
      drain("switch with queued updates");
      probe_some(3);

      switch_with_timer();
      test_busy_writes();
    endtask

    // Run the flush timer of partition 0 through a switch each way. The
    // switch holds the timer while it is pending.
    task switch_with_timer();
      int held [3];
      note("switch: partition 0 switched both ways with FLUSH_PERIOD 4");
      fc_mode = FC_ALWAYS;
      set_thresholds(1000, 2000, 3000, 4000, 5000, 6000, 7000);
      for (int k = 0; k < 3; k++) held[k] = port_voq(0, 40 + k);
      port_write(0, REG_FLUSH_PERIOD, 32'd4);
      port_each[0] = 1;
      step_event(0, held[0], 2500);
      switch_clock(0, !tm_line[0]);
      step_event(0, held[1], 4100);
      step_event(0, held[0], -1700);
      switch_clock(0, !tm_line[0]);
      step_event(0, held[2], 900);
      step_event(0, held[1], 1000);
      port_write(0, REG_FLUSH_PERIOD, 32'd0);
      port_each[0] = 0;
      drain("switch with the flush timer");
      for (int k = 0; k < 3; k++) probe_check(held[k]);
    endtask

    // Core reset

    task test_core_reset();
      logic [31:0] data;
      int status;
      start("core_reset");
      fc_mode = FC_RANDOM;
      fc_percent = 75;
      for (int p = 4; p < PORTS; p++) switch_clock(p, 1);
      set_thresholds(3000, 6000, 9000, 12000, 15000, 18000, 21000);
      port_write(2, REG_FLUSH_PERIOD, 32'd9);
      port_loose[2] = 1;
      random_traffic(600, -300, 2000);
      wait_core(350);

      // Reset the core alone in mid-traffic, and the TMs with it
      note("core_reset: core_rst_n alone in mid-traffic for 20 ns");
      core_rst_n = 1'b0;
      ->pins_changed;
      core_reset_model();
      #4;
      bus(0, ADDR_ID, 32'h0, data, status);
      check_count++;
      if (status != ERROR) fail($sformatf("read of ID during core reset answered %0d, expected ERROR", status));
      bus(1, ADDR_LEVEL_THRESH_1, 32'h55, data, status);
      check_count++;
      if (status != ERROR) fail($sformatf("write during core reset answered %0d, expected ERROR", status));
      #(RESET_NS);
      align_to_hclk();
      core_rst_n = 1'b1;
      ->pins_changed;
      after_core_release("core_rst_n release");
      wait_init("after core reset");
      wait_credits("after core reset");
      reg_check("LEVEL_THRESH_1 after core reset", ADDR_LEVEL_THRESH_1, 32'h1 << 22);
      for (int p = 0; p < PORTS; p++) begin
        reg_check($sformatf("partition %0d PORT_CTRL after core reset", p), port_addr(p, REG_PORT_CTRL), 0);
        reg_check($sformatf("partition %0d PORT_STATUS after core reset", p), port_addr(p, REG_PORT_STATUS), 0);
      end
      reg_check("partition 2 FLUSH_PERIOD after core reset", port_addr(2, REG_FLUSH_PERIOD), 0);
      check_counters(5, 1);
      settle();

      // Traffic after the reset is exact again
      set_thresholds(3000, 6000, 9000, 12000, 15000, 18000, 21000);
      random_traffic(150, -300, 2000);
      drain("after core reset");
      probe_some(3);

      // Sweep the reset edge over a partition register access
      for (int step = 0; step < 10; step++) begin
        side_done = 0;
        fork
          begin
            logic [31:0] value;
            int answer;
            bus_full_sized(0, port_addr(step % PORTS, REG_FLUSH_PERIOD), 32'h0, 3'b010, value, answer);
            if (answer == OKAY && value != 0) fail($sformatf("FLUSH_PERIOD read cut by core reset returns 0x%0x", value));
            if (answer == 2) fail("FLUSH_PERIOD read cut by core reset got no response");
            side_done = 1;
          end
        join_none
        random_traffic(40, 1, 500);
        #(2.0 + 1.9 * step);
        note($sformatf("core_reset: sweep step %0d, core_rst_n %0.1f ns into the access", step, 2.0 + 1.9 * step));
        pulse_core_reset();
        while (!side_done) @(hclk_tick);
        wait_init($sformatf("sweep step %0d", step));
        wait_credits($sformatf("sweep step %0d", step));
        settle();
      end
      random_traffic(100, 1, 2000);
      drain("after sweep");
    endtask

    // Port resets

    task test_port_reset();
      logic [31:0] data;
      int status;
      int pool [$];
      longint allowed [int][$];
      start("port_reset");
      fc_mode = FC_ALWAYS;
      set_thresholds(3000, 6000, 9000, 12000, 15000, 18000, 21000);

      // Reset each partition alone after a drain and a flush, which keeps the state exact
      random_traffic(150, -300, 2000);
      drain("before drained port reset");
      for (int p = 0; p < PORTS; p++) begin
        note($sformatf("port_reset: port_rst_n[%0d] alone after a drain", p));
        port_rst_n[p] = 1'b0;
        ->pins_changed;
        port_reset_model(p, 1);
        #4;
        bus(0, port_addr(p, REG_EVENT_COUNT), 32'h0, data, status);
        check_count++;
        if (status != ERROR) fail($sformatf("partition %0d EVENT_COUNT read during port reset answered %0d, expected ERROR", p, status));
        port_read(p, REG_PORT_STATUS, data);
        expect_equal($sformatf("partition %0d PORT_STATUS.PORT_IN_RESET during port reset", p), data[2], 1);
        reg_read(ADDR_STATUS, data);
        expect_equal($sformatf("STATUS.PORT_IN_RESET during port_rst_n[%0d]", p), data[23:16], 8'h01 << p);
        if (p == 3) begin
          bus(0, port_addr(3, 5), 32'h0, data, status);
          expect_equal("unmapped partition index during port reset answers OKAY", status, OKAY);
        end
        #(RESET_NS);
        align_to_hclk();
        port_rst_n[p] = 1'b1;
        ->pins_changed;
        after_port_release($sformatf("port_rst_n[%0d] release", p), p);
        wait_credits($sformatf("after port_rst_n[%0d]", p));
      end

      // Reset each partition alone while it returns a credit. The beats carry
      // zero deltas, so the banks stay exact whatever the reset discards.
      for (int p = 0; p < PORTS; p++) begin
        longint first_beat;
        int polls;
        note($sformatf("port_reset: port_rst_n[%0d] alone with a credit pulse high", p));
        make_pool(p, 16, pool);
        queue_random(p, 40, pool, 0, 0, 0);
        first_beat = tm_beats[p];
        polls = 0;
        do begin
          @(core_tick);
          #0.2;
          polls++;
        end while ((tm_beats[p] < first_beat + 12 || !tm_credit_now[p]) && polls < 200);
        check_count++;
        if (!tm_credit_now[p]) fail($sformatf("tm%0d_credit never high while its beats flow", p));
        port_rst_n[p] = 1'b0;
        ->pins_changed;
        port_reset_model(p, 1);

        // Check the credit at once, before any port_clk edge
        #0.05;
        check_count++;
        if (tm_credit_now[p]) fail($sformatf("tm%0d_credit still high 50 ps after port_rst_n[%0d] fell", p, p));
        #(RESET_NS);
        port_rst_n[p] = 1'b1;
        ->pins_changed;
        wait_credits($sformatf("after port_rst_n[%0d] with credits in flight", p));
      end
      check_counters(3, 1);
      random_traffic(150, -300, 2000);
      drain("after drained port reset");
      probe_some(3);

      // Reset one partition in mid-traffic. The others stay exact, and its entries
      // lose at most what it held. Every entry of its pool is probed, so that the
      // traffic after the reset is checked exactly on all of them.
      note("port_reset: port_rst_n[5] alone in mid-traffic");
      make_pool(5, 60, pool);
      foreach (pool[k]) event_log[pool[k]].delete();
      log_port = 5;
      for (int p = 0; p < PORTS; p++) begin
        if (p == 5) queue_random(p, 400, pool, 1, 3000, 0);
        else begin
          int own [$];
          make_pool(p, 90, own);
          queue_random(p, 400, own, -300, 2000);
        end
      end
      wait_core(200 + $urandom_range(100));
      port_rst_n[5] = 1'b0;
      ->pins_changed;
      log_port = -1;
      port_reset_model(5, 0);
      foreach (pool[k]) begin
        longint sum;
        sum = base[pool[k]];
        allowed[pool[k]].push_back(sum);
        foreach (event_log[pool[k]][n]) begin
          sum += event_log[pool[k]][n];
          allowed[pool[k]].push_back(sum);
        end
      end
      #(RESET_NS);
      port_rst_n[5] = 1'b1;
      ->pins_changed;
      drain("after mid-traffic port reset");
      foreach (pool[k]) begin
        longint value;
        int value_level;
        bit found;
        probe(pool[k], value, value_level);
        found = 0;
        foreach (allowed[pool[k]][n]) if (allowed[pool[k]][n] == value) found = 1;
        check_count++;
        if (!found) fail($sformatf("VOQ 0x%03x reads %0d after the port reset, not a prefix of partition 5's events", pool[k], value));
        else note($sformatf("VOQ 0x%03x kept %0d of %0d, the rest was held in partition 5", pool[k], value,
                            allowed[pool[k]][allowed[pool[k]].size() - 1]));
        resync(pool[k], value, level_of(value));
        expect_equal($sformatf("level of VOQ 0x%03x after the port reset", pool[k]), value_level, level_of(value));
        expect_equal($sformatf("last record level of VOQ 0x%03x", pool[k]), seen_level[pool[k]], level_of(value));
      end
      check_counters(5, 1);
      settle();

      // Port and core resets released one cycle apart, in both orders
      note("port_reset: core and port resets released a cycle apart");
      random_traffic(100, 1, 2000);
      wait_core(100);
      port_rst_n[1] = 1'b0;
      port_rst_n[2] = 1'b0;
      core_rst_n = 1'b0;
      ->pins_changed;
      core_reset_model();
      #(RESET_NS);
      @(core_tick);
      #0.1;
      port_rst_n[2] = 1'b1;
      ->pins_changed;
      @(core_tick);
      #0.1;
      core_rst_n = 1'b1;
      ->pins_changed;
      @(core_tick);
      #0.1;
      port_rst_n[1] = 1'b1;
      ->pins_changed;
      wait_init("resets a cycle apart");
      wait_credits("resets a cycle apart");
      settle();

      // A line-locked partition reset alone, its release swept over tm_clk
      switch_clock(6, 1);
      for (int step = 0; step < 4; step++) begin
        random_traffic(60, 1, 2000);
        drain($sformatf("line-locked before port reset %0d", step));
        port_rst_n[6] = 1'b0;
        ->pins_changed;
        port_reset_model(6, 1);
        #(RESET_NS);
        @(tm_tick);
        #(0.25 * step);
        port_rst_n[6] = 1'b1;
        ->pins_changed;
        wait_credits($sformatf("line-locked port reset %0d", step));
        check_counters(6);
      end

      // Port reset swept over a register access to that partition
      for (int step = 0; step < 10; step++) begin
        side_done = 0;
        fork
          begin
            logic [31:0] value;
            int answer;
            bus_full_sized(0, port_addr(0, REG_EVENT_COUNT), 32'h0, 3'b010, value, answer);
            if (answer == 2) fail("EVENT_COUNT read cut by port reset got no response");
            side_done = 1;
          end
        join_none
        #(2.0 + 1.9 * step);
        port_rst_n[0] = 1'b0;
        ->pins_changed;
        port_reset_model(0, 1);
        #(RESET_NS);
        port_rst_n[0] = 1'b1;
        ->pins_changed;
        while (!side_done) @(hclk_tick);
        reg_check($sformatf("EVENT_COUNT after sweep step %0d", step), port_addr(0, REG_EVENT_COUNT), 0);
      end
      wait_credits("after port reset sweep");
      random_traffic(100, -300, 2000);
      drain("after port resets");
      probe_some(3);
      held_update_reset();
    endtask

    // Partition 6 runs line-locked with fc_ready low, after partition 2 has
    // filled the record path of one bank. Single updates to that bank are
    // flushed one at a time, and partition 6 is reset alone each time FLUSH
    // reads FLUSH_BUSY = 0 and BUFFER_EMPTY = 1, as the interface allows. The
    // top soon takes no more, so an update stays in the partition, and
    // FLUSH must then read FLUSH_BUSY = 1 and BUFFER_EMPTY = 0 until fc_ready
    // rises. No update may be lost.
    task held_update_reset();
      localparam int HELD_PORT = 6;
      localparam int FILL_PORT = 2;
      localparam int FILL_EVENTS = 32;
      localparam int STEP_LIMIT = 24;
      localparam int HOLD_READS = 8;
      int bank;
      int stepped [$];
      int lost;
      int polls;
      int wrong;
      bit held;
      logic [1:0] reads [$];
      logic [31:0] data;

      bank = $urandom_range(BANKS - 1);
      note($sformatf("port_reset: partition %0d line-locked, flushed and reset with fc_ready low and bank %0d backed up",
                     HELD_PORT, bank));
      if (!tm_line[HELD_PORT]) switch_clock(HELD_PORT, 1);
      set_thresholds(1, OCC_MAX, OCC_MAX, OCC_MAX, OCC_MAX, OCC_MAX, OCC_MAX);
      reserved.delete();
      fc_mode = FC_LOW;

      // Fill the bank's record path from another partition
      for (int k = 0; k < FILL_EVENTS; k += 2) begin
        int first;
        int second;
        first = take_fresh(bank);
        second = take_fresh(bank);
        tm_queue[FILL_PORT].push_back(two_events(first, pick_delta(100, 900), second, pick_delta(100, 900)));
      end
      wait_sent(FILL_PORT);
      wait_port_credits(FILL_PORT);
      accept_flush(FILL_PORT);
      port_write(FILL_PORT, REG_FLUSH, 32'h1);
      wait_core(100);

      // Send one update at a time, resetting the partition after each flush that reads empty
      held = 0;
      wrong = 0;
      for (int step = 0; step < STEP_LIMIT && !held; step++) begin
        int voq;
        voq = take_fresh(bank);
        stepped.push_back(voq);
        tm_queue[HELD_PORT].push_back(one_event(voq, pick_delta(100, 900)));
        wait_sent(HELD_PORT);
        wait_port_credits(HELD_PORT);
        accept_flush(HELD_PORT);
        port_write(HELD_PORT, REG_FLUSH, 32'h1);

        // Read FLUSH until it reads empty, or take the update as held
        polls = 0;
        reads.delete();
        do begin
          port_read(HELD_PORT, REG_FLUSH, data);
          reads.push_back(data[1:0]);
          polls++;
        end while (data[1:0] != 2'b10 && polls < HOLD_READS);
        if (data[1:0] == 2'b10) begin
          note($sformatf("port_reset: update %0d left partition %0d, FLUSH empty after %0d reads, port reset", step, HELD_PORT,
                         polls));
          reset_port_alone(HELD_PORT);
        end else begin
          held = 1;
          note($sformatf("port_reset: update %0d held in partition %0d, FLUSH reads 0x%0x after %0d reads", step, HELD_PORT,
                         data[1:0], polls));
        end

        // Check the reads. BUFFER_EMPTY = 0 means that the update is still in the
        // partition, and a held update never left it, so each such read needs FLUSH_BUSY.
        foreach (reads[n]) begin
          check_count++;
          if (reads[n] == 2'b00 || (held && reads[n] != 2'b01)) begin
            wrong++;
            if (wrong <= 3) fail($sformatf("partition %0d FLUSH read %0d of update %0d is 0x%0x while it is held, expected 0x1",
                                           HELD_PORT, n + 1, step, reads[n]));
          end
        end
      end

      // Read FLUSH again while fc_ready stays low and the held record is still due
      for (int n = 0; held && n < HOLD_READS && expected[stepped[stepped.size() - 1]].size() > 0; n++) begin
        port_read(HELD_PORT, REG_FLUSH, data);
        check_count++;
        if (data[1:0] != 2'b01) begin
          wrong++;
          if (wrong <= 3) fail($sformatf("partition %0d FLUSH reads 0x%0x with the update held and fc_ready low, expected 0x1",
                                         HELD_PORT, data[1:0]));
        end
      end
      if (wrong > 0) fail($sformatf("partition %0d: %0d FLUSH reads without FLUSH_BUSY = 1 and BUFFER_EMPTY = 0 while an update was held",
                                    HELD_PORT, wrong));
      else if (held) note($sformatf("port_reset: FLUSH read 0x1 on every read of the held update of partition %0d", HELD_PORT));

      // Release fc_ready, then reset once FLUSH reads empty
      fc_mode = FC_ALWAYS;
      polls = 0;
      do begin
        port_read(HELD_PORT, REG_FLUSH, data);
        polls++;
      end while (data[1:0] != 2'b10 && polls < 40);
      expect_equal($sformatf("partition %0d FLUSH once fc_ready is high", HELD_PORT), data[1:0], 2'b10);
      reset_port_alone(HELD_PORT);

      // Check that every update reached its entry
      polls = 0;
      while (pending_records() > 0 && polls < 200) begin
        wait_core(8);
        polls++;
      end
      lost = 0;
      foreach (stepped[n]) begin
        check_count++;
        if (seen_level[stepped[n]] != level[stepped[n]]) begin
          lost++;
          if (lost <= 3) fail($sformatf("VOQ 0x%03x has no record of update %0d, lost to a port reset after FLUSH read empty",
                                        stepped[n], n));
        end
      end
      if (lost > 0) fail($sformatf("partition %0d: %0d of %0d updates lost to port resets given when FLUSH read BUFFER_EMPTY = 1",
                                   HELD_PORT, lost, stepped.size()));
      else note($sformatf("port_reset: all %0d updates of partition %0d reached bank %0d", stepped.size(), HELD_PORT, bank));
      check_count++;
      if (!held) fail($sformatf("partition %0d: FLUSH read BUFFER_EMPTY = 1 after each of %0d single updates with fc_ready low",
                                HELD_PORT, STEP_LIMIT));
      drain("held update");
      probe_check(stepped[0]);
      probe_check(stepped[stepped.size() - 1]);
    endtask

    // Wait for one TM's credits after a port reset or a batch of beats
    task wait_port_credits(input int port);
      int polls;
      polls = 0;
      while ((!tm_ready[port] || tm_credits[port] != BEAT_CREDITS) && polls < 200) begin
        wait_core(4);
        polls++;
      end
      check_count++;
      if (!tm_ready[port] || tm_credits[port] != BEAT_CREDITS)
        fail($sformatf("tm%0d holds %0d credits, expected %0d", port, tm_credits[port], BEAT_CREDITS));
    endtask

    // Reset one partition alone for the minimum length
    task reset_port_alone(input int port);
      port_rst_n[port] = 1'b0;
      ->pins_changed;
      port_reset_model(port, 1);
      #(RESET_NS);
      port_rst_n[port] = 1'b1;
      ->pins_changed;
      wait_port_credits(port);
    endtask

    // Resets together, at minimum length, from random states

    task test_reset_mix();
      for (int round = 0; round < 4; round++) begin
        int kind;
        start($sformatf("reset_mix round %0d", round));
        fc_mode = FC_BURST;
        fc_percent = 50 + $urandom_range(50);
        for (int p = 0; p < PORTS; p++) if ($urandom_range(1)) switch_clock(p, 1);
        set_thresholds(2000, 4000, 6000, 8000, 10000, 12000, 14000);
        random_traffic(300, -200, 2000);
        wait_core(100 + $urandom_range(300));
        kind = round;
        case (kind)
          0: begin
            note("reset_mix: all resets together at 20 ns");
            core_rst_n = 1'b0;
            port_rst_n = 8'h00;
            hresetn = 1'b0;
            ->pins_changed;
            core_reset_model();
            #(RESET_NS);
            align_to_hclk();
            core_rst_n = 1'b1;
            port_rst_n = 8'hff;
            hresetn = 1'b1;
            ->pins_changed;
            after_hresetn_release("all resets");
          end
          1: begin
            note("reset_mix: resets asserted and released at scattered times");
            hresetn = 1'b0;
            ->pins_changed;
            #($urandom_range(900) / 1000.0);
            port_rst_n = 8'h00;
            ->pins_changed;
            #($urandom_range(900) / 1000.0);
            core_rst_n = 1'b0;
            ->pins_changed;
            core_reset_model();
            #(RESET_NS);
            port_rst_n = 8'hff;
            ->pins_changed;
            #($urandom_range(3000) / 1000.0);
            hresetn = 1'b1;
            ->pins_changed;
            #($urandom_range(3000) / 1000.0);
            core_rst_n = 1'b1;
            ->pins_changed;
          end
          2: begin
            note("reset_mix: core and bus resets at 20 ns, ports running");
            core_rst_n = 1'b0;
            hresetn = 1'b0;
            ->pins_changed;
            core_reset_model();
            #(RESET_NS);
            align_to_hclk();
            hresetn = 1'b1;
            core_rst_n = 1'b1;
            ->pins_changed;
            after_hresetn_release("core and bus resets");
          end
          default: begin
            int which;
            note("reset_mix: two port resets in mid-traffic at 20 ns");
            which = $urandom_range(PORTS - 1);
            port_rst_n[which] = 1'b0;
            port_rst_n[(which + 3) % PORTS] = 1'b0;
            ->pins_changed;
            port_reset_model(which, 0);
            port_reset_model((which + 3) % PORTS, 0);
            #(RESET_NS);
            port_rst_n = 8'hff;
            ->pins_changed;
          end
        endcase
        if (kind < 3) begin
          wait_init("after reset");
          wait_credits("after reset");
          settle();
          set_thresholds(2000, 4000, 6000, 8000, 10000, 12000, 14000);
        end
        random_traffic(120, -200, 2000);
        drain($sformatf("reset_mix round %0d", round));
        probe_some(2);
      end
    endtask

    // Stopped tm_clk and late register-port answers

    task test_stall();
      logic [31:0] data;
      int status;
      start("stall");
      fc_mode = FC_ALWAYS;
      for (int p = 0; p < 4; p++) switch_clock(p, 1);
      random_traffic(100, 1, 2000);
      drain("line-locked before the stop");
      port_write(2, REG_FLUSH_PERIOD, 32'h1234);

      // A late csr_ack after a time-out must not complete the next access
      note("stall: partition read with tm_clk stopped");
      tm_clk_run = 0;
      #10;
      bus(0, port_addr(2, REG_TC_TOTAL_0 + 3), 32'h0, data, status);
      expect_equal("read of a partition with tm_clk stopped", status, ERROR);
      reg_read(ADDR_STATUS, data);
      expect_equal("STATUS.PORT_STALE[2]", data[10], 1);
      bus(0, port_addr(2, REG_PORT_CTRL), 32'h0, data, status);
      expect_equal("stale partition answers ERROR at once", status, ERROR);
      reg_check("partition 5 still answers", port_addr(5, REG_PORT_CTRL), 0);
      bus(1, port_addr(2, REG_FLUSH_PERIOD), 32'h55, data, status);
      expect_equal("write to stale partition", status, ERROR);
      tm_clk_run = 1;
      bus(0, port_addr(2, REG_FLUSH_PERIOD), 32'h0, data, status);
      check_count++;
      if (status == OKAY && data != 32'h1234)
        fail($sformatf("access after the late csr_ack reads 0x%08x, FLUSH_PERIOD is 0x1234", data));
      else note($sformatf("stall: first access after tm_clk resumes answered %s", status == OKAY ? "OKAY with the right data" : "ERROR"));
      begin
        int polls;
        polls = 0;
        do begin
          reg_read(ADDR_STATUS, data);
          polls++;
        end while (data[10] && polls < 40);
        expect_equal("STATUS.PORT_STALE[2] after the late csr_ack", data[10], 0);
      end
      reg_check("FLUSH_PERIOD after the late csr_ack", port_addr(2, REG_FLUSH_PERIOD), 32'h1234);
      port_write(2, REG_FLUSH_PERIOD, 0);
      random_traffic(80, 1, 2000);
      drain("after the late csr_ack");

      // A timed-out write may or may not take effect
      note("stall: write to a stopped partition");
      tm_clk_run = 0;
      #10;
      bus(1, port_addr(1, REG_FLUSH_PERIOD), 32'h77, data, status);
      expect_equal("write to a stopped partition", status, ERROR);
      tm_clk_run = 1;
      wait_not_stale("after resume");
      port_read(1, REG_FLUSH_PERIOD, data);
      check_count++;
      if (data != 0 && data != 32'h77) fail($sformatf("timed-out write left FLUSH_PERIOD at 0x%0x", data));
      port_write(1, REG_FLUSH_PERIOD, 0);

      hresetn_over_stopped_read();

      // Stop tm_clk with line-locked traffic, then recover by core reset alone
      note("stall: tm_clk stopped in line-locked mode, then core reset");
      random_traffic(200, 1, 2000);
      wait_core(150);
      tm_clk_run = 0;
      wait_core(40);
      bus(0, port_addr(0, REG_FLUSH), 32'h0, data, status);
      expect_equal("FLUSH read with tm_clk stopped", status, ERROR);
      bus(0, port_addr(0, REG_PORT_STATUS), 32'h0, data, status);
      expect_equal("stale partition 0 answers ERROR at once", status, ERROR);
      reg_check("fabric-locked partition 6 answers", port_addr(6, REG_PORT_CTRL), 0);
      core_rst_n = 1'b0;
      ->pins_changed;
      core_reset_model();
      #(RESET_NS);
      align_to_hclk();
      core_rst_n = 1'b1;
      ->pins_changed;
      after_core_release("core reset with tm_clk stopped");
      wait_init("core reset with tm_clk stopped");
      wait_credits("core reset with tm_clk stopped");
      reg_check("STATUS after core reset with tm_clk stopped", ADDR_STATUS, 32'h1);
      for (int p = 0; p < 4; p++) reg_check($sformatf("partition %0d PORT_STATUS back on core_clk", p), port_addr(p, REG_PORT_STATUS), 0);
      settle();
      random_traffic(100, 1, 2000);
      drain("fabric-locked with tm_clk stopped");

      // A switch toward the stopped tm_clk must wait for it
      note("stall: partition 0 switched toward the stopped tm_clk");
      switch_clock(0, 1, 0);
      wait_core(200);
      port_read(0, REG_PORT_STATUS, data);
      expect_equal("partition 0 SWITCH_BUSY toward a stopped tm_clk", data[1], 1);
      expect_equal("partition 0 CLK_ACTIVE toward a stopped tm_clk", data[0], 0);
      tm_clk_run = 1;
      finish_switch(0, 1);
      switch_clock(1, 1);
      random_traffic(100, -200, 2000);
      drain("line-locked after recovery");
      probe_some(3);
      late_ack_sweep();
    endtask

    // hresetn drops a read of partition 3 that waits for a stopped tm_clk and
    // times out 64 core cycles after its request. The first access after the
    // release can reach the core side before that time-out, and it must still
    // get its own answer, never the dropped read's. The edge of hresetn is
    // swept over the cycles in which the read reaches the partition.
    task hresetn_over_stopped_read();
      logic [31:0] data;
      int status;
      note("stall: hresetn during a read of partition 3 with tm_clk stopped");
      for (int step = 0; step < 4; step++) begin
        real offset;
        offset = 12.0 + 4.0 * step;
        tm_clk_run = 0;
        #10;
        align_to_hclk();
        side_done = 0;
        fork
          begin
            logic [31:0] value;
            int answer;
            bus_full_sized(0, port_addr(3, REG_EVENT_COUNT), 32'h0, 3'b010, value, answer);
            expect_equal($sformatf("hresetn step %0d: read cut by hresetn answers nothing", step), answer, 2);
            side_done = 1;
          end
        join_none
        #(offset);
        hresetn = 1'b0;
        ->pins_changed;
        #(RESET_NS);
        align_to_hclk();
        hresetn = 1'b1;
        ->pins_changed;
        while (!side_done) @(hclk_tick);
        after_hresetn_release($sformatf("hresetn %0.0f ns into a stopped partition read", offset));
        reg_check($sformatf("hresetn step %0d: ID", step), ADDR_ID, ID_VALUE);
        bus(0, port_addr(3, REG_FLUSH_PERIOD), 32'h0, data, status);
        expect_equal($sformatf("hresetn step %0d: partition 3 with tm_clk stopped", step), status, ERROR);
        tm_clk_run = 1;
        wait_not_stale($sformatf("hresetn step %0d", step));
        reg_check($sformatf("hresetn step %0d: partition 3 FLUSH_PERIOD", step), port_addr(3, REG_FLUSH_PERIOD), 0);
      end
    endtask

    // Late csr_ack after repeated time-outs

    // Time out a read of FLUSH_PERIOD with tm_clk stopped, restart tm_clk at
    // the step's eighth of a core_clk cycle, and read EVENT_COUNT from an hclk
    // edge of fixed phase. The read answers ERROR at once until the late
    // csr_ack clears PORT_STALE, and must return EVENT_COUNT after it.
    task late_ack_step(input int port, input int step, output int status);
      logic [31:0] data;
      longint first_cycle;
      realtime restart;

      // Time out a read of FLUSH_PERIOD
      tm_clk_run = 0;
      #1;
      first_cycle = core_cycle;
      bus(0, port_addr(port, REG_FLUSH_PERIOD), 32'h0, data, status);
      expect_equal($sformatf("late csr_ack step %0d: partition %0d read with tm_clk stopped", step, port), status, ERROR);
      check_count++;
      if (core_cycle - first_cycle < CSR_TIMEOUT)
        fail($sformatf("late csr_ack step %0d: partition %0d answered ERROR after %0d core cycles, before its time-out",
                       step, port, core_cycle - first_cycle));

      // Restart tm_clk at the step's phase
      do @(hclk_tick);
      while ($realtime - core_edge_time < LATE_ACK_HCLK_PHASE
             || $realtime - core_edge_time >= LATE_ACK_HCLK_PHASE + LATE_ACK_HCLK_WINDOW);
      restart = core_edge_time + (real'(step) + 0.25) * core_period / LATE_ACK_PHASES;
      fork
        begin
          #(restart - $realtime);
          tm_clk_run = 1;
        end
      join_none

      // Read EVENT_COUNT across the late csr_ack
      first_cycle = core_cycle;
      bus(0, port_addr(port, REG_EVENT_COUNT), 32'h0, data, status);
      wait (tm_clk_run);
      check_count++;
      if (status == OKAY) begin
        expect_equal($sformatf("late csr_ack step %0d: partition %0d EVENT_COUNT", step, port), data, ports[port].event_count);
      end else if (core_cycle - first_cycle >= CSR_TIMEOUT) begin
        fail($sformatf("late csr_ack step %0d: partition %0d read after the restart timed out", step, port));
      end
    endtask

    // Sweep each partition over the cycle before the first read that answers
    // ERROR. Start each partition where the one before found that read, and
    // step back a cycle when the sweep starts too late.
    task late_ack_sweep();
      int step;
      note("stall: reads swept over the late csr_ack in every partition");
      for (int p = 0; p < PORTS; p++) begin
        if (!tm_line[p]) switch_clock(p, 1);
        port_write(p, REG_FLUSH_PERIOD, 32'(16'ha5a0 + p));
      end

      // Keep the restart phase to the end of the run. Verilator dropped this
      // write when the task also cleared the flag at its end.
      tm_clk_restart = 1;
      step = LATE_ACK_FIRST_STEP;
      for (int p = 0; p < PORTS; p++) begin
        int okay_run;
        int steps;
        int status;
        okay_run = 0;
        steps = 0;
        while (steps < 8 * LATE_ACK_PHASES) begin
          late_ack_step(p, step, status);
          steps++;
          if (status == OKAY) begin
            okay_run++;
            step++;
          end else if (okay_run >= LATE_ACK_PHASES) begin
            break;
          end else begin
            step -= LATE_ACK_PHASES;
            okay_run = 0;
          end
        end
        check_count++;
        if (okay_run < LATE_ACK_PHASES || status != ERROR) begin
          fail($sformatf("late csr_ack: partition %0d gives no %0d served reads in a row before an ERROR in %0d steps",
                         p, LATE_ACK_PHASES, steps));
        end else begin
          note($sformatf("late csr_ack: partition %0d served from step %0d up to step %0d, %0d steps",
                         p, step - LATE_ACK_PHASES, step - 1, steps));
        end
        step -= LATE_ACK_PHASES;
      end
      wait_not_stale("after the late csr_ack sweep");
      for (int p = 0; p < PORTS; p++) port_write(p, REG_FLUSH_PERIOD, 0);
    endtask

    // Ignored writes while a switch or a probe is pending

    task test_busy_writes();
      logic [31:0] data;
      bit target;
      int first_voq;
      int second_voq;
      set_thresholds(64, 128, 192, 256, 320, 384, 448);

      // Hold the switch of partition 1 behind a stalled fabric
      target = !tm_line[1];
      note($sformatf("busy_writes: CLK_SEL %0d written back while partition 1 switches to CLK_SEL %0d", !target, target));
      fc_mode = FC_LOW;
      random_traffic(150, 1, 400, 120);
      wait_core(800);
      for (int p = 0; p < PORTS; p++) tm_stop_at[p] = core_cycle;
      wait_core(20);
      switch_clock(1, target, 0);
      wait_core(100);
      port_read(1, REG_PORT_STATUS, data);
      expect_equal("partition 1 SWITCH_BUSY before the second write", data[1], 1);
      port_write(1, REG_PORT_CTRL, 32'(!target));
      reg_check("partition 1 PORT_CTRL after a write while SWITCH_BUSY", port_addr(1, REG_PORT_CTRL), 32'(target));
      fc_mode = FC_ALWAYS;
      finish_switch(1, target);

      // Let the TM follow the clock that the partition really runs on. Where
      // the switch was dropped, the TM has already moved to tm_clk and can
      // miss the owed credits that come back on core_clk.
      port_read(1, REG_PORT_STATUS, data);
      tm_line[1] = data[0];
      for (int p = 0; p < PORTS; p++) tm_stop_at[p] = -1;
      drain("after the write while SWITCH_BUSY");

      // Hold a probe behind a bank initialization that fc_ready stalls
      note("busy_writes: ENTRY_SELECT written twice while the first probe waits");
      first_voq = port_voq(2, 10);
      second_voq = port_voq(5, 20);
      fc_mode = FC_LOW;
      pulse_core_reset();
      repeat (4) @(hclk_tick);
      reg_write(ADDR_ENTRY_SELECT, 32'(first_voq));
      wait_core(40);
      reg_read(ADDR_ENTRY_DATA, data);
      expect_equal("ENTRY_DATA.DONE while the probe waits", data[31], 0);
      reg_write(ADDR_ENTRY_SELECT, 32'(second_voq));
      reg_check("ENTRY_SELECT after a write while the probe waits", ADDR_ENTRY_SELECT, 32'(first_voq));
      fc_mode = FC_ALWAYS;
      wait_init("busy_writes");
      wait_probe("probe held by the initialization", data);
      reg_check("ENTRY_SELECT once the probe is done", ADDR_ENTRY_SELECT, 32'(first_voq));
      wait_credits("busy_writes");
    endtask

    // Random mix

    task test_random();
      start("random");
      for (int round = 0; round < 3; round++) begin
        int pool [$];
        longint t;
        fc_mode = $urandom_range(3);
        if (fc_mode == FC_LOW) fc_mode = FC_RANDOM;
        fc_percent = 30 + $urandom_range(70);
        t = 500 + $urandom_range(5000);
        set_thresholds(t, 2 * t, 3 * t, 4 * t, 5 * t, 6 * t, 7 * t);
        for (int p = 0; p < PORTS; p++) begin
          if ($urandom_range(3) == 0) switch_clock(p, !tm_line[p]);
          tm_rate[p] = 40 + $urandom_range(60);
        end
        if (round == 1) begin
          int period;
          period = 1 + $urandom_range(20);
          note($sformatf("random: partition 7 FLUSH_PERIOD %0d", period));
          port_write(7, REG_FLUSH_PERIOD, 32'(period));
          port_loose[7] = 1;
        end
        for (int p = 0; p < PORTS; p++) begin
          make_pool(p, 40 + $urandom_range(120), pool);
          queue_random(p, 150 + $urandom_range(100), pool, -1000, 3000, 10);
        end
        drain($sformatf("random round %0d", round));
        probe_some(3);
      end

      // Check every total of every partition, after all classes in both events of a beat
      for (int p = 0; p < PORTS; p++) check_counters(p, 1);
    endtask

    // Run one test by name
    task run();
      init_state();
      note($sformatf("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period));
      case (test_name)
        "workload": test_workload();
        "line_locked": test_line_locked();
        "incast": test_incast();
        "limits": test_limits();
        "ahb": test_ahb();
        "hazards": test_hazards();
        "switch": test_switch();
        "core_reset": test_core_reset();
        "port_reset": test_port_reset();
        "reset_mix": test_reset_mix();
        "stall": test_stall();
        "random": test_random();
        "busy_writes": begin
          start("busy_writes");
          test_busy_writes();
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      if (core_rst_n) wait_quiet("end of run");
      note($sformatf("%0d checks, %0d records, %0d flits, %0d core cycles", check_count, fc_records, fc_flits, core_cycle));
    endtask

  endclass

endpackage
