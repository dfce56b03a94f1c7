// Partition register block

module csa_port_regs
  import csa_pkg::*;
(
  // Core side
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              csr_req,
  input  logic              csr_write,
  input  logic [5:0]        csr_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              csr_ack,
  output logic              csr_err,
  output logic [31:0]       csr_rdata,
  input  logic              port_in_reset,
  input  logic              clk_active,
  input  logic              switch_busy,
  input  logic              core_empty,
  output logic              clk_sel,

  // Port side
  input  logic              port_clk,
  input  logic              port_rst_n,
  output logic              flush_start,
  output logic [15:0]       flush_period,
  input  logic              flush_busy,
  input  logic              buffer_empty,
  input  logic [31:0]       event_count,
  input  logic [7:0][31:0]  tc_total
);

  logic        clk_sel_q;
  logic        ack_q;
  logic        err_q;
  logic [31:0] rdata_q;
  logic        port_register;
  logic        waiting_q;
  logic        request_q;
  logic        hold_write_q;
  logic [5:0]  hold_addr_q;
  logic [15:0] hold_wdata_q;
  logic        ack_core;
  logic [31:0] core_read;

  logic        request_port;
  logic        port_ack_q;
  logic [31:0] port_rdata_q;
  logic [31:0] port_read;
  logic        flush_start_q;
  logic [15:0] flush_period_q;

  // Decode
  assign port_register = csr_addr == REG_FLUSH
                      || csr_addr == REG_FLUSH_PERIOD
                      || csr_addr == REG_EVENT_COUNT
                      || csr_addr[5:3] == REG_TC_TOTAL_0[5:3];

  always_comb begin
    core_read = 32'd0;
    if (csr_addr == REG_PORT_CTRL) begin
      core_read[0] = clk_sel_q;
    end else if (csr_addr == REG_PORT_STATUS) begin
      core_read[0] = clk_active;
      core_read[1] = switch_busy;
      core_read[2] = port_in_reset;
    end
  end

  // Core registers answer in one cycle; port registers go through the handshake
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clk_sel_q <= 1'b0;
      ack_q <= 1'b0;
      err_q <= 1'b0;
      rdata_q <= 32'd0;
      waiting_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      ack_q <= 1'b0;
      err_q <= 1'b0;
      rdata_q <= 32'd0;
      if (csr_req && port_register && port_in_reset) begin
        ack_q <= 1'b1;
        err_q <= 1'b1;
      end else if (csr_req && port_register) begin
        waiting_q <= 1'b1;
      end else if (csr_req) begin
        ack_q <= 1'b1;
        rdata_q <= core_read;
        if (csr_write && csr_addr == REG_PORT_CTRL && !switch_busy) begin
          clk_sel_q <= csr_wdata[0];
        end
      end else if (waiting_q && port_in_reset) begin
        // Abort an access that the port side's reset has cut off
        ack_q <= 1'b1;
        err_q <= 1'b1;
        waiting_q <= 1'b0;
        request_q <= 1'b0;
      end else if (waiting_q && request_q && ack_core) begin
        ack_q <= 1'b1;
        rdata_q <= port_rdata_q;

        // Add the crossing FIFO's read side and the output register to FLUSH_BUSY and BUFFER_EMPTY
        if (hold_addr_q == REG_FLUSH) begin
          rdata_q[0] <= port_rdata_q[0] || !core_empty;
          rdata_q[1] <= port_rdata_q[1] && core_empty;
        end
        waiting_q <= 1'b0;
        request_q <= 1'b0;
      end else if (waiting_q && !request_q && !ack_core) begin
        request_q <= 1'b1;
      end
    end
  end

  // Hold the access steady while the request is up
  always_ff @(posedge core_clk) begin
    if (csr_req && !waiting_q) begin
      hold_write_q <= csr_write;
      hold_addr_q <= csr_addr;
      hold_wdata_q <= csr_wdata[15:0];
    end
  end

  assign csr_ack = ack_q;
  assign csr_err = err_q;
  assign csr_rdata = rdata_q;
  assign clk_sel = clk_sel_q;

  // Request and acknowledge cross as levels
  csa_sync u_request_sync (
    .clk (port_clk),
    .d   (request_q),
    .q   (request_port)
  );

  csa_sync u_ack_sync (
    .clk (core_clk),
    .d   (port_ack_q),
    .q   (ack_core)
  );

  // Port side read
  always_comb begin
    port_read = 32'd0;
    if (hold_addr_q == REG_FLUSH) begin
      port_read[0] = flush_busy;
      port_read[1] = buffer_empty;
    end else if (hold_addr_q == REG_FLUSH_PERIOD) begin
      port_read[15:0] = flush_period_q;
    end else if (hold_addr_q == REG_EVENT_COUNT) begin
      port_read = event_count;
    end else if (hold_addr_q[5:3] == REG_TC_TOTAL_0[5:3]) begin
      port_read = tc_total[hold_addr_q[2:0]];
    end
  end

  // Port side access, once per request
  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      port_ack_q <= 1'b0;
      port_rdata_q <= 32'd0;
      flush_start_q <= 1'b0;
      flush_period_q <= 16'd0;
    end else begin
      flush_start_q <= 1'b0;
      if (request_port && !port_ack_q) begin
        port_ack_q <= 1'b1;
        port_rdata_q <= port_read;
        if (hold_write_q && hold_addr_q == REG_FLUSH) begin
          flush_start_q <= hold_wdata_q[0];
        end
        if (hold_write_q && hold_addr_q == REG_FLUSH_PERIOD) begin
          flush_period_q <= hold_wdata_q[15:0];
        end
      end else if (!request_port && port_ack_q) begin
        port_ack_q <= 1'b0;
      end
    end
  end

  // Check that the held access stays steady while the request is up, and the
  // read data while the acknowledge is up, by case equality since the held write data may be unknown in a
  // read; these stand behind the false hold paths from the handshake registers
  logic [22:0] hold_last_q;
  logic [31:0] port_rdata_last_q;
  logic        port_ack_last_q;

  // Check only once a reset has been seen, because registers start random in gate-level runs
  logic core_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  logic port_reset_seen = 1'b0;

  always @(posedge port_clk) begin
    if (!port_rst_n) begin
      port_reset_seen <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    hold_last_q <= {hold_write_q, hold_addr_q, hold_wdata_q};
    if (core_rst_n && core_reset_seen && request_q) begin
      assert ({hold_write_q, hold_addr_q, hold_wdata_q} === hold_last_q);
    end
  end

  always @(posedge port_clk) begin
    port_rdata_last_q <= port_rdata_q;
    port_ack_last_q <= port_ack_q;
    if (port_rst_n && port_reset_seen && port_ack_q && port_ack_last_q) begin
      assert (port_rdata_q === port_rdata_last_q);
    end
  end

  assign flush_start = flush_start_q;
  assign flush_period = flush_period_q;

endmodule
