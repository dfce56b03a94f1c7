// Partition update capture

module csa_capture
  import csa_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          enable,
  input  logic                          upd_valid,
  input  logic [VOQ_WIDTH-1:0]          upd_voq,
  input  logic [UPDATE_DELTA_WIDTH-1:0] upd_delta,
  output logic                          upd_ready,
  output logic                          out_valid,
  output logic [VOQ_WIDTH-1:0]          out_voq,
  output logic [UPDATE_DELTA_WIDTH-1:0] out_delta,
  input  logic                          out_ready
);

  localparam int WIDTH = VOQ_WIDTH + UPDATE_DELTA_WIDTH;

  logic             capture_valid;
  logic [WIDTH-1:0] capture_data;
  logic [WIDTH-1:0] skid_entry [2];
  logic             skid_write_pointer;
  logic             skid_read_pointer;
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic             skid_empty;
  logic             skid_push;
  logic             skid_pop;
  logic             capture_valid_next;
  logic [1:0]       pending_next;

  // Capture register, loaded every cycle
  assign capture_valid_next = upd_valid & upd_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= capture_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= {upd_voq, upd_delta};
  end

  // Pass the capture register straight on while the skid buffer is empty
  assign skid_empty = skid_count == 2'd0;
  assign out_valid = !skid_empty | capture_valid;
  assign {out_voq, out_delta} = skid_empty ? capture_data : skid_entry[skid_read_pointer];

  assign skid_pop = !skid_empty & out_ready;
  assign skid_push = capture_valid & (!skid_empty | !out_ready);

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push && !skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end
    if (skid_pop && !skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  // Ready covers the update in the capture register and one more in flight
  assign pending_next = skid_count_next + {1'b0, capture_valid_next};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_count <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      upd_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      upd_ready <= enable & (pending_next < 2'd2);
      if (skid_push) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= !skid_read_pointer;
      end
    end
  end

  // Clock each skid entry only when it is written
  for (genvar i = 0; i < 2; i++) begin : gen_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_q;

    csa_icg u_gate (
      .clk         (clk),
      .enable      (skid_push && skid_write_pointer == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= capture_data;
    end

    assign skid_entry[i] = entry_q;
  end

endmodule
