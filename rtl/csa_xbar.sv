// Update crossbar

module csa_xbar
  import csa_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic init_done,

  // Updates from the capture stages
  input  logic [PORTS-1:0]              in_valid,
  input  logic [VOQ_WIDTH-1:0]          in_voq [PORTS],
  input  logic [UPDATE_DELTA_WIDTH-1:0] in_delta [PORTS],
  output logic [PORTS-1:0]              in_ready,

  // Entry probe
  input  logic                 probe_request,
  input  logic [VOQ_WIDTH-1:0] probe_voq,
  output logic                 probe_grant,

  // Operations to the banks
  output logic [BANKS-1:0]             op_valid,
  output logic [WORD_ADDR_WIDTH-1:0]   op_word [BANKS],
  output logic [BANKS-1:0]             op_half,
  output logic [MERGE_DELTA_WIDTH-1:0] op_delta [BANKS],
  output logic [BANKS-1:0]             op_probe,
  input  logic [1:0]                   credit_return [BANKS],

  output logic [3:0] update_count
);

  localparam int BANK_WIDTH = $clog2(BANKS);
  localparam int CREDIT_WIDTH = $clog2(RECORD_FIFO_DEPTH) + 1;
  localparam int QUEUE_WIDTH = VOQ_WIDTH + UPDATE_DELTA_WIDTH + BANK_WIDTH;
  localparam int SUM_WIDTH = MERGE_DELTA_WIDTH;

  // T2 queue for each partition
  logic [PORTS-1:0]              head_valid;
  logic [VOQ_WIDTH-1:0]          head_voq [PORTS];
  logic [UPDATE_DELTA_WIDTH-1:0] head_delta [PORTS];
  logic [BANK_WIDTH-1:0]         head_bank [PORTS];
  logic [BANK_WIDTH-1:0]         in_bank [PORTS];
  logic [PORTS-1:0]              granted;

  // Decode the bank on the way in, off the arbitration path
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      in_bank[p] = in_voq[p][6:3] ^ {in_voq[p][2:0], 1'b0};
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : gen_queue
    csa_xbar_queue #(
      .WIDTH (QUEUE_WIDTH)
    ) u_queue (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .in_valid  (in_valid[p]),
      .in_data   ({in_voq[p], in_delta[p], in_bank[p]}),
      .in_ready  (in_ready[p]),
      .out_valid (head_valid[p]),
      .out_data  ({head_voq[p], head_delta[p], head_bank[p]}),
      .out_ready (granted[p])
    );
  end

  // T3: compare each pair of heads once
  logic [PORTS-1:0] pair_match [PORTS];
  logic [PORTS-1:0] same_voq [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pair_match[p] = '0;
      for (int q = p + 1; q < PORTS; q++) begin
        pair_match[p][q] = head_valid[q] & (head_voq[p] == head_voq[q]);
      end
    end
  end

  // Mirror the pairs; each bit also carries the other head's valid
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        if (q > p) begin
          same_voq[p][q] = pair_match[p][q];
        end else if (q < p) begin
          same_voq[p][q] = pair_match[q][p] & head_valid[q];
        end else begin
          same_voq[p][q] = 1'b0;
        end
      end
    end
  end

  // T3: one winner per bank while the bank holds a credit
  logic                    init_seen;
  logic [CREDIT_WIDTH-1:0] credit [BANKS];
  logic [BANKS-1:0]        credit_available;
  logic [BANKS-1:0]        bank_enable;
  logic [BANKS-1:0]        bank_granted;
  logic [PORTS-1:0]        winner;

  // Keep a local copy of the initialization flag, which comes from afar
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_seen <= 1'b0;
    end else begin
      init_seen <= init_done;
    end
  end

  // Probe bank, and a probe that has waited too long
  logic [BANK_WIDTH-1:0] probe_bank;
  logic [4:0]            probe_wait;
  logic                  probe_starved;
  logic [BANKS-1:0]      bank_withheld;
  logic                  probe_bank_requested;

  assign probe_bank = probe_voq[6:3] ^ {probe_voq[2:0], 1'b0};
  assign probe_starved = probe_wait[4];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_available[b] = init_seen & (credit[b] != '0);
      bank_withheld[b] = probe_starved & (probe_bank == BANK_WIDTH'(b));
      bank_enable[b] = credit_available[b] & !bank_withheld[b];
    end
  end

  csa_rr_arbiter #(
    .REQUESTERS (PORTS),
    .TARGETS    (BANKS)
  ) u_arbiter (
    .clk            (clk),
    .reset_n        (reset_n),
    .request        (head_valid),
    .target         (head_bank),
    .target_enable  (bank_enable),
    .grant          (winner),
    .target_granted (bank_granted)
  );

  // Take every head on a winner's VOQ; the lowest one leads the group
  logic [PORTS-1:0] lower_same;
  logic [PORTS-1:0] leader;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      lower_same[p] = 1'b0;
      for (int q = 0; q < p; q++) begin
        lower_same[p] = lower_same[p] | same_voq[p][q];
      end
      granted[p] = head_valid[p] & (winner[p] | ((same_voq[p] & winner) != '0));
      leader[p] = granted[p] & !lower_same[p];
    end
  end

  // Probe: lowest priority, only in a cycle without update requests for its
  // bank. After 16 cycles of waiting, the bank's updates are held back for
  // one grant so that a busy bank can't starve the probe.
  logic probe_take;

  always_comb begin
    probe_bank_requested = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      probe_bank_requested = probe_bank_requested | (head_valid[p] & (head_bank[p] == probe_bank));
    end
  end

  assign probe_take = probe_request & !probe_grant & credit_available[probe_bank] & (!probe_bank_requested | probe_starved);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probe_wait <= '0;
    end else if (!probe_request || probe_grant || probe_take) begin
      probe_wait <= '0;
    end else if (!probe_starved) begin
      probe_wait <= probe_wait + 1'b1;
    end
  end

  // Credits: one per free record slot at the bank
  logic [BANKS-1:0]        bank_taken;
  logic [CREDIT_WIDTH-1:0] credit_returned [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_taken[b] = bank_granted[b] | (probe_take & (probe_bank == BANK_WIDTH'(b)));
    end
  end

  // Add the returns first, so the late grant only selects between two counts
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_returned[b] = credit[b] + CREDIT_WIDTH'(credit_return[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= CREDIT_WIDTH'(RECORD_FIFO_DEPTH);
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= bank_taken[b] ? credit_returned[b] - 1'b1 : credit_returned[b];
      end
    end
  end

  // T3 merge, beside the arbitration: each head adds the deltas of the
  // higher heads on its VOQ, which is the whole group's sum at its leader.
  // The rows stay in carry-save form until T4.
  function automatic logic [2*SUM_WIDTH-1:0] compress(input logic [SUM_WIDTH-1:0] a, input logic [SUM_WIDTH-1:0] b, input logic [SUM_WIDTH-1:0] c);
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [SUM_WIDTH-1:0] row_sum [PORTS];
  logic [SUM_WIDTH-1:0] row_carry [PORTS];

  always_comb begin
    logic [SUM_WIDTH-1:0] term;
    for (int p = 0; p < PORTS; p++) begin
      row_sum[p] = SUM_WIDTH'(signed'(head_delta[p]));
      row_carry[p] = '0;
      for (int q = p + 1; q < PORTS; q++) begin
        term = same_voq[p][q] ? SUM_WIDTH'(signed'(head_delta[q])) : '0;
        if (q == p + 1) begin
          row_carry[p] = term;
        end else begin
          {row_carry[p], row_sum[p]} = compress(row_sum[p], row_carry[p], term);
        end
      end
    end
  end

  // T3 register
  logic [PORTS-1:0]           merge_leader;
  logic [PORTS-1:0]           merge_granted;
  logic [SUM_WIDTH-1:0]       merge_sum [PORTS];
  logic [SUM_WIDTH-1:0]       merge_carry [PORTS];
  logic [BANK_WIDTH-1:0]      merge_bank [PORTS];
  logic [WORD_ADDR_WIDTH-1:0] merge_word [PORTS];
  logic [PORTS-1:0]           merge_half;
  logic [BANK_WIDTH-1:0]      merge_probe_bank;
  logic [WORD_ADDR_WIDTH-1:0] merge_probe_word;
  logic                       merge_probe_half;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_leader <= '0;
      merge_granted <= '0;
      probe_grant <= 1'b0;
    end else begin
      merge_leader <= leader;
      merge_granted <= granted;
      probe_grant <= probe_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      merge_sum[p] <= row_sum[p];
      merge_carry[p] <= row_carry[p];
      merge_bank[p] <= head_bank[p];
      merge_word[p] <= {head_voq[p][11:7], head_voq[p][2:1]};
      merge_half[p] <= head_voq[p][0];
    end
    merge_probe_bank <= probe_bank;
    merge_probe_word <= {probe_voq[11:7], probe_voq[2:1]};
    merge_probe_half <= probe_voq[0];
  end

  // Count the grants off the arbitration path
  logic [3:0] granted_count;

  always_comb begin
    granted_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      granted_count = granted_count + 4'(merge_granted[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_count <= '0;
    end else begin
      update_count <= granted_count;
    end
  end

  // T4: add the two rows with a Brent-Kung carry tree, which has half the
  // cells of the flow's Kogge-Stone map and fits easily in this stage
  function automatic logic [SUM_WIDTH-1:0] add_rows(input logic [SUM_WIDTH-1:0] a, input logic [SUM_WIDTH-1:0] b);
    logic [SUM_WIDTH-1:0] carry_generate;
    logic [SUM_WIDTH-1:0] carry_propagate;
    carry_generate = a & b;
    carry_propagate = a ^ b;
    for (int span = 1; span < SUM_WIDTH; span = span * 2) begin
      for (int i = 2 * span - 1; i < SUM_WIDTH; i = i + 2 * span) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i-span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i-span];
      end
    end
    for (int span = SUM_WIDTH / 4; span >= 1; span = span / 2) begin
      for (int i = 3 * span - 1; i < SUM_WIDTH; i = i + 2 * span) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i-span]);
      end
    end
    return a ^ b ^ {carry_generate[SUM_WIDTH-2:0], 1'b0};
  endfunction

  // T4 register at the crossbar, holding each group's finished sum
  logic [PORTS-1:0]           route_leader;
  logic [SUM_WIDTH-1:0]       group_sum [PORTS];
  logic [BANK_WIDTH-1:0]      route_bank [PORTS];
  logic [WORD_ADDR_WIDTH-1:0] route_word [PORTS];
  logic [PORTS-1:0]           route_half;
  logic                       route_probe;
  logic [BANK_WIDTH-1:0]      route_probe_bank;
  logic [WORD_ADDR_WIDTH-1:0] route_probe_word;
  logic                       route_probe_half;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      route_leader <= '0;
      route_probe <= 1'b0;
    end else begin
      route_leader <= merge_leader;
      route_probe <= probe_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      group_sum[p] <= add_rows(merge_sum[p], merge_carry[p]);
      route_bank[p] <= merge_bank[p];
      route_word[p] <= merge_word[p];
      route_half[p] <= merge_half[p];
    end
    route_probe_bank <= merge_probe_bank;
    route_probe_word <= merge_probe_word;
    route_probe_half <= merge_probe_half;
  end

  // Route each leader's operation to its bank; the bank's SRAM takes the
  // read address from here on the edge that loads its issue register
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      op_valid[b] = 1'b0;
      op_word[b] = '0;
      op_half[b] = 1'b0;
      op_delta[b] = '0;
      op_probe[b] = route_probe & (route_probe_bank == BANK_WIDTH'(b));
      for (int p = 0; p < PORTS; p++) begin
        if (route_leader[p] && route_bank[p] == BANK_WIDTH'(b)) begin
          op_valid[b] = 1'b1;
          op_word[b] = op_word[b] | route_word[p];
          op_half[b] = op_half[b] | route_half[p];
          op_delta[b] = op_delta[b] | group_sum[p];
        end
      end
      if (op_probe[b]) begin
        op_valid[b] = 1'b1;
        op_word[b] = route_probe_word;
        op_half[b] = route_probe_half;
      end
    end
  end

endmodule
