// Mutant shadow of csa_port

`timescale 1ns/1ps

module mutant_port_shadow
  import csa_pkg::*;
(
  input logic                          core_clk,
  input logic                          tm_clk,
  input logic                          scan_clk,
  input logic                          port_clk,
  input logic                          core_rst_n,
  input logic                          port_rst_n,
  input logic [63:0]                   tm_data,
  input logic                          upd_ready,
  input logic                          csr_req,
  input logic                          csr_write,
  input logic [5:0]                    csr_addr,
  input logic [31:0]                   csr_wdata,
  input logic                          scan_mode,
  input logic                          scan_en,
  input logic [1:0]                    scan_in,
  input logic                          tm_credit,
  input logic                          upd_valid,
  input logic [VOQ_WIDTH-1:0]          upd_voq,
  input logic [UPDATE_DELTA_WIDTH-1:0] upd_delta,
  input logic                          csr_ack,
  input logic                          csr_err,
  input logic [31:0]                   csr_rdata,
  input logic [1:0]                    scan_out
);

  logic                          mutant_tm_credit;
  logic                          mutant_upd_valid;
  logic [VOQ_WIDTH-1:0]          mutant_upd_voq;
  logic [UPDATE_DELTA_WIDTH-1:0] mutant_upd_delta;
  logic                          mutant_csr_ack;
  logic                          mutant_csr_err;
  logic [31:0]                   mutant_csr_rdata;
  logic [1:0]                    mutant_scan_out;

  // Mutated copy on the same inputs
  mutant_csa_port u_mutant (
    .core_clk   (core_clk),
    .tm_clk     (tm_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n),
    .tm_data    (tm_data),
    .tm_credit  (mutant_tm_credit),
    .upd_valid  (mutant_upd_valid),
    .upd_voq    (mutant_upd_voq),
    .upd_delta  (mutant_upd_delta),
    .upd_ready  (upd_ready),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (mutant_csr_ack),
    .csr_err    (mutant_csr_err),
    .csr_rdata  (mutant_csr_rdata),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (mutant_scan_out)
  );

  localparam int OUTPUTS = 8;

  longint core_cycle = 0;
  longint samples = 0;
  longint differ_count [OUTPUTS];
  longint valid_count [OUTPUTS];
  string  output_name [OUTPUTS];
  logic   read_access = 1'b0;

  // Name each output after the partition that holds this shadow
  function automatic string partition_name();
    string path;
    int shadow;
    int start;
    path = $sformatf("%m");
    shadow = 0;
    for (int k = 0; k + 16 <= path.len(); k++) begin
      if (path.substr(k, k + 15) == ".u_mutant_shadow") shadow = k;
    end
    start = shadow - 1;
    while (start > 0 && path[start - 1] != ".") start--;
    return path.substr(start, shadow - 1);
  endfunction

  initial begin
    string partition;
    partition = partition_name();
    output_name[0] = {partition, ".tm_credit"};
    output_name[1] = {partition, ".upd_valid"};
    output_name[2] = {partition, ".upd_voq"};
    output_name[3] = {partition, ".upd_delta"};
    output_name[4] = {partition, ".csr_ack"};
    output_name[5] = {partition, ".csr_err"};
    output_name[6] = {partition, ".csr_rdata"};
    output_name[7] = {partition, ".scan_out"};
    for (int k = 0; k < OUTPUTS; k++) begin
      differ_count[k] = 0;
      valid_count[k] = 0;
    end
  end

  // Report one differing output, in full the first time and the first time in a valid cycle.
  // upd_voq and upd_delta count as valid with upd_valid, csr_rdata with the csr_ack of a read.
  function automatic void differ(int index, string clock_name, string original, string mutated, bit valid);
    string cycle_kind;
    cycle_kind = "";
    if (valid) cycle_kind = " in a valid cycle";
    if (differ_count[index] == 0 || (valid && valid_count[index] == 0)) begin
      $display("MUTANT DIFF %s at %s edge%s, core cycle %0d, %0t ns: design %s, mutant %s (upd_valid %b/%b, csr_ack %b/%b, csr_err %b/%b, read access %b, core_rst_n %b, port_rst_n %b)",
               output_name[index], clock_name, cycle_kind, core_cycle, $time, original, mutated,
               upd_valid, mutant_upd_valid, csr_ack, mutant_csr_ack, csr_err, mutant_csr_err, read_access,
               core_rst_n, port_rst_n);
    end
    differ_count[index]++;
    if (valid) valid_count[index]++;
  endfunction

  // Compare every output as sampled by a register on this edge
  function automatic void compare(string clock_name);
    bit update_valid;
    bit read_valid;
    update_valid = clock_name == "core_clk" && (upd_valid || mutant_upd_valid);
    read_valid = clock_name == "core_clk" && (csr_ack || mutant_csr_ack) && read_access;
    samples++;
    if (tm_credit !== mutant_tm_credit) differ(0, clock_name, $sformatf("%b", tm_credit), $sformatf("%b", mutant_tm_credit), 1);
    if (upd_valid !== mutant_upd_valid) differ(1, clock_name, $sformatf("%b", upd_valid), $sformatf("%b", mutant_upd_valid), 1);
    if (upd_voq !== mutant_upd_voq) differ(2, clock_name, $sformatf("%h", upd_voq), $sformatf("%h", mutant_upd_voq), update_valid);
    if (upd_delta !== mutant_upd_delta) differ(3, clock_name, $sformatf("%h", upd_delta), $sformatf("%h", mutant_upd_delta), update_valid);
    if (csr_ack !== mutant_csr_ack) differ(4, clock_name, $sformatf("%b", csr_ack), $sformatf("%b", mutant_csr_ack), 1);
    if (csr_err !== mutant_csr_err) differ(5, clock_name, $sformatf("%b", csr_err), $sformatf("%b", mutant_csr_err), 1);
    if (csr_rdata !== mutant_csr_rdata) differ(6, clock_name, $sformatf("%h", csr_rdata), $sformatf("%h", mutant_csr_rdata), read_valid);
    if (scan_out !== mutant_scan_out) differ(7, clock_name, $sformatf("%h", scan_out), $sformatf("%h", mutant_scan_out), 1);
  endfunction

  // Record what crosses the ports, so that a difference in timing alone can be told apart
  logic [VOQ_WIDTH+UPDATE_DELTA_WIDTH-1:0] design_updates [$];
  logic [VOQ_WIDTH+UPDATE_DELTA_WIDTH-1:0] mutant_updates [$];
  longint design_credits = 0;
  longint mutant_credits = 0;

  always @(posedge core_clk) begin
    if (upd_valid && upd_ready) design_updates.push_back({upd_voq, upd_delta});
    if (mutant_upd_valid && upd_ready) mutant_updates.push_back({mutant_upd_voq, mutant_upd_delta});
  end

  always @(posedge port_clk) if (tm_credit) design_credits++;

  always @(posedge u_mutant.port_clk) if (mutant_tm_credit) mutant_credits++;

  // Remember whether the access in flight is a read, so that read data is judged only where it is valid
  always @(posedge core_clk) begin
    core_cycle++;
    compare("core_clk");
    if (csr_req) read_access <= !csr_write;
  end

  always @(posedge tm_clk) compare("tm_clk");

  always @(posedge scan_clk) compare("scan_clk");

  // Count the differing samples of each output
  final begin
    for (int k = 0; k < OUTPUTS; k++) begin
      $display("MUTANT COUNT %s %0d of %0d samples differ, %0d in valid cycles", output_name[k], differ_count[k], samples, valid_count[k]);
    end
    $display("MUTANT CYCLES %0d", core_cycle);
    begin
      int first;
      first = -1;
      for (int k = 0; k < design_updates.size() && k < mutant_updates.size(); k++) begin
        if (first < 0 && design_updates[k] !== mutant_updates[k]) first = k;
      end
      if (first < 0 && design_updates.size() != mutant_updates.size()) first = design_updates.size() < mutant_updates.size() ? design_updates.size() : mutant_updates.size();
      $display("MUTANT SEQUENCE %s %s: design %0d updates and %0d credits, mutant %0d updates and %0d credits%s",
               output_name[0].substr(0, output_name[0].len() - 11),
               first < 0 && design_credits == mutant_credits ? "same" : "differs",
               design_updates.size(), design_credits, mutant_updates.size(), mutant_credits,
               first < 0 ? "" : $sformatf(", first differing update %0d", first));
    end
  end

endmodule

bind csa_port mutant_port_shadow u_mutant_shadow (
  .core_clk   (core_clk),
  .tm_clk     (tm_clk),
  .scan_clk   (scan_clk),
  .port_clk   (port_clk),
  .core_rst_n (core_rst_n),
  .port_rst_n (port_rst_n),
  .tm_data    (tm_data),
  .upd_ready  (upd_ready),
  .csr_req    (csr_req),
  .csr_write  (csr_write),
  .csr_addr   (csr_addr),
  .csr_wdata  (csr_wdata),
  .scan_mode  (scan_mode),
  .scan_en    (scan_en),
  .scan_in    (scan_in),
  .tm_credit  (tm_credit),
  .upd_valid  (upd_valid),
  .upd_voq    (upd_voq),
  .upd_delta  (upd_delta),
  .csr_ack    (csr_ack),
  .csr_err    (csr_err),
  .csr_rdata  (csr_rdata),
  .scan_out   (scan_out)
);
