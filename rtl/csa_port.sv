// Port partition

module csa_port
  import csa_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               tm_clk,
  input  logic                               scan_clk,
  input  logic                               core_rst_n,
  input  logic                               port_rst_n,

  // TM bus
  input  logic [63:0]                        tm_data,
  output logic                               tm_credit,

  // Updates toward the top
  output logic                               upd_valid,
  output logic [VOQ_WIDTH-1:0]               upd_voq,
  output logic [UPDATE_DELTA_WIDTH-1:0]      upd_delta,
  input  logic                               upd_ready,

  // Register port
  input  logic                               csr_req,
  input  logic                               csr_write,
  input  logic [5:0]                         csr_addr,
  input  logic [31:0]                        csr_wdata,
  output logic                               csr_ack,
  output logic                               csr_err,
  output logic [31:0]                        csr_rdata,

  // Scan
  input  logic                               scan_mode,
  input  logic                               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                         scan_out
);

  logic                                 core_side_clk;
  logic                                 switch_clk;
  logic                                 port_clk;
  logic                                 port_reset_in_n;
  logic                                 core_reset_n;
  logic                                 core_port_reset_n;
  logic                                 port_reset_n;
  logic                                 port_alive;
  logic                                 egress_core_reset_n;
  logic                                 port_in_reset;

  logic                                 clk_sel;
  logic                                 select;
  logic                                 core_active;
  logic                                 tm_active;
  logic                                 output_mask;
  logic                                 output_enable;
  logic                                 switch_busy;
  logic                                 port_pending;
  logic                                 port_line_mode;
  logic                                 core_empty;
  logic                                 port_busy;

  logic [1:0]                           beat_event_valid;
  logic [1:0][2:0]                      beat_tc;
  logic [1:0][EVENT_DELTA_WIDTH-1:0]    beat_delta;
  logic                                 rx_busy;
  logic                                 head_valid;
  logic [1:0]                           head_event_valid;
  logic [VOQ_WIDTH-1:0]                 head_voq0;
  logic [VOQ_WIDTH-1:0]                 head_voq1;
  logic [EVENT_DELTA_WIDTH:0]           head_delta0;
  logic [EVENT_DELTA_WIDTH:0]           head_delta1;
  logic                                 head_pop;

  logic                                 flush_start;
  logic [15:0]                          flush_period;
  logic                                 flush_busy;
  logic                                 buffer_empty;
  logic                                 coalesce_busy;
  logic [$clog2(EVICT_QUEUE_DEPTH):0]   queue_count;
  logic [1:0]                           slot_valid;
  logic [1:0][VOQ_WIDTH-1:0]            slot_voq;
  logic [1:0][UPDATE_DELTA_WIDTH-1:0]   slot_delta;

  logic                                 evict_valid;
  logic [VOQ_WIDTH-1:0]                 evict_voq;
  logic [UPDATE_DELTA_WIDTH-1:0]        evict_delta;
  logic                                 evict_pop;
  logic                                 egress_busy;

  logic [7:0][31:0]                     tc_total;
  logic [31:0]                          event_count;

  // Clocks
  csa_clk_test_mux u_core_test_mux (
    .clk_in    (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_side_clk)
  );

  csa_clk_switch u_clk_switch (
    .core_clk    (core_clk),
    .tm_clk      (tm_clk),
    .core_rst_n  (core_rst_n),
    .select      (select),
    .clk_out     (switch_clk),
    .core_active (core_active),
    .tm_active   (tm_active)
  );

  csa_clk_test_mux u_port_test_mux (
    .clk_in    (switch_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (port_clk)
  );

  // Resets; the port side is also reset by core_rst_n
  assign port_reset_in_n = port_rst_n && core_rst_n;

  csa_reset_sync u_core_reset_sync (
    .clk       (core_side_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  csa_reset_sync u_core_port_reset_sync (
    .clk       (core_side_clk),
    .rst_in_n  (port_reset_in_n),
    .rst_out_n (core_port_reset_n)
  );

  csa_reset_sync u_port_reset_sync (
    .clk       (port_clk),
    .rst_in_n  (port_reset_in_n),
    .rst_out_n (port_reset_n)
  );

  // The core side treats the port side as in reset until the port side has left it
  csa_sync u_port_alive_sync (
    .clk (core_side_clk),
    .d   (port_reset_n),
    .q   (port_alive)
  );

  assign port_in_reset = !core_port_reset_n || !port_alive;

  // Hold the FIFO's read side in reset until the write side has left it, so that
  // the pointer synchronizers hold reset values before the read side compares them
  assign egress_core_reset_n = core_port_reset_n && port_alive;
  assign output_enable = !output_mask && !port_in_reset;

  // Receive
  csa_port_rx u_rx (
    .clk              (port_clk),
    .rst_n            (port_reset_n),
    .scan_en          (scan_en),
    .tm_data          (tm_data),
    .tm_credit        (tm_credit),
    .beat_event_valid (beat_event_valid),
    .beat_tc          (beat_tc),
    .beat_delta       (beat_delta),
    .head_valid       (head_valid),
    .head_event_valid (head_event_valid),
    .head_voq0        (head_voq0),
    .head_voq1        (head_voq1),
    .head_delta0      (head_delta0),
    .head_delta1      (head_delta1),
    .pop              (head_pop),
    .credit_hold      (port_pending),
    .busy             (rx_busy)
  );

  csa_tc_totals u_tc_totals (
    .clk         (port_clk),
    .rst_n       (port_reset_n),
    .scan_en     (scan_en),
    .event_valid (beat_event_valid),
    .event_tc    (beat_tc),
    .event_delta (beat_delta),
    .tc_total    (tc_total),
    .event_count (event_count)
  );

  // Match and Accumulate
  csa_coalesce u_coalesce (
    .clk              (port_clk),
    .rst_n            (port_reset_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_event_valid (head_event_valid),
    .head_voq0        (head_voq0),
    .head_voq1        (head_voq1),
    .head_delta0      (head_delta0),
    .head_delta1      (head_delta1),
    .pop              (head_pop),
    .flush_start      (flush_start),
    .flush_period     (flush_period),
    .timer_hold       (port_pending),
    .flush_busy       (flush_busy),
    .buffer_empty     (buffer_empty),
    .busy             (coalesce_busy),
    .queue_count      (queue_count),
    .queue_pop        (evict_pop),
    .slot_valid       (slot_valid),
    .slot_voq         (slot_voq),
    .slot_delta       (slot_delta)
  );

  // Evict
  csa_evict_queue u_evict_queue (
    .clk        (port_clk),
    .rst_n      (port_reset_n),
    .scan_en    (scan_en),
    .push       (slot_valid),
    .push_voq   (slot_voq),
    .push_delta (slot_delta),
    .head_valid (evict_valid),
    .head_voq   (evict_voq),
    .head_delta (evict_delta),
    .pop        (evict_pop),
    .count      (queue_count)
  );

  // Egress
  csa_port_egress u_egress (
    .port_clk       (port_clk),
    .port_rst_n     (port_reset_n),
    .scan_en        (scan_en),
    .port_line_mode (port_line_mode),
    .head_valid     (evict_valid),
    .head_voq       (evict_voq),
    .head_delta     (evict_delta),
    .pop            (evict_pop),
    .port_busy      (egress_busy),
    .core_clk       (core_side_clk),
    .core_rst_n     (egress_core_reset_n),
    .core_line_mode (select),
    .output_enable  (output_enable),
    .core_empty     (core_empty),
    .upd_valid      (upd_valid),
    .upd_voq        (upd_voq),
    .upd_delta      (upd_delta),
    .upd_ready      (upd_ready)
  );

  // Clock switch sequence
  assign port_busy = rx_busy || coalesce_busy || evict_valid || egress_busy;

  csa_switch_ctrl u_switch_ctrl (
    .core_clk       (core_side_clk),
    .core_rst_n     (core_reset_n),
    .clk_sel        (clk_sel),
    .core_empty     (core_empty),
    .core_active    (core_active),
    .tm_active      (tm_active),
    .select         (select),
    .output_mask    (output_mask),
    .switch_busy    (switch_busy),
    .port_clk       (port_clk),
    .port_rst_n     (port_reset_n),
    .port_busy      (port_busy),
    .port_pending   (port_pending),
    .port_line_mode (port_line_mode)
  );

  // Registers
  csa_port_regs u_regs (
    .core_clk      (core_side_clk),
    .core_rst_n    (core_reset_n),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_err       (csr_err),
    .csr_rdata     (csr_rdata),
    .port_in_reset (port_in_reset),
    .clk_active    (tm_active),
    .switch_busy   (switch_busy),
    .core_empty    (core_empty),
    .clk_sel       (clk_sel),
    .port_clk      (port_clk),
    .port_rst_n    (port_reset_n),
    .flush_start   (flush_start),
    .flush_period  (flush_period),
    .flush_busy    (flush_busy || coalesce_busy || evict_valid || egress_busy),
    .buffer_empty  (buffer_empty && !coalesce_busy && !evict_valid && !egress_busy),
    .event_count   (event_count),
    .tc_total      (tc_total)
  );

  // Chains are stitched after placement
  assign scan_out = 2'b00;

endmodule
