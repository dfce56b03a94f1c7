// Mahaleb-CSA shared parameters

package csa_pkg;

  // Sizing
  localparam int COALESCE_DEPTH = 35;
  localparam int PORTS = 8;
  localparam int BANKS = 16;
  localparam int BEAT_CREDITS = 8;
  localparam int EVICT_QUEUE_DEPTH = 4;
  localparam int CROSSING_FIFO_DEPTH = 16;

  // Field widths
  localparam int VOQ_WIDTH = 12;
  localparam int EVENT_DELTA_WIDTH = 19;
  localparam int UPDATE_DELTA_WIDTH = 29;
  localparam int UPDATE_WIDTH = VOQ_WIDTH + UPDATE_DELTA_WIDTH;
  localparam int MERGE_DELTA_WIDTH = 32;
  localparam int OCCUPANCY_WIDTH = 28;
  localparam int BANK_DELTA_WIDTH = OCCUPANCY_WIDTH + 1;
  localparam int LEVEL_WIDTH = 3;
  localparam int WORD_ADDR_WIDTH = 7;
  localparam int RECORD_WIDTH = 16;
  localparam int FLIT_WIDTH = 256;

  // Bank slice
  localparam int THRESHOLDS = 7;
  localparam int WORDS = 128;
  localparam int RECORD_FIFO_DEPTH = 8;
  localparam int SRAM_WIDTH = 64;

  // Credit return after a port reset, in port_clk cycles
  localparam int CREDIT_START_DELAY = 16;

  // Register port time-out, in core_clk cycles
  localparam int CSR_TIMEOUT = 64;

  // Top register map, byte addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_LEVEL_THRESH_1 = 12'h010;
  localparam logic [11:0] ADDR_MEAS_CTRL = 12'h030;
  localparam logic [11:0] ADDR_MEAS_CYCLES = 12'h034;
  localparam logic [11:0] ADDR_MEAS_UPDATES = 12'h038;
  localparam logic [11:0] ADDR_MEAS_RECORDS = 12'h03C;
  localparam logic [11:0] ADDR_ENTRY_SELECT = 12'h040;
  localparam logic [11:0] ADDR_ENTRY_DATA = 12'h044;
  localparam logic [11:0] ADDR_PORT_BASE = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4353_4101;

  // Partition register map, word index
  localparam logic [5:0] REG_PORT_CTRL = 6'd0;
  localparam logic [5:0] REG_PORT_STATUS = 6'd1;
  localparam logic [5:0] REG_FLUSH = 6'd2;
  localparam logic [5:0] REG_FLUSH_PERIOD = 6'd3;
  localparam logic [5:0] REG_EVENT_COUNT = 6'd4;
  localparam logic [5:0] REG_TC_TOTAL_0 = 6'd8;

endpackage
