// AHB to core clock bridge

module csa_ahb_bridge (
  // hclk side
  input  logic        hclk,
  input  logic        hclk_reset_n,
  input  logic        core_ready_hclk,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,

  // core_clk side
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        hclk_ready_core,
  input  logic        register_idle,
  output logic        register_request,
  output logic        register_write,
  output logic [11:0] register_addr,
  output logic [31:0] register_wdata,
  input  logic        register_response,
  input  logic        register_error,
  input  logic [31:0] register_rdata
);

  // Four-phase handshake: request level from hclk, acknowledge level from core_clk
  logic        request_level;
  logic        acknowledge_level;
  logic        request_seen;
  logic        acknowledge_seen;
  logic [11:0] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        response_error;
  logic [31:0] response_rdata;

  // hclk side
  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    REQUEST
  } state_t;

  state_t state;

  always_ff @(posedge hclk) begin
    if (!hclk_reset_n) begin
      state <= IDLE;
      request_level <= 1'b0;
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= 1'b0;
      case (state)
        CLEAR: begin
          if (!core_ready_hclk) begin
            state <= IDLE;
            access_done <= 1'b1;
            access_error <= 1'b1;
          end else if (!acknowledge_seen) begin
            state <= REQUEST;
            request_level <= 1'b1;
          end
        end
        REQUEST: begin
          if (!core_ready_hclk) begin
            state <= IDLE;
            request_level <= 1'b0;
            access_done <= 1'b1;
            access_error <= 1'b1;
          end else if (acknowledge_seen) begin
            state <= IDLE;
            request_level <= 1'b0;
            access_done <= 1'b1;
            access_error <= response_error;
            access_rdata <= response_rdata;
          end
        end
        default: begin
          if (access_start) begin
            if (core_ready_hclk) begin
              state <= CLEAR;
            end else begin
              access_done <= 1'b1;
              access_error <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // Hold the access while the request is up
  always_ff @(posedge hclk) begin
    if (state == IDLE && access_start) begin
      held_addr <= access_addr;
      held_write <= access_write;
      held_wdata <= access_wdata;
    end
  end

  csa_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge_level),
    .q   (acknowledge_seen)
  );

  // core_clk side
  logic pending;

  csa_sync u_request_sync (
    .clk (core_clk),
    .d   (request_level),
    .q   (request_seen)
  );

  assign register_write = held_write;
  assign register_addr = held_addr;
  assign register_wdata = held_wdata;

  // Drop an access in flight when the hclk side is reset
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !hclk_ready_core) begin
      pending <= 1'b0;
      acknowledge_level <= 1'b0;
      register_request <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= '0;
    end else begin
      register_request <= 1'b0;
      if (request_seen && !acknowledge_level && !pending && register_idle) begin
        register_request <= 1'b1;
        pending <= 1'b1;
      end
      if (pending && register_response) begin
        pending <= 1'b0;
        acknowledge_level <= 1'b1;
        response_error <= register_error;
        response_rdata <= register_rdata;
      end
      if (acknowledge_level && !request_seen) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

endmodule
