// Record bus and flit packer

module csa_flit_packer
  import csa_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // Record FIFO heads
  input  logic [BANKS-1:0]        record_valid,
  input  logic [RECORD_WIDTH-2:0] record_data [BANKS],
  output logic [BANKS-1:0]        record_ready,

  // Flow-control flit
  output logic [FLIT_WIDTH-1:0] fc_data,
  output logic                  fc_valid,
  input  logic                  fc_ready,

  output logic [4:0] records_sent
);

  // T9 record bus register for each bank, refilled whenever the flit stage takes it
  logic [BANKS-1:0]        bus_valid;
  logic [RECORD_WIDTH-2:0] bus_data [BANKS];
  logic                    flit_ready;

  assign record_ready = ~bus_valid | {BANKS{flit_ready}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= (record_valid & record_ready) | (bus_valid & ~record_ready);
    end
  end

  // Clock each slot's data only when it may take a record. An empty slot
  // loads too, so that no slot carries unknown bits after initialization.
  for (genvar s = 0; s < BANKS; s++) begin : gen_slot
    logic                    slot_clock;
    logic [RECORD_WIDTH-2:0] slot_q;

    csa_icg u_gate (
      .clk         (clk),
      .enable      (record_ready[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_q <= record_data[s];
    end

    assign bus_data[s] = slot_q;
  end

  // Slot s carries the record of bank s
  logic [FLIT_WIDTH-1:0] flit;
  logic [4:0]            flit_count;

  always_comb begin
    flit_count = '0;
    for (int s = 0; s < BANKS; s++) begin
      flit[RECORD_WIDTH*s +: RECORD_WIDTH] = {bus_valid[s], bus_data[s]};
      flit_count = flit_count + 5'(bus_valid[s]);
    end
  end

  // T10 flit register at the pins
  logic [4:0] sent_count;

  csa_skid #(
    .WIDTH (FLIT_WIDTH + 5)
  ) u_flit_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (bus_valid != '0),
    .in_data   ({flit_count, flit}),
    .in_ready  (flit_ready),
    .out_valid (fc_valid),
    .out_data  ({sent_count, fc_data}),
    .out_ready (fc_ready)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      records_sent <= '0;
    end else begin
      records_sent <= (fc_valid & fc_ready) ? sent_count : 5'd0;
    end
  end

endmodule
