// Per-TC totals and event count

module csa_tc_totals
  import csa_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [1:0]                          event_valid,
  input  logic [1:0][2:0]                     event_tc,
  input  logic [1:0][EVENT_DELTA_WIDTH-1:0]   event_delta,
  output logic [7:0][31:0]                    tc_total,
  output logic [31:0]                         event_count
);

  localparam int LANE_WIDTH = EVENT_DELTA_WIDTH + 1;

  logic [LANE_WIDTH-1:0] delta0;
  logic [LANE_WIDTH-1:0] delta1;
  logic              same_class;
  logic [1:0]        lane_valid;
  logic [1:0][2:0]   lane_class;
  logic [1:0][LANE_WIDTH-1:0] lane_increment;
  logic [1:0]        lane_valid_q;
  logic [1:0][2:0]   lane_class_q;
  logic [1:0][LANE_WIDTH-1:0] lane_increment_q;
  logic [1:0][31:0]  lane_total;
  logic [1:0][31:0]  lane_sum;
  logic [7:0]        total_write;
  logic [7:0]        total_clk;
  logic [7:0][31:0]  total_q;
  logic [31:0]       count_q;

  assign delta0 = LANE_WIDTH'(signed'(event_delta[0]));
  assign delta1 = LANE_WIDTH'(signed'(event_delta[1]));
  assign same_class = event_tc[0] == event_tc[1];

  // Lane 0 takes event 0, or both events of one class; lane 1 takes event 1 of another class
  always_comb begin
    lane_valid[0] = event_valid[0] || event_valid[1];
    lane_class[0] = event_valid[0] ? event_tc[0] : event_tc[1];
    lane_increment[0] = delta1;
    if (event_valid[0] && event_valid[1] && same_class) begin
      lane_increment[0] = delta0 + delta1;
    end else if (event_valid[0]) begin
      lane_increment[0] = delta0;
    end
    lane_valid[1] = event_valid[0] && event_valid[1] && !same_class;
    lane_class[1] = event_tc[1];
    lane_increment[1] = delta1;
  end

  // Register the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= 2'b00;
    end else begin
      lane_valid_q <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_class_q <= lane_class;
    lane_increment_q <= lane_increment;
  end

  // Read, add and write back each lane's class
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign lane_total[lane] = total_q[lane_class_q[lane]];
    assign lane_sum[lane] = lane_total[lane] + 32'(signed'(lane_increment_q[lane]));
  end

  for (genvar tc = 0; tc < 8; tc++) begin : g_class
    logic        lane0_write;
    logic [31:0] class_total_q;

    assign lane0_write = lane_valid_q[0] && lane_class_q[0] == 3'(tc);
    assign total_write[tc] = lane0_write || (lane_valid_q[1] && lane_class_q[1] == 3'(tc)) || !rst_n;

    csa_icg u_gate (
      .clk         (clk),
      .enable      (total_write[tc]),
      .test_enable (scan_en),
      .gated_clk   (total_clk[tc])
    );

    always_ff @(posedge total_clk[tc]) begin
      if (!rst_n) begin
        class_total_q <= '0;
      end else begin
        class_total_q <= lane0_write ? lane_sum[0] : lane_sum[1];
      end
    end

    assign total_q[tc] = class_total_q;
  end

  // Count accepted events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 32'(event_valid[0]) + 32'(event_valid[1]);
    end
  end

  assign tc_total = total_q;
  assign event_count = count_q;

endmodule
