// Bank slice

module csa_bank
  import csa_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // Operation from the crossbar
  input  logic                         op_valid,
  input  logic [WORD_ADDR_WIDTH-1:0]   op_word,
  input  logic                         op_half,
  input  logic [MERGE_DELTA_WIDTH-1:0] op_delta,
  input  logic                         op_probe,
  output logic [1:0]                   credit_return,

  input  logic [OCCUPANCY_WIDTH-1:0] thresholds [THRESHOLDS],

  // Record FIFO head
  output logic                    record_valid,
  output logic [RECORD_WIDTH-2:0] record_data,
  input  logic                    record_ready,

  // Entry probe result
  output logic                       probe_done,
  output logic [LEVEL_WIDTH-1:0]     probe_level,
  output logic [OCCUPANCY_WIDTH-1:0] probe_occupancy,

  output logic init_done
);

  localparam int ENTRY_WIDTH = LEVEL_WIDTH + OCCUPANCY_WIDTH;
  localparam int FIFO_WIDTH = LEVEL_WIDTH + WORD_ADDR_WIDTH + 1;
  localparam int INDEX_WIDTH = $clog2(2 * WORDS);
  localparam logic [3:0] BANK = 4'(BANK_INDEX);
  localparam logic [OCCUPANCY_WIDTH-1:0] OCCUPANCY_MAX = '1;

  // Issue register (T5)
  logic                         issue_valid;
  logic [WORD_ADDR_WIDTH-1:0]   issue_word;
  logic                         issue_half;
  logic [MERGE_DELTA_WIDTH-1:0] issue_delta;
  logic                         issue_probe;

  // Operand register (T6)
  logic                        operand_valid;
  logic [WORD_ADDR_WIDTH-1:0]  operand_word;
  logic                        operand_half;
  logic [WORD_ADDR_WIDTH+1:0]  operand_tag_inverted;
  logic [BANK_DELTA_WIDTH-1:0] operand_delta;
  logic                        operand_probe;
  logic [OCCUPANCY_WIDTH-1:0]  operand_base;
  logic [LEVEL_WIDTH-1:0]      operand_level;
  logic                        operand_match;

  // Result register (T7)
  logic                       result_valid;
  logic [WORD_ADDR_WIDTH-1:0] result_word;
  logic                       result_half;
  logic                       result_probe;
  logic [OCCUPANCY_WIDTH-1:0] result_occupancy;
  logic [LEVEL_WIDTH-1:0]     result_level;

  // Last write
  logic                       written_valid;
  logic [WORD_ADDR_WIDTH-1:0] written_word;
  logic                       written_half;
  logic [WORD_ADDR_WIDTH:0]   written_address_inverted;
  logic [ENTRY_WIDTH-1:0]     written_entry;

  // SRAM pins
  logic                       sram_read_enable;
  logic [SRAM_WIDTH-1:0]      sram_read_data;
  logic                       sram_write_enable;
  logic [WORD_ADDR_WIDTH-1:0] sram_write_word;
  logic [SRAM_WIDTH-1:0]      sram_write_data;
  logic [SRAM_WIDTH-1:0]      sram_write_mask;

  // Initialization
  logic                   init_active;
  logic [INDEX_WIDTH-1:0] init_index;
  logic                   init_step;
  logic                   init_write;

  // Records
  logic                               new_record_valid;
  logic                               new_record_init;
  logic [FIFO_WIDTH-1:0]              new_record;
  logic                               fifo_push;
  logic                               fifo_pop;
  logic                               fifo_valid;
  logic [FIFO_WIDTH-1:0]              fifo_head;
  logic [FIFO_WIDTH-1:0]              record_head;
  logic [$clog2(RECORD_FIFO_DEPTH):0] fifo_count;

  // Capture the operation at the bank
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_word <= op_word;
    issue_half <= op_half;
    issue_delta <= op_delta;
    issue_probe <= op_probe;
  end

  // Read the word on the edge that loads the issue register, since the
  // crossbar drives the address
  assign sram_read_enable = op_valid;

  csa_sram u_sram (
    .clk     (clk),
    .rd_en   (sram_read_enable),
    .rd_addr (op_word),
    .rd_data (sram_read_data),
    .wr_en   (sram_write_enable),
    .wr_addr (sram_write_word),
    .wr_data (sram_write_data),
    .wr_mask (sram_write_mask)
  );

  // Clamp the merged delta to the occupancy range, which leaves every result unchanged
  localparam int CLAMP_TOP = MERGE_DELTA_WIDTH - 1;
  localparam int CLAMP_LOW = BANK_DELTA_WIDTH - 1;

  logic [BANK_DELTA_WIDTH-1:0] clamped_delta;

  always_comb begin
    clamped_delta = issue_delta[BANK_DELTA_WIDTH-1:0];
    if (issue_delta[CLAMP_TOP:CLAMP_LOW] != '0 && issue_delta[CLAMP_TOP:CLAMP_LOW] != '1) begin
      clamped_delta = {issue_delta[CLAMP_TOP], {(BANK_DELTA_WIDTH - 1){!issue_delta[CLAMP_TOP]}}};
    end
  end

  // T5: forward from the operations two and three ahead
  // The operation three ahead writes its entry on the edge that samples this
  // read, so those SRAM bits are unusable and the written register stands in.
  // A write to the other entry of the word leaves this entry's bits intact.
  logic                   read_entry_written;
  logic [ENTRY_WIDTH-1:0] read_entry;
  logic                   read_match_one;
  logic                   read_match_two;
  logic                   unused_spare_bits;

  assign unused_spare_bits = sram_read_data[SRAM_WIDTH-1] ^ sram_read_data[ENTRY_WIDTH];
  assign read_entry_written = written_valid & (written_word == issue_word) & (written_half == issue_half);

  always_comb begin
    if (read_entry_written) begin
      read_entry = written_entry;
    end else if (issue_half) begin
      read_entry = sram_read_data[SRAM_WIDTH-2:SRAM_WIDTH/2];
    end else begin
      read_entry = sram_read_data[ENTRY_WIDTH-1:0];
    end
  end

  assign read_match_one = operand_valid & (operand_word == issue_word) & (operand_half == issue_half);
  assign read_match_two = result_valid & (result_word == issue_word) & (result_half == issue_half);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_tag_inverted <= ~{issue_word, issue_half, issue_probe};
    operand_delta <= clamped_delta;
    operand_base <= read_match_two ? result_occupancy : read_entry[OCCUPANCY_WIDTH-1:0];
    operand_level <= read_entry[ENTRY_WIDTH-1:OCCUPANCY_WIDTH];
    operand_match <= read_match_one;
  end

  // The word, half and probe flag pass between flops unchanged, so they are
  // kept inverted here and in the written register. The kit's flops have only
  // a QN output, and this takes out an inverter on every bit of each hop.
  assign {operand_word, operand_half, operand_probe} = ~operand_tag_inverted;

  // T6 loop: two-way select and saturating add
  logic [OCCUPANCY_WIDTH-1:0] loop_base;
  logic [OCCUPANCY_WIDTH+1:0] loop_sum;
  logic [OCCUPANCY_WIDTH-1:0] loop_result;

  assign loop_base = operand_match ? result_occupancy : operand_base;
  assign loop_sum = {2'b00, loop_base} + {operand_delta[BANK_DELTA_WIDTH-1], operand_delta};

  always_comb begin
    loop_result = loop_sum[OCCUPANCY_WIDTH-1:0];
    if (loop_sum[OCCUPANCY_WIDTH+1]) begin
      loop_result = '0;
    end else if (loop_sum[OCCUPANCY_WIDTH]) begin
      loop_result = OCCUPANCY_MAX;
    end
  end

  // T6 and T7: a write of the same entry brings its level
  logic operand_entry_written;

  assign operand_entry_written = written_valid & (written_word == operand_word) & (written_half == operand_half);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_word <= operand_word;
    result_half <= operand_half;
    result_probe <= operand_probe;
    result_occupancy <= loop_result;
    result_level <= operand_entry_written ? written_entry[ENTRY_WIDTH-1:OCCUPANCY_WIDTH] : operand_level;
  end

  logic                   result_entry_written;
  logic [LEVEL_WIDTH-1:0] old_level;
  logic [LEVEL_WIDTH-1:0] new_level;
  logic                   update_write;
  logic                   level_change;

  assign result_entry_written = written_valid & (written_word == result_word) & (written_half == result_half);
  assign old_level = result_entry_written ? written_entry[ENTRY_WIDTH-1:OCCUPANCY_WIDTH] : result_level;

  // Count the thresholds met
  always_comb begin
    new_level = '0;
    for (int k = 0; k < THRESHOLDS; k++) begin
      if (result_occupancy >= thresholds[k]) begin
        new_level = new_level + 1'b1;
      end
    end
  end

  assign update_write = result_valid & !result_probe;
  assign level_change = new_level != old_level;

  // Write at the end of T7; both halves carry the entry and the mask picks
  // one, except that initialization clears both
  logic [ENTRY_WIDTH-1:0] write_entry;

  assign write_entry = init_write ? '0 : {new_level, result_occupancy};
  assign sram_write_enable = update_write | init_write;
  assign sram_write_word = init_write ? init_index[INDEX_WIDTH-1:1] : result_word;
  assign sram_write_data = {1'b0, write_entry, 1'b0, write_entry};
  assign sram_write_mask = {{SRAM_WIDTH/2{init_write | result_half}}, {SRAM_WIDTH/2{init_write | !result_half}}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= update_write;
    end
  end

  // The written register also carries the initialization record, since no
  // operation runs while the banks initialize
  always_ff @(posedge clk) begin
    if (init_step) begin
      written_address_inverted <= ~init_index;
    end else begin
      written_address_inverted <= ~{result_word, result_half};
    end
    written_entry <= {result_probe ? old_level : new_level, result_occupancy};
  end

  assign {written_word, written_half} = ~written_address_inverted;

  // Clear every word once after reset, with room for both level-0 records
  logic [$clog2(RECORD_FIFO_DEPTH):0] record_slots_used;

  assign record_slots_used = fifo_count + {{$clog2(RECORD_FIFO_DEPTH){1'b0}}, new_record_valid};
  assign init_step = init_active & (init_index[0] | (record_slots_used <= 4'(RECORD_FIFO_DEPTH - 2)));
  assign init_write = init_step & !init_index[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_active <= 1'b1;
      init_index <= '0;
      init_done <= 1'b0;
    end else begin
      if (init_step) begin
        init_index <= init_index + 1'b1;
        if (init_index == '1) begin
          init_active <= 1'b0;
        end
      end
      if (!init_active && !record_valid) begin
        init_done <= 1'b1;
      end
    end
  end

  // T8: pass a new record straight on while the FIFO is empty, else queue it.
  // Credits bound records and operations by the FIFO depth, so the new
  // record never has to hold.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      new_record_valid <= 1'b0;
      new_record_init <= 1'b0;
    end else begin
      new_record_valid <= (update_write & level_change) | init_step;
      new_record_init <= init_step;
    end
  end

  assign new_record = {written_entry[ENTRY_WIDTH-1:OCCUPANCY_WIDTH] & {LEVEL_WIDTH{!new_record_init}}, written_word, written_half};

  assign record_valid = fifo_valid | new_record_valid;
  assign fifo_pop = fifo_valid & record_ready;
  assign fifo_push = new_record_valid & (fifo_valid | !record_ready);

  csa_record_fifo #(
    .WIDTH (FIFO_WIDTH),
    .DEPTH (RECORD_FIFO_DEPTH)
  ) u_record_fifo (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (fifo_push),
    .push_data  (new_record),
    .pop        (fifo_pop),
    .head_valid (fifo_valid),
    .head_data  (fifo_head),
    .count      (fifo_count)
  );

  assign record_head = fifo_valid ? fifo_head : new_record;

  // Rebuild the VOQ from bank, word and half
  logic [LEVEL_WIDTH-1:0]     head_level;
  logic [WORD_ADDR_WIDTH-1:0] head_word;
  logic [2:0]                 head_class;
  logic [3:0]                 head_device_low;

  assign {head_level, head_word} = record_head[FIFO_WIDTH-1:1];
  assign head_class = {head_word[1:0], record_head[0]};
  assign head_device_low = BANK ^ {head_class, 1'b0};
  assign record_data = {head_level, head_word[WORD_ADDR_WIDTH-1:2], head_device_low, head_class};

  // Return a credit for each operation done without a record and each record
  // sent. The level decides only the registered record flag, so an operation
  // without a record returns its credit from T8, and the threshold compare
  // ends on local registers.
  logic operation_no_record;
  logic record_sent;

  assign operation_no_record = probe_done | (written_valid & !new_record_valid);
  assign record_sent = record_valid & record_ready & init_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= 2'd0;
    end else begin
      credit_return <= {1'b0, operation_no_record} + {1'b0, record_sent};
    end
  end

  // Probe result: a probe writes nothing, so the written register carries
  // its stored level and occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probe_done <= 1'b0;
    end else begin
      probe_done <= result_valid & result_probe;
    end
  end

  assign {probe_level, probe_occupancy} = written_entry;

endmodule
