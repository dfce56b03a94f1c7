// Clock switch sequencing

module csa_switch_ctrl (
  // Core side
  input  logic  core_clk,
  input  logic  core_rst_n,
  input  logic  clk_sel,
  input  logic  core_empty,
  input  logic  core_active,
  input  logic  tm_active,
  output logic  select,
  output logic  output_mask,
  output logic  switch_busy,

  // Port side
  input  logic  port_clk,
  input  logic  port_rst_n,
  input  logic  port_busy,
  output logic  port_pending,
  output logic  port_line_mode
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SWITCH
  } state_t;

  state_t state_q;
  logic   select_q;
  logic   pending_q;
  logic   drained_core;
  logic   drained_seen_q;
  logic   echo_core;
  logic   new_source_running;
  logic   port_idle;
  logic   port_idle_q;
  logic   drained_q;

  // Core side sequence; pending_q is a flop of its own, because a decode of
  // state_q could glitch on the DRAIN to SWITCH step into the port side's synchronizer
  assign new_source_running = select_q ? (tm_active && !core_active) : (core_active && !tm_active);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_q <= IDLE;
      select_q <= 1'b0;
      pending_q <= 1'b0;
      drained_seen_q <= 1'b0;
    end else begin
      drained_seen_q <= drained_core && core_empty;
      case (state_q)
        IDLE: begin
          // Start only after the last switch's drained flag has cleared
          if (clk_sel != select_q && !drained_core) begin
            state_q <= DRAIN;
            pending_q <= 1'b1;
          end
        end
        DRAIN: begin
          if (drained_seen_q && drained_core && core_empty) begin
            state_q <= SWITCH;
            select_q <= clk_sel;
          end
        end
        default: begin
          if (new_source_running && echo_core == select_q) begin
            state_q <= IDLE;
            pending_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign select = select_q;
  assign output_mask = state_q == SWITCH;
  assign switch_busy = pending_q;

  // Port side drain: quiet for two cycles after the request is seen
  csa_sync u_pending_sync (
    .clk (port_clk),
    .d   (pending_q),
    .q   (port_pending)
  );

  csa_sync u_select_sync (
    .clk (port_clk),
    .d   (select_q),
    .q   (port_line_mode)
  );

  assign port_idle = port_pending && !port_busy;

  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      port_idle_q <= 1'b0;
      drained_q <= 1'b0;
    end else begin
      port_idle_q <= port_idle;
      drained_q <= port_idle && port_idle_q;
    end
  end

  // Return the drain and the port's select to the core side
  csa_sync u_drained_sync (
    .clk (core_clk),
    .d   (drained_q),
    .q   (drained_core)
  );

  csa_sync u_echo_sync (
    .clk (core_clk),
    .d   (port_line_mode),
    .q   (echo_core)
  );

endmodule
