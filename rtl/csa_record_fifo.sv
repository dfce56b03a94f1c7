// Bank record FIFO

module csa_record_fifo #(
  parameter int WIDTH = 11,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [$clog2(DEPTH):0] count
);

  localparam int COUNT_WIDTH = $clog2(DEPTH) + 1;

  // Entry 0 is the head, so the output comes straight from a register
  logic [WIDTH-1:0]       storage [DEPTH];
  logic [COUNT_WIDTH-1:0] fill_slot;

  assign head_valid = count != '0;
  assign head_data = storage[0];

  // New entries land above the last one that stays
  assign fill_slot = pop ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && fill_slot == COUNT_WIDTH'(i)) begin
        storage[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        storage[i] <= storage[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  // Overflow and underflow never happen by construction
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(push && !pop && count == COUNT_WIDTH'(DEPTH)));
      assert (!(pop && !head_valid));
    end
  end

endmodule
