// TM receiver and input queue

module csa_port_rx
  import csa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // TM bus
  input  logic [63:0]                  tm_data,
  output logic                         tm_credit,

  // Beat register view for the statistics
  output logic [1:0]                   beat_event_valid,
  output logic [1:0][2:0]              beat_tc,
  output logic [1:0][EVENT_DELTA_WIDTH-1:0] beat_delta,

  // Queue head, two events of one VOQ already combined
  output logic                         head_valid,
  output logic [1:0]                   head_event_valid,
  output logic [VOQ_WIDTH-1:0]         head_voq0,
  output logic [VOQ_WIDTH-1:0]         head_voq1,
  output logic [EVENT_DELTA_WIDTH:0]   head_delta0,
  output logic [EVENT_DELTA_WIDTH:0]   head_delta1,
  input  logic                         pop,

  // Credit control
  input  logic                         credit_hold,
  output logic                         busy
);

  localparam int QUEUE_DEPTH = BEAT_CREDITS;
  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int START_WIDTH = $clog2(CREDIT_START_DELAY + 1);
  localparam int OWED_WIDTH = $clog2(BEAT_CREDITS + 1);
  localparam int DELTA_WIDTH = EVENT_DELTA_WIDTH + 1;
  localparam int ENTRY_WIDTH = 2 + 2 * VOQ_WIDTH + 2 * DELTA_WIDTH;

  logic [1:0][30:0]                     beat_event_q;
  logic [1:0]                           beat_valid_q;
  logic                                 beat_valid;
  logic                                 raw_valid0;
  logic                                 raw_valid1;
  logic [VOQ_WIDTH-1:0]                 raw_voq0;
  logic [VOQ_WIDTH-1:0]                 raw_voq1;
  logic [DELTA_WIDTH-1:0]               raw_delta0;
  logic [DELTA_WIDTH-1:0]               raw_delta1;
  logic                                 same_voq;
  logic [1:0]                           combined_valid;
  logic [VOQ_WIDTH-1:0]                 combined_voq0;
  logic [DELTA_WIDTH-1:0]               combined_delta0;
  logic [QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] queue_q;
  logic [QUEUE_DEPTH-1:0]               entry_clk;
  logic [POINTER_WIDTH-1:0]             write_pointer_q;
  logic [POINTER_WIDTH-1:0]             read_pointer_q;
  logic [POINTER_WIDTH:0]               count_q;
  logic [ENTRY_WIDTH-1:0]               head_entry;
  logic [START_WIDTH-1:0]               start_count_q;
  logic                                 started;
  logic [OWED_WIDTH-1:0]                owed_q;
  logic                                 credit_send;
  logic                                 credit_q;

  // Capture the beat; only the valid bits need a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 2'b00;
    end else begin
      beat_valid_q <= {tm_data[63], tm_data[31]};
    end
  end

  always_ff @(posedge clk) begin
    beat_event_q <= {tm_data[62:32], tm_data[30:0]};
  end

  assign beat_valid = beat_valid_q != 2'b00;
  assign beat_event_valid = beat_valid_q;
  assign beat_tc = {beat_event_q[1][21:19], beat_event_q[0][21:19]};
  assign beat_delta = {beat_event_q[1][18:0], beat_event_q[0][18:0]};

  // Combine two events of one VOQ and move a lone event to slot 0
  assign raw_valid0 = beat_valid_q[0];
  assign raw_valid1 = beat_valid_q[1];
  assign raw_voq0 = beat_event_q[0][30:19];
  assign raw_voq1 = beat_event_q[1][30:19];
  assign raw_delta0 = DELTA_WIDTH'(signed'(beat_event_q[0][18:0]));
  assign raw_delta1 = DELTA_WIDTH'(signed'(beat_event_q[1][18:0]));
  assign same_voq = raw_voq0 == raw_voq1;

  always_comb begin
    combined_valid = {1'b0, raw_valid0};
    combined_voq0 = raw_voq0;
    combined_delta0 = raw_delta0;
    if (raw_valid0 && raw_valid1 && same_voq) begin
      combined_delta0 = raw_delta0 + raw_delta1;
    end else if (raw_valid0 && raw_valid1) begin
      combined_valid = 2'b11;
    end else if (raw_valid1) begin
      combined_valid = 2'b01;
      combined_voq0 = raw_voq1;
      combined_delta0 = raw_delta1;
    end
  end

  // Queue storage, one clock gate per entry
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic [ENTRY_WIDTH-1:0] data_q;

    csa_icg u_gate (
      .clk         (clk),
      .enable      (beat_valid && write_pointer_q == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data_q <= {combined_valid, combined_voq0, raw_voq1, combined_delta0, raw_delta1};
    end

    assign queue_q[i] = data_q;
  end

  // Queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (beat_valid) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q <= count_q + (POINTER_WIDTH+1)'(beat_valid) - (POINTER_WIDTH+1)'(pop);
    end
  end

  // Queue head
  assign head_entry = queue_q[read_pointer_q];
  assign head_valid = count_q != '0;
  assign {head_event_valid, head_voq0, head_voq1, head_delta0, head_delta1} = head_entry;

  // Wait after reset so that the TM has left its own reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count_q <= '0;
    end else if (!started) begin
      start_count_q <= start_count_q + 1'b1;
    end
  end

  assign started = start_count_q == START_WIDTH'(CREDIT_START_DELAY);

  // Return owed credits one per cycle
  assign credit_send = started && !credit_hold && (owed_q != '0 || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= OWED_WIDTH'(BEAT_CREDITS);
      credit_q <= 1'b0;
    end else begin
      owed_q <= owed_q + OWED_WIDTH'(pop) - OWED_WIDTH'(credit_send);
      credit_q <= credit_send;
    end
  end

  // Mask the credit at once in reset. A core reset stops port_clk, so the
  // synchronous reset of this register only acts once the clock is back.
  assign tm_credit = credit_q && rst_n;
  assign busy = beat_valid || head_valid || credit_q;

endmodule
