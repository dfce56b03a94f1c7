// Crossbar input queue

module csa_xbar_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             push;
  logic             pop;
  logic             head_load;
  logic             body_empty;
  logic             body_keep;
  logic             body_take;
  logic [1:0]       body_count;
  logic             body_read;
  logic             body_write;
  logic [2:0]       count_pushed;
  logic [WIDTH-1:0] body [2];
  logic [WIDTH-1:0] head_next;
  logic             head_clock;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign head_load = pop | !out_valid;
  assign body_empty = body_count == 2'd0;
  assign body_take = pop & !body_empty;
  assign body_keep = push & !(body_empty & head_load);
  assign count_pushed = {2'b00, out_valid} + {1'b0, body_count} + {2'b00, push};

  // Keep the head in its own register and two entries behind it. Ready is
  // computed from the fill level and this cycle's push, never from the pop,
  // so the late grant ends on the head valid, the body count and pointers.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      body_count <= 2'd0;
      body_read <= 1'b0;
      body_write <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_ready <= count_pushed < 3'd3;
      if (head_load) begin
        out_valid <= !body_empty | push;
      end
      if (body_keep != body_take) begin
        body_count <= body_keep ? body_count + 2'd1 : body_count - 2'd1;
      end
      if (body_take) begin
        body_read <= !body_read;
      end
      if (body_keep) begin
        body_write <= !body_write;
      end
    end
  end

  // Reload the head from the oldest body entry, else from the input
  assign head_next = body_empty ? in_data : body[body_read];

  csa_icg u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    out_data <= head_next;
  end

  // Write every push into the body slot at the write pointer. The pointer
  // moves only when the entry stays there, so a push that goes straight to
  // the head leaves a stale copy that the next push overwrites.
  for (genvar i = 0; i < 2; i++) begin : gen_body
    logic             body_clock;
    logic [WIDTH-1:0] body_q;

    csa_icg u_gate (
      .clk         (clk),
      .enable      (push & (body_write == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (body_clock)
    );

    always_ff @(posedge body_clock) begin
      body_q <= in_data;
    end

    assign body[i] = body_q;
  end

endmodule
