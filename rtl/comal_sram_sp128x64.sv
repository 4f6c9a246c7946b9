// Single-port 128x64 SRAM

module comal_sram_sp128x64
  import comal_pkg::*;
(
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic chip_enable;
  logic macro_clk;

  // A bank holds half a 256-word segment, which is enough only where a k-step of B takes two words.
  if (SEGMENT_STEPS > 128) begin : g_segment_too_long
    $error("comal_sram_sp128x64: a segment of %0d steps needs 256 words; COMAL_A_BANK_128 requires more than 8 outputs", SEGMENT_STEPS);
  end

  // disable the macro during scan
  assign chip_enable = enable & ~scan_mode;

  // Gate the clock pin, because the macro draws power on every edge whatever its chip enable. The enable
  // must come straight from a register, so that the gate passes exactly the edges on which the macro would
  // have sampled it high.
  comal_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address[6:0]),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // check the upper half is never addressed
  upper_half_unused: assert property (@(posedge clk) enable |-> !address[7]);

endmodule
