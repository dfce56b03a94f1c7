// Fabric interface receiver

module csa_tb_fc (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [255:0] fc_data,
  input  logic         fc_valid,
  output logic         fc_ready
);

  import csa_pkg::*;
  import csa_ref::*;
  import csa_tb_pkg::*;

  int reset_cycles = 0;
  bit held = 0;
  logic [255:0] held_data = '0;
  int burst = 0;

  initial fc_ready = 1'b0;

  always @(negedge core_clk) begin
    logic ready;

    // Expect no flit while the core is in reset
    if (!core_rst_n) begin
      if (reset_cycles >= 2 && fc_valid) fail("fc_valid high while core_rst_n is asserted");
      reset_cycles++;
      held = 0;
      fc_ready <= 1'b0;
    end else begin
      reset_cycles = 0;

      // Choose ready for the coming edge
      case (fc_mode)
        FC_ALWAYS: ready = 1'b1;
        FC_RANDOM: ready = ($urandom_range(99) < fc_percent);
        FC_LOW: ready = 1'b0;
        default: begin
          if (burst == 0) burst = $urandom_range(40, 1);
          burst--;
          ready = (burst % 2 == 0) ? ($urandom_range(99) < fc_percent) : 1'b0;
        end
      endcase
      fc_ready = ready;

      // Keep a flit stable until it is taken
      if (held && (!fc_valid || fc_data !== held_data)) fail("fc_valid or fc_data changed before the flit was taken");
      held = 0;
      if (fc_valid) begin
        if ($isunknown(fc_data)) fail("fc_data has unknown bits with fc_valid high");
        if (ready) begin
          take_flit(fc_data);
          fc_last_cycle = core_cycle;
        end else begin
          held = 1;
          held_data = fc_data;
        end
      end
    end
  end

endmodule
