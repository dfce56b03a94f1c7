`timescale 1ns/1ps

// Mahaleb-CSA testbench state

package csa_tb_pkg;

  import csa_pkg::*;
  import csa_ref::*;

  // Pins that the test steps drive or watch
  logic core_rst_n = 1'b0;
  logic [7:0] port_rst_n = 8'h00;
  logic hresetn = 1'b0;
  bit tm_clk_run = 1;
  bit tm_clk_restart = 0;
  logic fc_valid_now = 1'b0;
  logic tm_credit_now [PORTS];
  event pins_changed;
  event core_tick;
  event hclk_tick;
  event tm_tick;

  // AHB requests to the bus process
  event bus_start;
  event bus_finished;
  int bus_op = 0;
  bit bus_write = 0;
  logic [11:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic [2:0] bus_size = 3'b010;
  logic [1:0] bus_trans = 2'b10;
  logic [31:0] bus_rdata = '0;
  int bus_status = 0;

  // Run status
  int trace_voq = -1;
  int trace_port = -1;
  int fail_count = 0;
  int check_count = 0;
  bit quiet = 0;

  function automatic void fail(string text);
    fail_count++;
    $display("BENCH FAIL %s (at %0t)", text, $time);
    if (fail_count >= 20) begin
      $display("BENCH FAIL too many failures, stopping");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s", $time, text);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint wanted);
    check_count++;
    if (seen != wanted) fail($sformatf("%s: read 0x%0h, expected 0x%0h", what, seen, wanted));
  endfunction

  // Traffic manager side
  port_model ports [PORTS];
  logic [63:0] tm_queue [PORTS][$];
  bit tm_line [PORTS];
  int tm_credits [PORTS];
  bit tm_ready [PORTS];
  int tm_rate [PORTS];
  bit tm_switching [PORTS];
  longint tm_events [PORTS];
  longint tm_beats [PORTS];
  longint tm_cycles [PORTS];
  longint tm_credit_pulses [PORTS];
  bit port_loose [PORTS];
  bit port_each [PORTS];
  bit touched [PORTS][VOQS];
  longint tm_not_before [PORTS];
  longint tm_stop_at [PORTS];
  bit tm_generate [PORTS];

  // Events of one partition, kept per VOQ
  int log_port = -1;
  longint event_log [VOQS][$];

  // Sustained workload generator
  int work_tc = 0;
  bit work_paired = 0;
  longint work_misses [PORTS];
  longint work_beats [PORTS];

  // Fabric side
  int fc_mode = 0;
  int fc_percent = 100;
  longint fc_flits = 0;
  longint fc_records = 0;
  longint fc_last_cycle = 0;
  longint core_cycle = 0;
  realtime core_edge_time = 0;

  // Accepted flits by cycle, for the measurement windows
  longint fc_taken_cycle [$];
  int fc_taken_records [$];

  // Partition updates that the model has evicted
  longint model_updates = 0;
  longint record_cycle [VOQS];

  localparam int FC_ALWAYS = 0;
  localparam int FC_RANDOM = 1;
  localparam int FC_LOW = 2;
  localparam int FC_BURST = 3;

  function automatic void init_state();
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p] == null) ports[p] = new();
      ports[p].clear();
      tm_queue[p].delete();
      tm_line[p] = 0;
      tm_credits[p] = 0;
      tm_ready[p] = 0;
      tm_rate[p] = 100;
      tm_switching[p] = 0;
      tm_events[p] = 0;
      tm_beats[p] = 0;
      tm_cycles[p] = 0;
      tm_credit_pulses[p] = 0;
      port_loose[p] = 0;
      port_each[p] = 0;
      tm_not_before[p] = 0;
      tm_stop_at[p] = -1;
      tm_generate[p] = 0;
      work_misses[p] = 0;
      work_beats[p] = 0;
      for (int v = 0; v < VOQS; v++) touched[p][v] = 0;
    end
    reset_thresholds();
    clear_banks();
  endfunction

  // Feed one beat that the traffic manager sent into the model
  function automatic void accept_beat(int port, logic [63:0] data);
    update_t out [$];
    ports[port].beat(data, out);
    if (port_each[port]) begin
      out.delete();
      ports[port].flush(out);
    end
    for (int e = 0; e < 2; e++) begin
      if (data[32*e+31]) begin
        int voq;
        voq = int'(data[32*e+19 +: 12]);
        touched[port][voq] = 1;
        if (port == log_port) event_log[voq].push_back(longint'($signed(data[32*e +: 19])));
        if (port_loose[port]) begin
          apply(port, voq, longint'($signed(data[32*e +: 19])));
          make_loose(voq);
        end
      end
    end
    if (!port_loose[port]) model_updates += out.size();
    if (!port_loose[port]) foreach (out[k]) apply(port, out[k].voq, out[k].delta);
    for (int e = 0; e < 2; e++) begin
      if (data[32*e+31] && int'(data[32*e+19 +: 12]) == trace_voq)
        note($sformatf("trace: tm%0d event %0d delta %0d", port, e, $signed(data[32*e +: 19])));
    end
    if (port == trace_port) foreach (out[k]) note($sformatf("MODEL upd p%0d voq 0x%03x delta %0d", port, out[k].voq, out[k].delta));
    if (port == trace_port) note($sformatf("MODEL beat %016x", data));
    foreach (out[k]) if (out[k].voq == trace_voq) note($sformatf("trace: partition %0d evicts %0d, occupancy %0d level %0d",
                                                                 port, out[k].delta, occupancy[trace_voq], level[trace_voq]));
  endfunction

  // Apply what a flush of the partition evicts
  function automatic void accept_flush(int port);
    update_t out [$];
    ports[port].flush(out);
    if (!port_loose[port]) model_updates += out.size();
    if (!port_loose[port]) foreach (out[k]) apply(port, out[k].voq, out[k].delta);
    if (port == trace_port) note($sformatf("MODEL flush p%0d", port));
  endfunction

  // Drop what a port reset discards, and bound the entries it touched
  function automatic void port_reset_model(int port, bit drained);
    ports[port].clear();
    tm_queue[port].delete();
    if (!drained) begin
      for (int v = 0; v < VOQS; v++) begin
        if (touched[port][v]) begin
          make_loose(v);
          uncertain[v] = 1;
        end
      end
    end
  endfunction

  function automatic void clear_touched();
    for (int p = 0; p < PORTS; p++) for (int v = 0; v < VOQS; v++) touched[p][v] = 0;
  endfunction

  // Take the next miss of the workload, alternating over the partition's pair of banks
  function automatic int workload_miss(int port);
    int phase;
    int index;
    int pair;
    int bank;
    int device;
    phase = int'(work_misses[port] / COALESCE_DEPTH);
    index = int'(work_misses[port] % COALESCE_DEPTH);
    pair = (port + phase) % (BANKS / 2);
    bank = 2 * pair + (index % 2);
    device = ((index / 2) << 4) | ((bank ^ (work_tc << 1)) & 15);
    work_misses[port]++;
    return voq_of(device, work_tc);
  endfunction

  // Take a held entry other than the given slot and VOQ, or -1 when none is left
  function automatic int workload_hit(int port, int skip_slot, int skip_voq);
    int slots [$];
    for (int s = 0; s < COALESCE_DEPTH; s++) begin
      if (ports[port].valid[s] && s != skip_slot && ports[port].tag[s] != skip_voq) slots.push_back(s);
    end
    if (slots.size() == 0) return -1;
    return ports[port].tag[slots[$urandom_range(slots.size() - 1)]];
  endfunction

  // Build a workload beat: one evicting miss and one hit, or in the paired
  // pattern two beats of two misses followed by two beats of two hits
  function automatic logic [63:0] workload_beat(int port);
    int miss;
    int hit;
    int other;
    longint beat_index;
    logic [31:0] miss_event;
    logic [31:0] hit_event;
    beat_index = work_beats[port];
    work_beats[port]++;

    // Paired misses
    if (work_paired) begin
      if (beat_index % 4 >= 2) begin
        hit = workload_hit(port, -1, -1);
        other = workload_hit(port, -1, hit);
        if (hit >= 0 && other >= 0) return {event_word(other, $urandom_range(2047, 1)), event_word(hit, $urandom_range(2047, 1))};
      end
      miss = workload_miss(port);
      other = workload_miss(port);
      return {event_word(other, $urandom_range(2047, 1)), event_word(miss, $urandom_range(2047, 1))};
    end

    // One miss and one hit on any held entry but the one this miss evicts
    miss = workload_miss(port);
    miss_event = event_word(miss, $urandom_range(2047, 1));
    hit = workload_hit(port, ports[port].ring, -1);
    if (hit < 0) return {32'h0, miss_event};
    hit_event = event_word(hit, $urandom_range(2047, 1));
    return $urandom_range(1) ? {hit_event, miss_event} : {miss_event, hit_event};
  endfunction

  // Check one accepted flit against the records the model expects
  function automatic void take_flit(logic [255:0] data);
    bit any;
    int count;
    any = 0;
    count = 0;
    for (int s = 0; s < BANKS; s++) any |= data[16*s+15];
    for (int s = 0; s < BANKS; s++) count += int'(data[16*s+15]);
    if (!any) fail("flit with no valid slot");
    fc_flits++;
    fc_taken_cycle.push_back(core_cycle);
    fc_taken_records.push_back(count);
    for (int s = 0; s < BANKS; s++) begin
      logic [15:0] slot;
      slot = data[16*s +: 16];
      if (slot[15]) begin
        int voq;
        string problem;
        voq = int'(slot[11:0]);
        fc_records++;
        if (bank_of(voq) != s) fail($sformatf("record of VOQ 0x%03x in slot %0d, its bank is %0d", voq, s, bank_of(voq)));
        if (voq == trace_voq) note($sformatf("trace: record level %0d", slot[14:12]));
        problem = record(s, voq, int'(slot[14:12]));
        if (problem != "") fail(problem);
        record_cycle[voq] = core_cycle;
      end
    end
  endfunction

endpackage
