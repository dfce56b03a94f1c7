`timescale 1ns/1ps

// Scan shift through every chain

module scan_shift_tb;

`ifdef SCAN_PARTITION
  localparam int CHAINS = 2;
`else
  localparam int CHAINS = 18;
`endif
  localparam int MAX_CYCLES = 65536;
  localparam int PROGRESS_CYCLES = 1000;
  localparam int REPORTED_MISMATCHES = 3;

  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Hold the functional clocks low and every reset asserted. Registers on chains take SI while scan_en is
  // high, and the clock switch and reset synchronizers, which are left out of the chains, then stay cleared.
  logic core_clk = 1'b0;
  logic tm_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic port_rst_n = 1'b0;
  logic hresetn = 1'b0;

`ifdef SCAN_PARTITION
  csa_port dut (
    .core_clk   (core_clk),
    .tm_clk     (tm_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n),
    .tm_data    (64'd0),
    .tm_credit  (),
    .upd_valid  (),
    .upd_voq    (),
    .upd_delta  (),
    .upd_ready  (1'b0),
    .csr_req    (1'b0),
    .csr_write  (1'b0),
    .csr_addr   (6'd0),
    .csr_wdata  (32'd0),
    .csr_ack    (),
    .csr_err    (),
    .csr_rdata  (),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  csa_top dut (
    .core_clk     (core_clk),
    .tm_clk       (tm_clk),
    .scan_clk     (scan_clk),
    .hclk         (hclk),
    .core_rst_n   (core_rst_n),
    .port_rst_n   ({8{port_rst_n}}),
    .hresetn      (hresetn),
    .tm0_data     (64'd0),
    .tm1_data     (64'd0),
    .tm2_data     (64'd0),
    .tm3_data     (64'd0),
    .tm4_data     (64'd0),
    .tm5_data     (64'd0),
    .tm6_data     (64'd0),
    .tm7_data     (64'd0),
    .tm0_credit   (),
    .tm1_credit   (),
    .tm2_credit   (),
    .tm3_credit   (),
    .tm4_credit   (),
    .tm5_credit   (),
    .tm6_credit   (),
    .tm7_credit   (),
    .fc_data      (),
    .fc_valid     (),
    .fc_ready     (1'b0),
    .ahb_sel      (1'b0),
    .ahb_addr     (12'd0),
    .ahb_trans    (2'd0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_ready    (1'b1),
    .ahb_wdata    (32'd0),
    .ahb_rdata    (),
    .ahb_readyout (),
    .ahb_resp     (),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  int margin = 0;
  int longest = 0;
  int cycles = 0;
  int seed = 1;
  int run_limit = 8;
  int length [CHAINS];
  bit invert [CHAINS];
  int start [CHAINS];
  int run [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [31:0] state;

  // Step a 32-bit xorshift generator
  function automatic logic [31:0] next_state(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Compare one chain's output with the bit sent its length earlier
  task automatic check(input int chain, input int cycle);
    logic expected;
    logic seen;
    if (cycle < length[chain]) return;
    expected = sent[cycle - length[chain]][chain] ^ invert[chain];
    seen = scan_out[chain];
    compared[chain]++;
    if (seen === expected) return;
    if (seen !== 1'b0 && seen !== 1'b1) unknowns[chain]++;
    else mismatches[chain]++;
    if (mismatches[chain] + unknowns[chain] <= REPORTED_MISMATCHES) begin
      $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen, expected);
    end
  endtask

  initial begin
    int failed;

    // Read the chains
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run=%d", run_limit));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      length[chain] = 0;
      invert[chain] = 1'b0;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value)) length[chain] = value;
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value)) invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
      run[chain] = 0;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    cycles = longest + margin;
    if (margin < 1 || run_limit < 1 || cycles > MAX_CYCLES) begin
      $display("scan_shift: +margin=%0d and +run=%0d must be positive, and %0d cycles at most %0d",
               margin, run_limit, cycles, MAX_CYCLES);
      $display("scan_shift FAIL");
      $finish;
    end
    state = 32'h9e37_79b9 ^ seed;

    // Start each chain's random sequence so that all end together, and hold scan_in low before it.
    // Chains then shift in step only over their own length plus the margin, which keeps the
    // functional logic behind the short chains quiet and the simulation fast.
    for (int chain = 0; chain < CHAINS; chain++) begin
      start[chain] = cycles - length[chain] - margin;
      $display("scan_shift: chain %0d length %0d, random from cycle %0d", chain, length[chain], start[chain]);
    end

    // Let scan mode settle
    #20;

    // Shift, sampling scan_out while scan_clk is low. The random sequence changes level after runs
    // of 1 to run_limit cycles, so that fewer flops toggle in each cycle than with independent bits.
    $display("scan_shift: shifting %0d cycles", cycles);
    $fflush();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0) check(chain, cycle);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic level;
        level = cycle == 0 ? 1'b0 : sent[cycle - 1][chain];
        if (cycle >= start[chain]) begin
          if (run[chain] == 0) begin
            state = next_state(state);
            run[chain] = 1 + state[15:0] % run_limit;
            level = cycle == start[chain] ? state[16] : !level;
          end
          run[chain]--;
        end
        sent[cycle][chain] = level;
      end
      scan_in = sent[cycle];
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      if ((cycle + 1) % PROGRESS_CYCLES == 0) begin
        $display("scan_shift: %0d of %0d cycles", cycle + 1, cycles);
        $fflush();
      end
    end

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string result;
      if (length[chain] == 0) begin
        result = "FAIL (not traced)";
        failed++;
      end else if (compared[chain] == 0 || mismatches[chain] != 0 || unknowns[chain] != 0) begin
        result = "FAIL";
        failed++;
      end else begin
        result = "PASS";
      end
      $display("scan_shift: chain %0d length %0d invert %0d: %0d bits compared, %0d mismatches, %0d unknown, %s",
               chain, length[chain], invert[chain], compared[chain], mismatches[chain], unknowns[chain], result);
    end
    if (failed == 0) $display("scan_shift PASS");
    else $display("scan_shift FAIL");
    $finish;
  end

endmodule
