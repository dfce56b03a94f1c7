// Traffic manager model for one TM bus

module csa_tb_tm #(
  parameter int PORT = 0
) (
  input  logic        core_clk,
  input  logic        tm_clk,
  input  logic        core_rst_n,
  input  logic        port_rst_n,
  input  logic        tm_credit,
  output logic [63:0] tm_data
);

  import csa_pkg::*;
  import csa_ref::*;
  import csa_tb_pkg::*;

  int reset_cycles = 0;
  int sync_count = 0;
  bit core_reset_seen = 0;

  initial tm_data = '0;

  // Show the credit pin to the test steps
  always @(tm_credit) tm_credit_now[PORT] = tm_credit;

  // Run on the clock that the partition's port_clk follows
  always @(negedge core_clk) if (!tm_line[PORT]) step();
  always @(negedge tm_clk) if (tm_line[PORT]) step();

  task automatic step();
    logic [63:0] data;

    // Hold the TM in reset with its partition. Only a port reset alone keeps
    // port_clk running, so only then must tm_credit read 0 throughout.
    if (!core_rst_n || !port_rst_n) begin
      if (core_rst_n && reset_cycles >= 2 && tm_credit) fail($sformatf("tm%0d_credit high while port_rst_n[%0d] is asserted", PORT, PORT));
      reset_cycles++;
      core_reset_seen |= !core_rst_n;
      sync_count = 0;
      tm_credits[PORT] = 0;
      tm_ready[PORT] = 0;
      tm_queue[PORT].delete();
      tm_data <= '0;
      return;
    end
    reset_cycles = 0;

    // Release at the third edge, as through a two-flop reset synchronizer
    if (sync_count < 3) begin
      sync_count++;
      if (tm_credit && !core_reset_seen) fail($sformatf("tm%0d_credit pulse while the TM is still in reset", PORT));
      tm_data <= '0;
      return;
    end
    core_reset_seen = 0;
    tm_ready[PORT] = 1;
    tm_cycles[PORT]++;

    // Count returned credits
    if (tm_credit) begin
      tm_credits[PORT]++;
      tm_credit_pulses[PORT]++;
      if (tm_credits[PORT] > BEAT_CREDITS) fail($sformatf("tm%0d holds %0d credits, more than %0d", PORT, tm_credits[PORT], BEAT_CREDITS));
    end

    // Send a beat while a credit is held
    data = '0;
    if (tm_generate[PORT] && tm_queue[PORT].size() == 0 && tm_credits[PORT] > 0) tm_queue[PORT].push_back(workload_beat(PORT));
    if (tm_queue[PORT].size() > 0 && !tm_switching[PORT] && core_cycle >= tm_not_before[PORT]
        && (tm_stop_at[PORT] < 0 || core_cycle < tm_stop_at[PORT]) && ($urandom_range(99) < tm_rate[PORT])) begin
      // An idle beat in the queue stands for one cycle of gap
      if (tm_queue[PORT][0] == '0) void'(tm_queue[PORT].pop_front());
      else if (tm_credits[PORT] > 0) begin
        data = tm_queue[PORT].pop_front();
        tm_credits[PORT]--;
        tm_beats[PORT]++;
        tm_events[PORT] += longint'(data[31]) + longint'(data[63]);
        accept_beat(PORT, data);
      end
    end
    tm_data <= data;
  endtask

endmodule
