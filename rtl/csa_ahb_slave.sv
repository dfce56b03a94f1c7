// AHB-Lite slave

module csa_ahb_slave (
  input  logic clk,
  input  logic reset_n,

  // AHB-Lite
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic        ahb_ready,
  input  logic [31:0] ahb_wdata,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  // Access toward the core clock domain
  output logic        access_start,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  state_t state;
  logic address_phase;
  logic access_legal;

  // Sample an address phase only while the bus is ready
  assign address_phase = ahb_sel & ahb_ready & ((ahb_trans == TRANS_NONSEQ) | (ahb_trans == TRANS_SEQ));
  assign access_legal = (ahb_size == 3'b010) & (ahb_addr[1:0] == 2'b00);

  // The write data arrives in the first data-phase cycle
  assign access_start = state == START;
  assign access_wdata = ahb_wdata;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      ahb_rdata <= '0;
      access_write <= 1'b0;
      access_addr <= '0;
    end else begin
      case (state)
        START: begin
          state <= WAIT;
        end
        WAIT: begin
          if (access_done) begin
            if (access_error) begin
              state <= ERROR_FIRST;
              ahb_resp <= 1'b1;
            end else begin
              state <= IDLE;
              ahb_readyout <= 1'b1;
              ahb_rdata <= access_rdata;
            end
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ahb_readyout <= 1'b1;
        end
        default: begin
          state <= IDLE;
          ahb_readyout <= 1'b1;
          ahb_resp <= 1'b0;
          if (address_phase) begin
            access_write <= ahb_write;
            access_addr <= ahb_addr;
            ahb_readyout <= 1'b0;
            if (access_legal) begin
              state <= START;
            end else begin
              state <= ERROR_FIRST;
              ahb_resp <= 1'b1;
            end
          end
        end
      endcase
    end
  end

endmodule
