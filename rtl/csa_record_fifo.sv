// Bank record FIFO

module csa_record_fifo #(
  parameter int WIDTH = 11,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = POINTER_WIDTH + 1;

  logic [WIDTH-1:0]         storage [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [DEPTH-1:0]         entry_clock;

  assign head_valid = count != '0;
  assign head_data = storage[read_pointer];

  // Clock each entry only when it is written, since it holds for many cycles
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic [WIDTH-1:0] entry_q;

    csa_icg u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      entry_q <= push_data;
    end

    assign storage[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Check only once a reset has been seen, because registers start random in gate-level runs
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Overflow and underflow never happen by construction
  always @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (!(push && !pop && count == COUNT_WIDTH'(DEPTH)));
      assert (!(pop && !head_valid));
    end
  end

endmodule
