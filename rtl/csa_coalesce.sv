// Coalescing buffer

module csa_coalesce
  import csa_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Input queue head
  input  logic                                 head_valid,
  input  logic [1:0]                           head_event_valid,
  input  logic [VOQ_WIDTH-1:0]                 head_voq0,
  input  logic [VOQ_WIDTH-1:0]                 head_voq1,
  input  logic [EVENT_DELTA_WIDTH:0]           head_delta0,
  input  logic [EVENT_DELTA_WIDTH:0]           head_delta1,
  output logic                                 pop,

  // Flush control
  input  logic                                 flush_start,
  input  logic [15:0]                          flush_period,
  input  logic                                 timer_hold,
  output logic                                 flush_busy,
  output logic                                 buffer_empty,
  output logic                                 busy,

  // Eviction slots toward the eviction queue
  input  logic [$clog2(EVICT_QUEUE_DEPTH):0]   queue_count,
  input  logic                                 queue_pop,
  output logic [1:0]                           slot_valid,
  output logic [1:0][VOQ_WIDTH-1:0]            slot_voq,
  output logic [1:0][UPDATE_DELTA_WIDTH-1:0]   slot_delta
);

  localparam int DEPTH = COALESCE_DEPTH;
  localparam int EVENT_WIDTH = EVENT_DELTA_WIDTH + 1;
  localparam int SUM_WIDTH = UPDATE_DELTA_WIDTH;
  localparam int FLUSH_WIDTH = $clog2(DEPTH + 1);
  localparam int SLOT_COUNT_WIDTH = $clog2(EVICT_QUEUE_DEPTH) + 2;

  // Buffer state
  logic [DEPTH-1:0][VOQ_WIDTH-1:0]   tag_q;
  logic [DEPTH-1:0]                  entry_valid_q;
  logic [DEPTH-1:0][SUM_WIDTH-1:0]   sum_q;
  logic [DEPTH-1:0]                  ring_q;

  // Sweep state
  logic [FLUSH_WIDTH-1:0]            flush_count_q;
  logic [15:0]                       timer_count_q;
  logic                              timer_pending_q;
  logic                              timer_expired;

  // Match stage
  logic [1:0]                        match_event_valid_q;
  logic [1:0][VOQ_WIDTH-1:0]         match_voq_q;
  logic [1:0][EVENT_WIDTH-1:0]       match_delta_q;
  logic [1:0][DEPTH-1:0]             hit_vector;
  logic [1:0]                        hit;
  logic [1:0]                        miss;
  logic [1:0]                        hit_ring;
  logic [DEPTH-1:0]                  ring_next;
  logic [DEPTH-1:0]                  ring_after_next;
  logic [DEPTH-1:0]                  alloc_entry1;
  logic                              sweep_request;
  logic                              sweep_take;
  logic [VOQ_WIDTH-1:0]              ring_tag;
  logic                              ring_valid;
  logic [VOQ_WIDTH-1:0]              next_tag;
  logic                              next_valid;
  logic [1:0]                        fold;
  logic [1:0]                        evict;
  logic [1:0][VOQ_WIDTH-1:0]         victim_voq;
  logic [1:0][DEPTH-1:0]             match_entry;
  logic [1:0]                        step_count;

  // Read stage
  logic [1:0]                        read_hit_q;
  logic [1:0]                        read_alloc_q;
  logic [1:0]                        read_fold_q;
  logic [1:0]                        read_evict_q;
  logic [1:0][VOQ_WIDTH-1:0]         read_voq_q;
  logic [1:0][VOQ_WIDTH-1:0]         read_victim_voq_q;
  logic [1:0][EVENT_WIDTH-1:0]       read_delta_q;
  logic [1:0][DEPTH-1:0]             read_entry_q;
  logic [1:0][SUM_WIDTH-1:0]         read_sum;
  logic [1:0][SUM_WIDTH-1:0]         read_old;
  logic [1:0][EVENT_WIDTH-1:0]       read_addend;
  logic [1:0][1:0]                   forward_add;
  logic [1:0][1:0]                   forward_write;

  // Accumulate stage
  logic [1:0]                        add_hit_q;
  logic [1:0]                        add_write_q;
  logic [1:0]                        add_fold_q;
  logic [1:0]                        add_evict_q;
  logic [1:0][VOQ_WIDTH-1:0]         add_slot_voq_q;
  logic [1:0][EVENT_WIDTH-1:0]       add_delta_q;
  logic [1:0][EVENT_WIDTH-1:0]       add_addend_q;
  logic [1:0][SUM_WIDTH-1:0]         add_old_q;
  logic [1:0][DEPTH-1:0]             add_entry_q;
  logic [1:0][SUM_WIDTH-1:0]         add_sum;
  logic [1:0][SUM_WIDTH-1:0]         add_event;
  logic [1:0]                        overflow;
  logic [1:0]                        risk;
  logic [1:0]                        potential;
  logic [1:0][SUM_WIDTH-1:0]         write_data;
  logic [1:0]                        fire;
  logic [1:0][SUM_WIDTH-1:0]         fire_delta;

  // Write stage
  logic [1:0]                        write_valid_q;
  logic [1:0][DEPTH-1:0]             write_entry_q;
  logic [1:0][SUM_WIDTH-1:0]         write_data_q;

  // Eviction slots
  logic                              swap_slots;
  logic [1:0]                        slot_valid_q;
  logic [1:0][VOQ_WIDTH-1:0]         slot_voq_q;
  logic [1:0][SUM_WIDTH-1:0]         slot_delta_q;

  logic [SLOT_COUNT_WIDTH-1:0]        occupancy;
  logic                              stall;
  logic                              advance;
  logic                              stage_clk;
  logic [DEPTH-1:0]                  tag_write;
  logic [DEPTH-1:0]                  sum_write;
  logic [DEPTH-1:0]                  tag_clk;
  logic [DEPTH-1:0]                  sum_clk;

  // Stall while the eviction queue may lack room for this beat's updates.
  // Every hit on a sum with |sum| >= 2^27 counts, since it may overflow.
  // The queue's pop in this cycle frees a place before this beat's updates arrive, so it is credited. The
  // egress decides that pop from its own registers, which keeps upd_ready off the stage's clock gate enable.
  assign occupancy = SLOT_COUNT_WIDTH'(queue_count)
                   + SLOT_COUNT_WIDTH'(slot_valid_q[0])
                   + SLOT_COUNT_WIDTH'(slot_valid_q[1])
                   + SLOT_COUNT_WIDTH'(potential[0])
                   + SLOT_COUNT_WIDTH'(potential[1]);
  assign stall = occupancy > SLOT_COUNT_WIDTH'(EVICT_QUEUE_DEPTH) + SLOT_COUNT_WIDTH'(queue_pop);
  assign advance = !stall;
  assign pop = advance && head_valid;

  // Gate the stage data registers with the advance
  csa_icg u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Match stage

  // Load the queue head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_event_valid_q <= 2'b00;
    end else if (advance) begin
      match_event_valid_q <= head_valid ? head_event_valid : 2'b00;
    end
  end

  always_ff @(posedge stage_clk) begin
    match_voq_q[0] <= head_voq0;
    match_voq_q[1] <= head_voq1;
    match_delta_q[0] <= head_delta0;
    match_delta_q[1] <= head_delta1;
  end

  // Compare both events with every tag
  for (genvar k = 0; k < 2; k++) begin : g_compare
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      assign hit_vector[k][i] = entry_valid_q[i] && tag_q[i] == match_voq_q[k];
    end

    assign hit[k] = match_event_valid_q[k] && (hit_vector[k] != '0);
    assign miss[k] = match_event_valid_q[k] && (hit_vector[k] == '0);
    assign hit_ring[k] = (hit_vector[k] & ring_q) != '0;
  end

  // Read the entries at the ring pointer and the one after it
  assign ring_next = {ring_q[DEPTH-2:0], ring_q[DEPTH-1]};
  assign ring_after_next = {ring_q[DEPTH-3:0], ring_q[DEPTH-1:DEPTH-2]};

  for (genvar b = 0; b < VOQ_WIDTH; b++) begin : g_ring_tag
    logic [DEPTH-1:0] ring_column;
    logic [DEPTH-1:0] next_column;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      assign ring_column[i] = ring_q[i] && tag_q[i][b];
      assign next_column[i] = ring_next[i] && tag_q[i][b];
    end

    assign ring_tag[b] = ring_column != '0;
    assign next_tag[b] = next_column != '0;
  end

  assign ring_valid = (ring_q & entry_valid_q) != '0;
  assign next_valid = (ring_next & entry_valid_q) != '0;

  // Allocate at the ring pointer, event 0 first; sweep when no event misses
  assign sweep_request = flush_count_q != '0 || timer_pending_q;
  assign sweep_take = sweep_request && !match_event_valid_q[1] && !miss[0];
  assign alloc_entry1 = miss[0] ? ring_next : ring_q;

  // An event that hits the entry being given up is folded into its update
  assign fold[0] = hit[0] && hit_ring[0] && (miss[1] || sweep_take);
  assign fold[1] = hit[1] && hit_ring[1] && miss[0];

  assign evict[0] = miss[0] && ring_valid;
  assign evict[1] = (miss[1] && (miss[0] ? next_valid : ring_valid)) || (sweep_take && ring_valid);
  assign victim_voq[0] = ring_tag;
  assign victim_voq[1] = (miss[1] && miss[0]) ? next_tag : ring_tag;

  assign match_entry[0] = miss[0] ? ring_q : hit_vector[0];
  assign match_entry[1] = miss[1] ? alloc_entry1 : (sweep_take ? ring_q : hit_vector[1]);

  // Write tag and valid at the end of Match, so the next beat sees the new owner
  for (genvar i = 0; i < DEPTH; i++) begin : g_tag
    assign tag_write[i] = advance && ((miss[0] && ring_q[i]) || (miss[1] && alloc_entry1[i]));

    csa_icg u_gate (
      .clk         (clk),
      .enable      (tag_write[i]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk[i])
    );

    logic [VOQ_WIDTH-1:0] entry_tag_q;

    always_ff @(posedge tag_clk[i]) begin
      entry_tag_q <= (miss[0] && ring_q[i]) ? match_voq_q[0] : match_voq_q[1];
    end

    assign tag_q[i] = entry_tag_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else if (advance) begin
      for (int i = 0; i < DEPTH; i++) begin
        if ((miss[0] && ring_q[i]) || (miss[1] && alloc_entry1[i])) begin
          entry_valid_q[i] <= 1'b1;
        end else if (sweep_take && ring_q[i]) begin
          entry_valid_q[i] <= 1'b0;
        end
      end
    end
  end

  // Move the ring pointer past every allocated or swept entry
  assign step_count = 2'(miss[0]) + 2'(miss[1]) + 2'(sweep_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_q <= DEPTH'(1);
    end else if (advance) begin
      if (step_count == 2'd2) begin
        ring_q <= ring_after_next;
      end else if (step_count == 2'd1) begin
        ring_q <= ring_next;
      end
    end
  end

  // Count the flush down by ring steps, so every entry valid at the command is evicted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count_q <= '0;
    end else if (flush_start) begin
      flush_count_q <= FLUSH_WIDTH'(DEPTH);
    end else if (advance) begin
      if (flush_count_q > FLUSH_WIDTH'(step_count)) begin
        flush_count_q <= flush_count_q - FLUSH_WIDTH'(step_count);
      end else begin
        flush_count_q <= '0;
      end
    end
  end

  // Run the flush timer
  assign timer_expired = timer_count_q >= flush_period - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_count_q <= '0;
    end else if (flush_period == '0) begin
      timer_count_q <= '0;
    end else if (!timer_hold) begin
      timer_count_q <= timer_expired ? 16'd0 : timer_count_q + 16'd1;
    end
  end

  // Keep a timer request until it evicts a valid entry or the buffer is empty;
  // an empty buffer raises none, or a period of 1 would hold FLUSH_BUSY high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_pending_q <= 1'b0;
    end else if (flush_period != '0 && !timer_hold && timer_expired && !buffer_empty) begin
      timer_pending_q <= 1'b1;
    end else if (buffer_empty || (advance && sweep_take && ring_valid)) begin
      timer_pending_q <= 1'b0;
    end
  end

  // Read stage

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hit_q <= 2'b00;
      read_alloc_q <= 2'b00;
      read_fold_q <= 2'b00;
      read_evict_q <= 2'b00;
    end else if (advance) begin
      read_hit_q <= hit & ~fold;
      read_alloc_q <= miss;
      read_fold_q <= fold;
      read_evict_q <= evict;
    end
  end

  always_ff @(posedge stage_clk) begin
    read_voq_q <= match_voq_q;
    read_delta_q <= match_delta_q;
    read_victim_voq_q <= victim_voq;
    read_entry_q <= match_entry;
  end

  // Read both sums. A sum still in Accumulate or in the write stage is taken
  // from there, the newer one first, since the array holds it only a cycle later.
  for (genvar k = 0; k < 2; k++) begin : g_read
    for (genvar b = 0; b < SUM_WIDTH; b++) begin : g_bit
      logic [DEPTH-1:0] column;

      for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        assign column[i] = read_entry_q[k][i] && sum_q[i][b];
      end

      assign read_sum[k][b] = column != '0;
    end

    for (genvar j = 0; j < 2; j++) begin : g_forward
      assign forward_add[k][j] = add_write_q[j] && ((add_entry_q[j] & read_entry_q[k]) != '0);
      assign forward_write[k][j] = write_valid_q[j] && ((write_entry_q[j] & read_entry_q[k]) != '0);
    end

    assign read_old[k] = forward_add[k][0] ? write_data[0]
                       : forward_add[k][1] ? write_data[1]
                       : forward_write[k][0] ? write_data_q[0]
                       : forward_write[k][1] ? write_data_q[1]
                       : read_sum[k];
  end

  // Choose what each port adds: its own event, or the event folded into its victim
  assign read_addend[0] = read_hit_q[0] ? read_delta_q[0]
                        : (read_evict_q[0] && read_fold_q[1]) ? read_delta_q[1]
                        : '0;
  assign read_addend[1] = read_hit_q[1] ? read_delta_q[1]
                        : (read_evict_q[1] && read_fold_q[0]) ? read_delta_q[0]
                        : '0;

  // Accumulate stage

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_hit_q <= 2'b00;
      add_write_q <= 2'b00;
      add_fold_q <= 2'b00;
      add_evict_q <= 2'b00;
    end else if (advance) begin
      add_hit_q <= read_hit_q;
      add_write_q <= read_hit_q | read_alloc_q;
      add_fold_q <= read_fold_q;
      add_evict_q <= read_evict_q;
    end
  end

  always_ff @(posedge stage_clk) begin
    add_old_q <= read_old;
    add_addend_q <= read_addend;
    add_delta_q <= read_delta_q;
    add_entry_q <= read_entry_q;
    add_slot_voq_q[0] <= read_evict_q[0] ? read_victim_voq_q[0] : read_voq_q[0];
    add_slot_voq_q[1] <= read_evict_q[1] ? read_victim_voq_q[1] : read_voq_q[1];
  end

  // Add, and take an add that leaves the 29-bit range as a miss
  for (genvar k = 0; k < 2; k++) begin : g_add
    assign add_event[k] = SUM_WIDTH'(signed'(add_delta_q[k]));
    assign add_sum[k] = add_old_q[k] + SUM_WIDTH'(signed'(add_addend_q[k]));
    assign overflow[k] = add_old_q[k][SUM_WIDTH-1] == add_addend_q[k][EVENT_WIDTH-1]
                      && add_sum[k][SUM_WIDTH-1] != add_old_q[k][SUM_WIDTH-1];
    assign risk[k] = add_old_q[k][SUM_WIDTH-1] != add_old_q[k][SUM_WIDTH-2];
    assign write_data[k] = (add_hit_q[k] && !overflow[k]) ? add_sum[k] : add_event[k];
  end

  // Bound the updates this beat may send
  assign potential[0] = add_evict_q[0] || (add_hit_q[0] && risk[0]) || (add_fold_q[0] && risk[1]);
  assign potential[1] = add_evict_q[1] || (add_hit_q[1] && risk[1]) || (add_fold_q[1] && risk[0]);

  // Write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 2'b00;
    end else if (advance) begin
      write_valid_q <= add_write_q;
    end
  end

  always_ff @(posedge stage_clk) begin
    write_entry_q <= add_entry_q;
    write_data_q <= write_data;
  end

  // Write the sums
  for (genvar i = 0; i < DEPTH; i++) begin : g_sum
    assign sum_write[i] = advance && ((write_valid_q[0] && write_entry_q[0][i]) || (write_valid_q[1] && write_entry_q[1][i]));

    csa_icg u_gate (
      .clk         (clk),
      .enable      (sum_write[i]),
      .test_enable (scan_en),
      .gated_clk   (sum_clk[i])
    );

    logic [SUM_WIDTH-1:0] entry_sum_q;

    always_ff @(posedge sum_clk[i]) begin
      entry_sum_q <= (write_valid_q[0] && write_entry_q[0][i]) ? write_data_q[0] : write_data_q[1];
    end

    assign sum_q[i] = entry_sum_q;
  end

  // Form the updates: victim, overflowed sum, or a folded event that did not fit
  for (genvar k = 0; k < 2; k++) begin : g_fire
    assign fire[k] = add_evict_q[k]
                  || (add_hit_q[k] && overflow[k])
                  || (add_fold_q[k] && overflow[1-k]);
    assign fire_delta[k] = (add_evict_q[k] && !overflow[k]) ? add_sum[k]
                         : add_fold_q[k] ? add_event[k]
                         : add_old_q[k];
  end

  // Eviction slots

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= 2'b00;
    end else begin
      slot_valid_q <= advance ? fire : 2'b00;
    end
  end

  // Send the victim ahead of an event folded into it that did not fit
  // The eviction queue takes slot 0 first, so with event 0 folded into the victim of event 1 the slots swap.
  assign swap_slots = add_fold_q[0] && overflow[1];

  always_ff @(posedge clk) begin
    slot_voq_q[0] <= swap_slots ? add_slot_voq_q[1] : add_slot_voq_q[0];
    slot_voq_q[1] <= swap_slots ? add_slot_voq_q[0] : add_slot_voq_q[1];
    slot_delta_q[0] <= swap_slots ? fire_delta[1] : fire_delta[0];
    slot_delta_q[1] <= swap_slots ? fire_delta[0] : fire_delta[1];
  end

  assign slot_valid = slot_valid_q;
  assign slot_voq = slot_voq_q;
  assign slot_delta = slot_delta_q;

  // Status
  assign buffer_empty = entry_valid_q == '0;
  assign flush_busy = flush_count_q != '0;
  assign busy = match_event_valid_q != 2'b00
             || sweep_request
             || read_hit_q != 2'b00
             || read_alloc_q != 2'b00
             || read_fold_q != 2'b00
             || read_evict_q != 2'b00
             || add_write_q != 2'b00
             || add_fold_q != 2'b00
             || add_evict_q != 2'b00
             || write_valid_q != 2'b00
             || slot_valid_q != 2'b00;

endmodule
