// Behavioural model of fakeregfile_128x64

/* verilator lint_off BLKSEQ */
module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output     [63:0] rdata_out
);

  reg [63:0] mem [0:127];
  reg [63:0] read_value;
  reg [6:0]  read_word;
  reg [6:0]  write_word;
  reg [63:0] write_mask;
  reg        read_phase;
  reg        write_phase;
  reg [31:0] read_count;
  reg [31:0] read_serial;
  reg [31:0] corrupt_serial;
  reg        corrupt_valid;
  reg [63:0] corrupt_mask;

  initial begin
    read_phase = 1'b0;
    write_phase = 1'b0;
    read_count = 32'd0;
    read_serial = 32'd0;
    corrupt_serial = 32'd0;
    corrupt_valid = 1'b0;
    corrupt_mask = 64'd0;
  end

  // A read and a write of one word on one edge give unknown read data in the
  // bits that the write's mask selects, and the other bits read the stored data.
  // Both clocks come from one source, so a port whose high phase is still
  // running took its edge together with the other port. Phase flags change
  // at once so that the other port sees them within the same time step, and
  // everything that reaches rdata_out changes after the edge.
  always @(posedge rclk or negedge rclk) begin
    if (!rclk) begin
      read_phase = 1'b0;
    end else if (ren_in) begin
      read_word = raddr_in;
      read_phase = 1'b1;
      read_count = read_count + 32'd1;
      read_serial <= read_count;
      if (write_phase && write_word == raddr_in) begin
        read_value <= (mem[raddr_in] & ~write_mask) | ({64{1'bx}} & write_mask);
      end else begin
        read_value <= mem[raddr_in];
      end
    end
  end

  always @(posedge wclk or negedge wclk) begin
    if (!wclk) begin
      write_phase = 1'b0;
    end else if (wen_in) begin
      write_word = waddr_in;
      write_mask = wmask_in;
      write_phase = 1'b1;
      if (read_phase && read_word == waddr_in) begin
        corrupt_serial <= read_count;
        corrupt_mask <= wmask_in;
        corrupt_valid <= 1'b1;
      end
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read data holds until the next read
  assign rdata_out = (corrupt_valid && corrupt_serial == read_serial) ? ((read_value & ~corrupt_mask) | ({64{1'bx}} & corrupt_mask)) : read_value;

endmodule
/* verilator lint_on BLKSEQ */
