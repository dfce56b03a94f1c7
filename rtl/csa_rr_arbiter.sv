// Round-robin bank arbiter

module csa_rr_arbiter #(
  parameter int REQUESTERS = 8,
  parameter int TARGETS = 16
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic [REQUESTERS-1:0]      request,
  input  logic [$clog2(TARGETS)-1:0] target [REQUESTERS],
  input  logic [TARGETS-1:0]         target_enable,
  output logic [REQUESTERS-1:0]      grant,
  output logic [TARGETS-1:0]         target_granted
);

  logic [REQUESTERS-1:0] priority_mask [TARGETS];
  logic [TARGETS-1:0]    target_select [REQUESTERS];
  logic [REQUESTERS-1:0] own_mask;
  logic [REQUESTERS-1:0] own_enable;
  logic [REQUESTERS-1:0] blocked;

  // Look up each requester's own target state. The decode works on head
  // registers beside the pairwise compares, so it adds no level to the grant.
  always_comb begin
    for (int p = 0; p < REQUESTERS; p++) begin
      target_select[p] = TARGETS'(1) << target[p];
      own_mask[p] = 1'b0;
      own_enable[p] = 1'b0;
      for (int b = 0; b < TARGETS; b++) begin
        own_mask[p] = own_mask[p] | (target_select[p][b] & priority_mask[b][p]);
        own_enable[p] = own_enable[p] | (target_select[p][b] & target_enable[b]);
      end
    end
  end

  // Decide each requester against the others on its target. A masked
  // requester (above the target's last winner) beats an unmasked one, and
  // the lower index wins among equals. This is the usual masked-first
  // round-robin, evaluated per requester so that no per-target grant has
  // to be gathered back through a wide OR.
  always_comb begin
    for (int p = 0; p < REQUESTERS; p++) begin
      blocked[p] = 1'b0;
      for (int q = 0; q < REQUESTERS; q++) begin
        if (q < p) begin
          blocked[p] = blocked[p] | (request[q] & (target[q] == target[p]) & (own_mask[q] | !own_mask[p]));
        end else if (q > p) begin
          blocked[p] = blocked[p] | (request[q] & (target[q] == target[p]) & own_mask[q] & !own_mask[p]);
        end
      end
      grant[p] = request[p] & own_enable[p] & !blocked[p];
    end
  end

  // Mask every position up to and including the winner
  logic [REQUESTERS-1:0] target_grant [TARGETS];
  logic [REQUESTERS-1:0] above_grant [TARGETS];

  always_comb begin
    for (int b = 0; b < TARGETS; b++) begin
      for (int p = 0; p < REQUESTERS; p++) begin
        target_grant[b][p] = grant[p] & target_select[p][b];
      end
      target_granted[b] = target_grant[b] != '0;
      above_grant[b][0] = 1'b0;
      for (int p = 1; p < REQUESTERS; p++) begin
        above_grant[b][p] = above_grant[b][p-1] | target_grant[b][p-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int b = 0; b < TARGETS; b++) begin
        priority_mask[b] <= '1;
      end
    end else begin
      for (int b = 0; b < TARGETS; b++) begin
        if (target_granted[b]) begin
          priority_mask[b] <= above_grant[b];
        end
      end
    end
  end

endmodule
