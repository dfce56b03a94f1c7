`timescale 1ns/10fs

// Bring-up order in four-state simulation
//
// Every partition is switched to line-locked mode after reset and bank initialization, before its first update,
// so that the egress bypass register, which has no reset, still holds unknown data through the whole
// line-locked run. Registers are then read with ahb_wdata unknown in each read's data phase, which AMBA AHB-Lite
// allows, since HWDATA is defined only in the data phase of a write. The RTL's immediate assertions must hold
// throughout: Icarus prints an ERROR line for each assertion whose expression is false or unknown, and the
// simulation script fails on any such line.

module bringup_tb;

  import csa_pkg::*;

  localparam string TEST = "bringup";
  localparam int WATCHDOG_NS = 400000;

  `include "csa_test_env.svh"

  // Read one register with the write data unknown in the data phase
  task automatic read_x(input logic [11:0] addr, output logic [31:0] data);
    bit resp;
    ahb(1'b0, addr, 32'hxxxx_xxxx, data, resp);
    if (resp) fail($sformatf("read of 0x%03x with ahb_wdata unknown answered ERROR", addr));
    if ($isunknown(data)) fail($sformatf("read of 0x%03x with ahb_wdata unknown returned 0x%08x", addr, data));
  endtask

  initial begin
    logic [31:0] data;

    // Reset all domains together and wait for INIT_DONE
    start();

    // Line-locked mode in every partition before any TM beat
    switch_all(1'b1);
    wait_core(200);

    // One beat with two events to each partition
    for (int p = 0; p < PORTS; p++) queue_beat(p, {tm_event(p * 16 + 1, 5), tm_event(p * 16 + 2, 7)});
    wait_sent("line-locked beats");
    wait_core(300);

    // Flush every partition, wait for FLUSH = 0x2, and switch back
    flush_all();
    switch_all(1'b0);
    wait_core(100);

    // Read each partition's registers with ahb_wdata unknown
    for (int p = 0; p < PORTS; p++) begin
      read_x(port_addr(p, REG_EVENT_COUNT), data);
      if (data !== 32'd2) fail($sformatf("partition %0d: EVENT_COUNT reads %0d, 2 expected", p, data));
      read_x(port_addr(p, REG_PORT_STATUS), data);
      if (data[1:0] !== 2'b00) fail($sformatf("partition %0d: PORT_STATUS reads 0x%08x, CLK_ACTIVE and SWITCH_BUSY 0 expected", p, data));
      read_x(port_addr(p, REG_FLUSH), data);
      if (data[1:0] !== 2'b10) fail($sformatf("partition %0d: FLUSH reads 0x%08x, 0x2 expected", p, data));
    end
    read_x(ADDR_STATUS, data);
    if (data[0] !== 1'b1) fail("STATUS.INIT_DONE reads 0 with ahb_wdata unknown");
    $display("%s: %0d partitions read with ahb_wdata unknown at %0t", TEST, PORTS, $realtime);

    wait_core(100);
    finish_test();
  end

endmodule
