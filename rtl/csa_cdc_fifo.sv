// Crossing FIFO, port_clk to core_clk

module csa_cdc_fifo
  import csa_pkg::*;
(
  // Write side
  input  logic              write_clk,
  input  logic              write_rst_n,
  input  logic              scan_en,
  input  logic              write,
  input  logic [UPDATE_WIDTH-1:0]  write_data,
  output logic              full,
  output logic              write_side_empty,

  // Read side
  input  logic              read_clk,
  input  logic              read_rst_n,
  input  logic              read,
  output logic [UPDATE_WIDTH-1:0]  read_data,
  output logic              empty
);

  localparam int DEPTH = CROSSING_FIFO_DEPTH;
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  logic [DEPTH-1:0][UPDATE_WIDTH-1:0]  entry_q;
  logic [POINTER_WIDTH-1:0]     write_binary_q;
  logic [POINTER_WIDTH-1:0]     write_gray_q;
  logic [POINTER_WIDTH-1:0]     write_binary_next;
  logic [POINTER_WIDTH-1:0]     read_binary_q;
  logic [POINTER_WIDTH-1:0]     read_gray_q;
  logic [POINTER_WIDTH-1:0]     read_binary_next;
  logic [POINTER_WIDTH-1:0]     write_gray_synced;
  logic [POINTER_WIDTH-1:0]     read_gray_synced;
  logic [DEPTH-1:0]             entry_clk;

  // Write side
  assign write_binary_next = write_binary_q + POINTER_WIDTH'(write);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    csa_icg u_gate (
      .clk         (write_clk),
      .enable      (write && write_binary_q[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [UPDATE_WIDTH-1:0] data_q;

    always_ff @(posedge entry_clk[i]) begin
      data_q <= write_data;
    end

    assign entry_q[i] = data_q;
  end

  assign full = write_gray_q == {~read_gray_synced[POINTER_WIDTH-1:POINTER_WIDTH-2],
                                 read_gray_synced[POINTER_WIDTH-3:0]};
  assign write_side_empty = write_gray_q == read_gray_synced;

  // Read side
  assign read_binary_next = read_binary_q + POINTER_WIDTH'(read);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign read_data = entry_q[read_binary_q[ADDRESS_WIDTH-1:0]];
  assign empty = read_gray_q == write_gray_synced;

  // Synchronize the Gray pointers
  for (genvar b = 0; b < POINTER_WIDTH; b++) begin : g_pointer_sync
    csa_sync u_write_sync (
      .clk (read_clk),
      .d   (write_gray_q[b]),
      .q   (write_gray_synced[b])
    );

    csa_sync u_read_sync (
      .clk (write_clk),
      .d   (read_gray_q[b]),
      .q   (read_gray_synced[b])
    );
  end

  // Check only once a reset has been seen, because registers start random in gate-level runs
  logic write_reset_seen = 1'b0;

  always @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_reset_seen <= 1'b1;
    end
  end

  // Check that no word is written while full, so a word that the read side may
  // sample never changes; this stands behind the words' false hold paths
  always @(posedge write_clk) begin
    if (write_rst_n && write_reset_seen) begin
      assert (!(write && full));
    end
  end

endmodule
