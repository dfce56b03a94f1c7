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

  localparam int DEPTH = 3;

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [1:0]       count;
  logic [1:0]       count_pushed;
  logic             push;
  logic             pop;
  logic [WIDTH-1:0] entry [DEPTH];

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign out_valid = count != 2'd0;
  assign count_pushed = count + {1'b0, push};

  // Ready is computed from the fill level and this cycle's push, never from
  // the pop, so that the late grant ends on the count and pointers here. The
  // third entry covers the cycle in which a freed entry is not yet seen.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      in_ready <= 1'b0;
    end else begin
      count <= pop ? count_pushed - 2'd1 : count_pushed;
      in_ready <= count_pushed != 2'd3;
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // Select the head
  always_comb begin
    out_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      out_data = out_data | (read_select[i] ? entry[i] : '0);
    end
  end

  // Clock each entry only when it is written
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_q;

    csa_icg u_gate (
      .clk         (clk),
      .enable      (push & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= in_data;
    end

    assign entry[i] = entry_q;
  end

endmodule
