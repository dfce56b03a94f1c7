// Partition egress

module csa_port_egress
  import csa_pkg::*;
(
  // Port side
  input  logic                               port_clk,
  input  logic                               port_rst_n,
  input  logic                               scan_en,
  input  logic                               port_line_mode,
  input  logic                               head_valid,
  input  logic [VOQ_WIDTH-1:0]               head_voq,
  input  logic [UPDATE_DELTA_WIDTH-1:0]      head_delta,
  output logic                               pop,
  output logic                               port_busy,

  // Core side
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               core_line_mode,
  input  logic                               output_enable,
  output logic                               core_empty,

  // Update port
  output logic                               upd_valid,
  output logic [VOQ_WIDTH-1:0]               upd_voq,
  output logic [UPDATE_DELTA_WIDTH-1:0]      upd_delta,
  input  logic                               upd_ready
);

  logic                       bypass_valid_q;
  logic [UPDATE_WIDTH-1:0]    bypass_data_q;
  logic                       bypass_load;
  logic                       bypass_pop;
  logic                       skid_valid_q;
  logic [UPDATE_WIDTH-1:0]    skid_data_q;
  logic                       skid_load;
  logic                       skid_clk;
  logic                       fifo_write;
  logic                       fifo_full;
  logic                       fifo_write_side_empty;
  logic                       fifo_read;
  logic                       fifo_empty;
  logic [UPDATE_WIDTH-1:0]    fifo_data;
  logic                       core_valid_q;
  logic [UPDATE_WIDTH-1:0]    core_data_q;
  logic                       core_load;
  logic [UPDATE_WIDTH-1:0]    selected_data;

  // Bypass register and its skid register, fabric-locked
  // The queue's head moves whenever the skid register is empty, so the pop depends on registers alone and
  // upd_ready, which arrives late, reaches neither the eviction queue nor the stall of the coalescing buffer.
  assign bypass_load = !bypass_valid_q || upd_ready;
  assign bypass_pop = head_valid && !port_line_mode && !skid_valid_q;

  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      bypass_valid_q <= 1'b0;
    end else if (bypass_load) begin
      bypass_valid_q <= skid_valid_q || bypass_pop;
    end
  end

  // Load only on a pop, so that in line-locked mode the deselected input of the upd_* select holds still
  always_ff @(posedge port_clk) begin
    if (bypass_load && (skid_valid_q || bypass_pop)) begin
      bypass_data_q <= skid_valid_q ? skid_data_q : {head_voq, head_delta};
    end
  end

  // Hold the head that leaves the queue while the bypass register waits
  assign skid_load = bypass_pop && !bypass_load;

  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      skid_valid_q <= 1'b0;
    end else if (bypass_load) begin
      skid_valid_q <= 1'b0;
    end else if (bypass_pop) begin
      skid_valid_q <= 1'b1;
    end
  end

  csa_icg u_skid_gate (
    .clk         (port_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= {head_voq, head_delta};
  end

  // Crossing FIFO, line-locked
  assign fifo_write = head_valid && port_line_mode && !fifo_full;
  assign pop = port_line_mode ? fifo_write : bypass_pop;
  assign port_busy = bypass_valid_q || skid_valid_q || !fifo_write_side_empty;

  csa_cdc_fifo u_fifo (
    .write_clk        (port_clk),
    .write_rst_n      (port_rst_n),
    .scan_en          (scan_en),
    .write            (fifo_write),
    .write_data       ({head_voq, head_delta}),
    .full             (fifo_full),
    .write_side_empty (fifo_write_side_empty),
    .read_clk         (core_clk),
    .read_rst_n       (core_rst_n),
    .read             (fifo_read),
    .read_data        (fifo_data),
    .empty            (fifo_empty)
  );

  // Output register on core_clk
  assign core_load = !core_valid_q || (upd_ready && output_enable);
  assign fifo_read = core_load && !fifo_empty;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_valid_q <= 1'b0;
    end else if (core_load) begin
      core_valid_q <= !fifo_empty;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_read) begin
      core_data_q <= fifo_data;
    end
  end

  assign core_empty = fifo_empty && !core_valid_q;

  // Select the source; it changes only while a clock switch holds both empty
  assign upd_valid = output_enable && (core_line_mode ? core_valid_q : bypass_valid_q);
  assign selected_data = core_line_mode ? core_data_q : bypass_data_q;
  assign upd_voq = selected_data[UPDATE_WIDTH-1:UPDATE_DELTA_WIDTH];
  assign upd_delta = selected_data[UPDATE_DELTA_WIDTH-1:0];

  // Check only once a reset has been seen, because registers start random in gate-level runs
  logic port_reset_seen = 1'b0;
  logic port_line_mode_q;
  logic [UPDATE_WIDTH-1:0] bypass_data_last_q;

  always @(posedge port_clk) begin
    if (!port_rst_n) begin
      port_reset_seen <= 1'b1;
    end
  end

  // Check that the bypass and skid registers hold while the line mode is set, so the
  // deselected input of the upd_* select is quasi-static, by case equality since the bypass register has
  // no reset; this stands behind that path's crossing entry and its max-delay bound
  always @(posedge port_clk) begin
    port_line_mode_q <= port_line_mode;
    bypass_data_last_q <= bypass_data_q;
    if (port_rst_n && port_reset_seen && port_line_mode && port_line_mode_q) begin
      assert (!bypass_valid_q && !skid_valid_q && bypass_data_q === bypass_data_last_q);
    end
  end

endmodule
