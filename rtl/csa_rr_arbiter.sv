// Round-robin arbiter

module csa_rr_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  input  logic             enable,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] above_grant;

  assign masked_request = request & priority_mask;

  // Pick the lowest request above the last winner, else the lowest overall;
  // each bit looks at all lower bits at once to keep the path short
  always_comb begin
    masked_grant[0] = masked_request[0];
    plain_grant[0] = request[0];
    for (int i = 1; i < WIDTH; i++) begin
      masked_grant[i] = masked_request[i] & !(|(masked_request & ((WIDTH'(1) << i) - 1'b1)));
      plain_grant[i] = request[i] & !(|(request & ((WIDTH'(1) << i) - 1'b1)));
    end
  end

  assign grant = !enable ? '0 : (masked_request != '0) ? masked_grant : plain_grant;

  // Mask every position up to and including the winner
  always_comb begin
    above_grant[0] = 1'b0;
    for (int i = 1; i < WIDTH; i++) begin
      above_grant[i] = |(grant & ((WIDTH'(1) << i) - 1'b1));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_mask <= '1;
    end else if (grant != '0) begin
      priority_mask <= above_grant;
    end
  end

endmodule
