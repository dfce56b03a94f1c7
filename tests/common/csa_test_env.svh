// Common test environment around csa_top


  localparam int HALF_CORE_FS = 470500;

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("%s: error: %s", TEST, message);
  endtask

  // Clocks (core_clk 941 ps, tm_clk 1000 ps, hclk 4 ns)
  logic core_clk = 1'b0;
  logic tm_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #0.3;
    forever #0.4705 core_clk = ~core_clk;
  end

  initial begin
    #0.137;
    forever #0.5 tm_clk = ~tm_clk;
  end

  initial begin
    #1.1;
    forever #2.0 hclk = ~hclk;
  end

  initial forever #5.0 scan_clk = ~scan_clk;

  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle++;

  // Resets and design
  logic core_rst_n = 1'b0;
  logic [7:0] port_rst_n = 8'h00;
  logic hresetn = 1'b0;
  logic [63:0] tm_data [PORTS];
  logic [PORTS-1:0] tm_credit;
  logic [255:0] fc_data;
  logic fc_valid;
  logic fc_ready = 1'b1;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'b010;
  logic [31:0] ahb_wdata = '0;
  logic [31:0] ahb_rdata;
  logic ahb_readyout;
  logic ahb_resp;
  logic [17:0] scan_out;

  csa_top dut (
    .core_clk(core_clk),
    .tm_clk(tm_clk),
    .scan_clk(scan_clk),
    .hclk(hclk),
    .core_rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .hresetn(hresetn),
    .tm0_data(tm_data[0]),
    .tm1_data(tm_data[1]),
    .tm2_data(tm_data[2]),
    .tm3_data(tm_data[3]),
    .tm4_data(tm_data[4]),
    .tm5_data(tm_data[5]),
    .tm6_data(tm_data[6]),
    .tm7_data(tm_data[7]),
    .tm0_credit(tm_credit[0]),
    .tm1_credit(tm_credit[1]),
    .tm2_credit(tm_credit[2]),
    .tm3_credit(tm_credit[3]),
    .tm4_credit(tm_credit[4]),
    .tm5_credit(tm_credit[5]),
    .tm6_credit(tm_credit[6]),
    .tm7_credit(tm_credit[7]),
    .fc_data(fc_data),
    .fc_valid(fc_valid),
    .fc_ready(fc_ready),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_ready(ahb_readyout),
    .ahb_wdata(ahb_wdata),
    .ahb_rdata(ahb_rdata),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(18'h0),
    .scan_out(scan_out)
  );

  // Traffic managers on each partition's own port_clk
  wire [PORTS-1:0] port_clk = {dut.u_port7.port_clk, dut.u_port6.port_clk, dut.u_port5.port_clk, dut.u_port4.port_clk,
                               dut.u_port3.port_clk, dut.u_port2.port_clk, dut.u_port1.port_clk, dut.u_port0.port_clk};

  csa_test_tm u_tm0 (.port_clk(port_clk[0]), .reset_n(core_rst_n & port_rst_n[0]), .tm_credit(tm_credit[0]), .tm_data(tm_data[0]));
  csa_test_tm u_tm1 (.port_clk(port_clk[1]), .reset_n(core_rst_n & port_rst_n[1]), .tm_credit(tm_credit[1]), .tm_data(tm_data[1]));
  csa_test_tm u_tm2 (.port_clk(port_clk[2]), .reset_n(core_rst_n & port_rst_n[2]), .tm_credit(tm_credit[2]), .tm_data(tm_data[2]));
  csa_test_tm u_tm3 (.port_clk(port_clk[3]), .reset_n(core_rst_n & port_rst_n[3]), .tm_credit(tm_credit[3]), .tm_data(tm_data[3]));
  csa_test_tm u_tm4 (.port_clk(port_clk[4]), .reset_n(core_rst_n & port_rst_n[4]), .tm_credit(tm_credit[4]), .tm_data(tm_data[4]));
  csa_test_tm u_tm5 (.port_clk(port_clk[5]), .reset_n(core_rst_n & port_rst_n[5]), .tm_credit(tm_credit[5]), .tm_data(tm_data[5]));
  csa_test_tm u_tm6 (.port_clk(port_clk[6]), .reset_n(core_rst_n & port_rst_n[6]), .tm_credit(tm_credit[6]), .tm_data(tm_data[6]));
  csa_test_tm u_tm7 (.port_clk(port_clk[7]), .reset_n(core_rst_n & port_rst_n[7]), .tm_credit(tm_credit[7]), .tm_data(tm_data[7]));

  task automatic queue_beat(input int port, input logic [63:0] beat);
    case (port)
      0: u_tm0.beats.push_back(beat);
      1: u_tm1.beats.push_back(beat);
      2: u_tm2.beats.push_back(beat);
      3: u_tm3.beats.push_back(beat);
      4: u_tm4.beats.push_back(beat);
      5: u_tm5.beats.push_back(beat);
      6: u_tm6.beats.push_back(beat);
      default: u_tm7.beats.push_back(beat);
    endcase
  endtask

  function automatic int queued(input int port);
    case (port)
      0: return u_tm0.beats.size();
      1: return u_tm1.beats.size();
      2: return u_tm2.beats.size();
      3: return u_tm3.beats.size();
      4: return u_tm4.beats.size();
      5: return u_tm5.beats.size();
      6: return u_tm6.beats.size();
      default: return u_tm7.beats.size();
    endcase
  endfunction

  function automatic logic [31:0] tm_event(input int voq, input int delta);
    return {1'b1, 12'(voq), 19'(delta)};
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Wait until every TM has sent its queue
  task automatic wait_sent(input string label);
    int total;
    int polls;
    polls = 0;
    do begin
      total = 0;
      for (int p = 0; p < PORTS; p++) total += queued(p);
      if (total > 0) wait_core(16);
      polls++;
    end while (total > 0 && polls < 2000);
    if (total > 0) fail($sformatf("%s: %0d beats never sent", label, total));
  endtask

  // Run one AHB-Lite single transfer (resp 0 OKAY, 1 ERROR)
  task automatic ahb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit resp);
    int waits;
    rdata = '0;
    resp = 1'b1;
    @(negedge hclk);
    waits = 0;
    while (ahb_readyout !== 1'b1 && waits < 200) begin
      waits++;
      @(negedge hclk);
    end
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = addr;
    ahb_write = write;
    ahb_size = 3'b010;
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = wdata;
    waits = 0;
    while (ahb_readyout !== 1'b1 && waits < 400) begin
      waits++;
      @(negedge hclk);
    end
    if (ahb_readyout !== 1'b1) begin
      fail($sformatf("AHB access to 0x%03x gets no response", addr));
      return;
    end
    rdata = ahb_rdata;
    resp = ahb_resp;
    @(posedge hclk);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit resp;
    ahb(1'b1, addr, data, unused, resp);
    if (resp) fail($sformatf("write of 0x%08x to 0x%03x answered ERROR", data, addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit resp;
    ahb(1'b0, addr, 32'h0, data, resp);
    if (resp) fail($sformatf("read of 0x%03x answered ERROR", addr));
  endtask

  function automatic logic [11:0] port_addr(input int port, input logic [5:0] index);
    return ADDR_PORT_BASE + 12'(port * 256) + 12'(index * 4);
  endfunction

  // Reset everything together and wait for the banks to initialize
  task automatic start();
    logic [31:0] status;
    int polls;
    $timeformat(-9, 3, " ns", 0);
    core_rst_n = 1'b0;
    port_rst_n = 8'h00;
    hresetn = 1'b0;
    #30;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    port_rst_n = 8'hff;
    $display("%s: reset released at %0t", TEST, $realtime);
    polls = 0;
    do begin
      wait_core(64);
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 100);
    if (status[0] !== 1'b1) fail("STATUS.INIT_DONE stays 0");
    else $display("%s: banks initialized at %0t", TEST, $realtime);
  endtask

  // Switch every partition's clock and wait until each runs on the new source
  task automatic switch_all(input bit to_line);
    logic [31:0] status;
    int polls;
    bit waiting;
    string source;
    if (to_line) source = "tm_clk";
    else source = "core_clk";
    $display("%s: switching all partitions to %s at %0t", TEST, source, $realtime);
    for (int p = 0; p < PORTS; p++) reg_write(port_addr(p, REG_PORT_CTRL), {31'd0, to_line});
    polls = 0;
    do begin
      waiting = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        reg_read(port_addr(p, REG_PORT_STATUS), status);
        if (status[1] !== 1'b0 || status[0] !== to_line) waiting = 1'b1;
      end
      polls++;
    end while (waiting && polls < 50);
    if (waiting) fail($sformatf("a partition does not finish its switch to %s", source));
    else $display("%s: all partitions on %s at %0t", TEST, source, $realtime);
  endtask

  // Flush every partition and wait until its buffer is empty
  task automatic flush_all();
    logic [31:0] data;
    int polls;
    for (int p = 0; p < PORTS; p++) reg_write(port_addr(p, REG_FLUSH), 32'd1);
    for (int p = 0; p < PORTS; p++) begin
      polls = 0;
      do begin
        reg_read(port_addr(p, REG_FLUSH), data);
        polls++;
      end while ((data[0] !== 1'b0 || data[1] !== 1'b1) && polls < 50);
      if (data[0] !== 1'b0 || data[1] !== 1'b1) fail($sformatf("partition %0d does not finish its flush", p));
    end
    wait_core(100);
  endtask

  // Read one entry through its bank pipeline
  task automatic probe(input int voq, output logic [31:0] data);
    int polls;
    reg_write(ADDR_ENTRY_SELECT, 32'(voq));
    polls = 0;
    do begin
      reg_read(ADDR_ENTRY_DATA, data);
      polls++;
    end while (data[31] !== 1'b1 && polls < 20);
    if (data[31] !== 1'b1) fail($sformatf("probe of VOQ 0x%03x never done", 12'(voq)));
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_NS * 1.0);
    fail($sformatf("watchdog: no end after %0d ns", WATCHDOG_NS));
    $display("%s FAIL", TEST);
    $finish;
  end

  task automatic finish_test();
    if (failures == 0) $display("%s PASS", TEST);
    else $display("%s FAIL (%0d errors)", TEST, failures);
    $finish;
  endtask
