// Eviction queue

module csa_evict_queue
  import csa_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Two updates per cycle, slot 0 first
  input  logic [1:0]                           push,
  input  logic [1:0][VOQ_WIDTH-1:0]            push_voq,
  input  logic [1:0][UPDATE_DELTA_WIDTH-1:0]   push_delta,

  // Head
  output logic                                 head_valid,
  output logic [VOQ_WIDTH-1:0]                 head_voq,
  output logic [UPDATE_DELTA_WIDTH-1:0]        head_delta,
  input  logic                                 pop,

  output logic [$clog2(EVICT_QUEUE_DEPTH):0]   count
);

  localparam int DEPTH = EVICT_QUEUE_DEPTH;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int WIDTH = VOQ_WIDTH + UPDATE_DELTA_WIDTH;

  logic [DEPTH-1:0][WIDTH-1:0]  entry_q;
  logic [POINTER_WIDTH-1:0]     write_pointer_q;
  logic [POINTER_WIDTH-1:0]     read_pointer_q;
  logic [POINTER_WIDTH:0]       count_q;
  logic [POINTER_WIDTH-1:0]     second_pointer;
  logic [WIDTH-1:0]             head;
  logic [DEPTH-1:0]             entry_write;
  logic [DEPTH-1:0]             entry_clk;

  // Place slot 1 behind slot 0 when both push
  assign second_pointer = push[0] ? write_pointer_q + 1'b1 : write_pointer_q;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_write[i] = (push[0] && write_pointer_q == POINTER_WIDTH'(i))
                         || (push[1] && second_pointer == POINTER_WIDTH'(i));

    csa_icg u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] data_q;

    always_ff @(posedge entry_clk[i]) begin
      if (push[0] && write_pointer_q == POINTER_WIDTH'(i)) begin
        data_q <= {push_voq[0], push_delta[0]};
      end else begin
        data_q <= {push_voq[1], push_delta[1]};
      end
    end

    assign entry_q[i] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + POINTER_WIDTH'(push[0]) + POINTER_WIDTH'(push[1]);
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q <= count_q + (POINTER_WIDTH+1)'(push[0]) + (POINTER_WIDTH+1)'(push[1]) - (POINTER_WIDTH+1)'(pop);
    end
  end

  assign head = entry_q[read_pointer_q];
  assign head_valid = count_q != '0;
  assign head_voq = head[WIDTH-1:UPDATE_DELTA_WIDTH];
  assign head_delta = head[UPDATE_DELTA_WIDTH-1:0];
  assign count = count_q;

  // Check only once a reset has been seen, because registers start random in gate-level runs
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The coalescing buffer reserves room before it pushes
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (count_q + (POINTER_WIDTH+1)'(push[0]) + (POINTER_WIDTH+1)'(push[1])
              <= (POINTER_WIDTH+1)'(DEPTH) + (POINTER_WIDTH+1)'(pop));
    end
  end

endmodule
