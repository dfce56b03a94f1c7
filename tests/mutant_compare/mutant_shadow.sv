// Mutant shadow of csa_top

`timescale 1ns/1ps

module mutant_shadow
  import csa_pkg::*;
(
  input logic                  core_clk,
  input logic                  tm_clk,
  input logic                  scan_clk,
  input logic                  hclk,
  input logic                  core_rst_n,
  input logic [PORTS-1:0]      port_rst_n,
  input logic                  hresetn,
  input logic [63:0]           tm0_data,
  input logic [63:0]           tm1_data,
  input logic [63:0]           tm2_data,
  input logic [63:0]           tm3_data,
  input logic [63:0]           tm4_data,
  input logic [63:0]           tm5_data,
  input logic [63:0]           tm6_data,
  input logic [63:0]           tm7_data,
  input logic                  fc_ready,
  input logic                  ahb_sel,
  input logic [11:0]           ahb_addr,
  input logic [1:0]            ahb_trans,
  input logic                  ahb_write,
  input logic [2:0]            ahb_size,
  input logic                  ahb_ready,
  input logic [31:0]           ahb_wdata,
  input logic                  scan_mode,
  input logic                  scan_en,
  input logic [17:0]           scan_in,
  input logic [PORTS-1:0]      tm_credit,
  input logic [FLIT_WIDTH-1:0] fc_data,
  input logic                  fc_valid,
  input logic [31:0]           ahb_rdata,
  input logic                  ahb_readyout,
  input logic                  ahb_resp,
  input logic [17:0]           scan_out
);

  logic [PORTS-1:0]      mutant_tm_credit;
  logic [FLIT_WIDTH-1:0] mutant_fc_data;
  logic                  mutant_fc_valid;
  logic [31:0]           mutant_ahb_rdata;
  logic                  mutant_ahb_readyout;
  logic                  mutant_ahb_resp;
  logic [17:0]           mutant_scan_out;

  // Mutated copy on the same inputs
  mutant_csa_top u_mutant (
    .core_clk     (core_clk),
    .tm_clk       (tm_clk),
    .scan_clk     (scan_clk),
    .hclk         (hclk),
    .core_rst_n   (core_rst_n),
    .port_rst_n   (port_rst_n),
    .hresetn      (hresetn),
    .tm0_data     (tm0_data),
    .tm0_credit   (mutant_tm_credit[0]),
    .tm1_data     (tm1_data),
    .tm1_credit   (mutant_tm_credit[1]),
    .tm2_data     (tm2_data),
    .tm2_credit   (mutant_tm_credit[2]),
    .tm3_data     (tm3_data),
    .tm3_credit   (mutant_tm_credit[3]),
    .tm4_data     (tm4_data),
    .tm4_credit   (mutant_tm_credit[4]),
    .tm5_data     (tm5_data),
    .tm5_credit   (mutant_tm_credit[5]),
    .tm6_data     (tm6_data),
    .tm6_credit   (mutant_tm_credit[6]),
    .tm7_data     (tm7_data),
    .tm7_credit   (mutant_tm_credit[7]),
    .fc_data      (mutant_fc_data),
    .fc_valid     (mutant_fc_valid),
    .fc_ready     (fc_ready),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_ready    (ahb_ready),
    .ahb_wdata    (ahb_wdata),
    .ahb_rdata    (mutant_ahb_rdata),
    .ahb_readyout (mutant_ahb_readyout),
    .ahb_resp     (mutant_ahb_resp),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (mutant_scan_out)
  );

  localparam int OUTPUTS = PORTS + 6;

  longint core_cycle = 0;
  longint samples = 0;
  longint differ_count [OUTPUTS];
  longint valid_count [OUTPUTS];
  string  output_name [OUTPUTS];
  logic   read_phase = 1'b0;

  initial begin
    for (int k = 0; k < PORTS; k++) output_name[k] = $sformatf("tm%0d_credit", k);
    output_name[PORTS] = "fc_data";
    output_name[PORTS + 1] = "fc_valid";
    output_name[PORTS + 2] = "ahb_rdata";
    output_name[PORTS + 3] = "ahb_readyout";
    output_name[PORTS + 4] = "ahb_resp";
    output_name[PORTS + 5] = "scan_out";
    for (int k = 0; k < OUTPUTS; k++) begin
      differ_count[k] = 0;
      valid_count[k] = 0;
    end
  end

  // Report one differing output, in full the first time and the first time in a valid cycle.
  // fc_data counts as valid with fc_valid, and ahb_rdata in the last cycle of an OKAY read.
  function automatic void differ(int index, string clock_name, string original, string mutated, bit valid);
    string cycle_kind;
    cycle_kind = "";
    if (valid) cycle_kind = " in a valid cycle";
    if (differ_count[index] == 0 || (valid && valid_count[index] == 0)) begin
      $display("MUTANT DIFF %s at %s edge%s, core cycle %0d, %0t ns: design %s, mutant %s (fc_valid %b/%b, ahb_readyout %b/%b, ahb_resp %b/%b, read data phase %b)",
               output_name[index], clock_name, cycle_kind, core_cycle, $time, original, mutated,
               fc_valid, mutant_fc_valid, ahb_readyout, mutant_ahb_readyout, ahb_resp, mutant_ahb_resp, read_phase);
    end
    differ_count[index]++;
    if (valid) valid_count[index]++;
  endfunction

  // Compare every output as sampled by a register on this edge
  function automatic void compare(string clock_name);
    bit flit_valid;
    bit read_valid;
    flit_valid = clock_name == "core_clk" && (fc_valid || mutant_fc_valid);
    read_valid = clock_name == "hclk" && read_phase && ahb_readyout && !ahb_resp;
    samples++;
    for (int k = 0; k < PORTS; k++) begin
      if (tm_credit[k] !== mutant_tm_credit[k]) differ(k, clock_name, $sformatf("%b", tm_credit[k]), $sformatf("%b", mutant_tm_credit[k]), 1);
    end
    if (fc_data !== mutant_fc_data) differ(PORTS, clock_name, $sformatf("%h", fc_data), $sformatf("%h", mutant_fc_data), flit_valid);
    if (fc_valid !== mutant_fc_valid) differ(PORTS + 1, clock_name, $sformatf("%b", fc_valid), $sformatf("%b", mutant_fc_valid), 1);
    if (ahb_rdata !== mutant_ahb_rdata) differ(PORTS + 2, clock_name, $sformatf("%h", ahb_rdata), $sformatf("%h", mutant_ahb_rdata), read_valid);
    if (ahb_readyout !== mutant_ahb_readyout) differ(PORTS + 3, clock_name, $sformatf("%b", ahb_readyout), $sformatf("%b", mutant_ahb_readyout), 1);
    if (ahb_resp !== mutant_ahb_resp) differ(PORTS + 4, clock_name, $sformatf("%b", ahb_resp), $sformatf("%b", mutant_ahb_resp), 1);
    if (scan_out !== mutant_scan_out) differ(PORTS + 5, clock_name, $sformatf("%h", scan_out), $sformatf("%h", mutant_scan_out), 1);
  endfunction

  // Follow the design's AHB data phases, so that read data is judged only where it is valid
  always @(posedge hclk) begin
    if (!hresetn) read_phase <= 1'b0;
    else if (ahb_ready) read_phase <= ahb_sel && ahb_trans[1] && !ahb_write;
  end

  always @(posedge core_clk) begin
    core_cycle++;
    compare("core_clk");
  end

  always @(posedge tm_clk) compare("tm_clk");

  always @(posedge hclk) compare("hclk");

  always @(posedge scan_clk) compare("scan_clk");

  // Count the differing samples of each output
  final begin
    for (int k = 0; k < OUTPUTS; k++) begin
      $display("MUTANT COUNT %s %0d of %0d samples differ, %0d in valid cycles", output_name[k], differ_count[k], samples, valid_count[k]);
    end
    $display("MUTANT CYCLES %0d", core_cycle);
  end

endmodule

bind csa_top mutant_shadow u_mutant_shadow (
  .core_clk     (core_clk),
  .tm_clk       (tm_clk),
  .scan_clk     (scan_clk),
  .hclk         (hclk),
  .core_rst_n   (core_rst_n),
  .port_rst_n   (port_rst_n),
  .hresetn      (hresetn),
  .tm0_data     (tm0_data),
  .tm1_data     (tm1_data),
  .tm2_data     (tm2_data),
  .tm3_data     (tm3_data),
  .tm4_data     (tm4_data),
  .tm5_data     (tm5_data),
  .tm6_data     (tm6_data),
  .tm7_data     (tm7_data),
  .fc_ready     (fc_ready),
  .ahb_sel      (ahb_sel),
  .ahb_addr     (ahb_addr),
  .ahb_trans    (ahb_trans),
  .ahb_write    (ahb_write),
  .ahb_size     (ahb_size),
  .ahb_ready    (ahb_ready),
  .ahb_wdata    (ahb_wdata),
  .scan_mode    (scan_mode),
  .scan_en      (scan_en),
  .scan_in      (scan_in),
  .tm_credit    ({tm7_credit, tm6_credit, tm5_credit, tm4_credit, tm3_credit, tm2_credit, tm1_credit, tm0_credit}),
  .fc_data      (fc_data),
  .fc_valid     (fc_valid),
  .ahb_rdata    (ahb_rdata),
  .ahb_readyout (ahb_readyout),
  .ahb_resp     (ahb_resp),
  .scan_out     (scan_out)
);
