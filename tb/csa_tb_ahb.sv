// AHB-Lite master

module csa_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_sel,
  output logic [11:0] ahb_addr,
  output logic [1:0]  ahb_trans,
  output logic        ahb_write,
  output logic [2:0]  ahb_size,
  output logic [31:0] ahb_wdata,
  input  logic [31:0] ahb_rdata,
  input  logic        ahb_readyout,
  input  logic        ahb_resp
);

  import csa_tb_pkg::*;

  localparam int WAIT_LIMIT = 400;
  localparam int ANSWER_LIMIT = 32;

  longint accesses = 0;

  initial begin
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'b010;
    ahb_wdata = '0;
  end

  // Run one single transfer (status 0 OKAY, 1 ERROR, 2 cut short by hresetn)
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                        output logic [31:0] rdata, output int status, input logic [1:0] trans = 2'b10);
    int waits;
    bit error_seen;
    rdata = '0;
    status = 2;

    // Wait for the bus to be free
    @(negedge hclk);
    waits = 0;
    while (!ahb_readyout) begin
      if (!hresetn) return;
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail("ahb_readyout stays low with no transfer in progress");
        return;
      end
      @(negedge hclk);
    end

    // Address phase
    if (!hresetn) return;
    ahb_sel = 1'b1;
    ahb_trans = trans;
    ahb_addr = addr;
    ahb_write = write;
    ahb_size = size;
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = wdata;

    // Data phase
    waits = 0;
    error_seen = 0;
    forever begin
      if (!hresetn) begin
        ahb_wdata = '0;
        return;
      end
      if ($isunknown(ahb_readyout) || $isunknown(ahb_resp)) begin
        fail($sformatf("ahb_readyout or ahb_resp unknown in the data phase of 0x%03x", addr));
        return;
      end
      if (ahb_readyout) begin
        if (ahb_resp && !error_seen) fail($sformatf("ERROR response to 0x%03x without its first cycle", addr));
        if (!ahb_resp && error_seen) fail($sformatf("ERROR response to 0x%03x ended with OKAY", addr));
        rdata = ahb_rdata;
        status = ahb_resp ? 1 : 0;
        accesses++;
        @(posedge hclk);
        return;
      end
      error_seen = ahb_resp;
      waits++;
      if (waits >= ANSWER_LIMIT) begin
        fail($sformatf("AHB access to 0x%03x gets no response in %0d hclk cycles", addr, ANSWER_LIMIT));
        return;
      end
      @(negedge hclk);
    end
  endtask

  // Expect OKAY with no wait state for IDLE or BUSY
  task automatic idle_transfer(input logic [1:0] trans, input logic [11:0] addr);
    @(negedge hclk);
    while (!ahb_readyout) @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = trans;
    ahb_addr = addr;
    ahb_write = 1'b1;
    ahb_size = 3'b010;
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_wdata = 32'h0000_0bad;
    if (!ahb_readyout || ahb_resp) fail($sformatf("%s transfer answered with readyout %0b resp %0b",
                                                  trans == 2'b00 ? "IDLE" : "BUSY", ahb_readyout, ahb_resp));
    @(posedge hclk);
  endtask

endmodule
