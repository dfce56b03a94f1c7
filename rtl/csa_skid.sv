// Two-entry skid buffer

module csa_skid #(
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

  // The entries are written from the input alone, so a late out_ready only
  // moves the read pointer and the fill level
  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             take;
  logic             give;

  assign take = in_valid & in_ready;
  assign give = out_valid & out_ready;
  assign out_valid = count != 2'd0;
  assign out_data = entry[read_pointer];

  // Settle everything but the late out_ready first, then select by it
  logic [1:0] count_taken;

  assign count_taken = count + {1'b0, take};
  assign count_next = give ? count_taken - 2'd1 : count_taken;

  // Ready is registered: it promises room for one more entry
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= give | (count_taken != 2'd2);
      if (take) begin
        write_pointer <= !write_pointer;
      end
      if (give) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Clock each entry only when it is written, since it may hold for many cycles
  for (genvar i = 0; i < 2; i++) begin : gen_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_q;

    csa_icg u_gate (
      .clk         (clk),
      .enable      (take && write_pointer == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= in_data;
    end

    assign entry[i] = entry_q;
  end

endmodule
