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

  // T9 record bus register for each bank
  logic [BANKS-1:0]        bus_valid;
  logic [RECORD_WIDTH-2:0] bus_data [BANKS];
  logic [BANKS-1:0]        taken;

  // A slot learns that the flit took its record from the registered taken
  // flag one cycle later, so fc_ready never reaches the slots or the record
  // FIFOs. The slot then clears or refills, and each bank sends at most one
  // record every two cycles.
  assign record_ready = ~bus_valid | taken;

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

  // Offer each full slot whose record has not been taken yet
  logic [BANKS-1:0] offer;
  logic             offer_any;

  assign offer = bus_valid & ~taken;
  assign offer_any = offer != '0;

  // Slot s carries the record of bank s
  logic [FLIT_WIDTH-1:0] flit;

  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      flit[RECORD_WIDTH*s +: RECORD_WIDTH] = {offer[s], bus_data[s]};
    end
  end

  // T10 flit register at the pins, loaded when empty or taken
  logic flit_load;
  logic flit_clock;

  assign flit_load = !fc_valid | fc_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fc_valid <= 1'b0;
      taken <= '0;
    end else begin
      if (flit_load) begin
        fc_valid <= offer_any;
      end
      taken <= offer & {BANKS{flit_load}};
    end
  end

  // Clock the flit only when a new one enters, which also holds fc_data
  // while the fabric interface stalls
  csa_icg u_flit_gate (
    .clk         (clk),
    .enable      (flit_load & offer_any),
    .test_enable (scan_en),
    .gated_clk   (flit_clock)
  );

  // Store the flit inverted. The kit's flops have only a QN output, so this
  // removes an inverter from each bit on both sides of the register.
  logic [FLIT_WIDTH-1:0] flit_inverted;

  always_ff @(posedge flit_clock) begin
    flit_inverted <= ~flit;
  end

  assign fc_data = ~flit_inverted;

  // Count the records of each flit taken, a cycle late so that fc_ready
  // drives a single register here
  logic [4:0] flit_count;
  logic [4:0] flit_count_q;
  logic       flit_taken;

  always_comb begin
    flit_count = '0;
    for (int s = 0; s < BANKS; s++) begin
      flit_count = flit_count + 5'(fc_data[RECORD_WIDTH*s + RECORD_WIDTH - 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flit_taken <= 1'b0;
    end else begin
      flit_taken <= fc_valid & fc_ready;
    end
    flit_count_q <= flit_count;
  end

  assign records_sent = flit_taken ? flit_count_q : 5'd0;

endmodule
