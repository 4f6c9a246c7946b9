// Single-port 256x64 SRAM

module comal_sram_sp256x64 (
  input  logic        clk,
  input  logic        scan_mode,
`ifdef COMAL_LOW_POWER
  input  logic        scan_en,
`endif
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic chip_enable;

  // disable the macro during scan
  assign chip_enable = enable & ~scan_mode;

`ifdef COMAL_LOW_POWER
  logic macro_clk;

  // Gate the clock pin, because the macro draws power on every edge whatever its chip enable. The enable
  // must come straight from a register, so that the gate passes exactly the edges on which the macro would
  // have sampled it high.
  comal_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

`endif
  fakeram_256x64 u_macro (
`ifdef COMAL_LOW_POWER
    .clk     (macro_clk),
`else
    .clk     (clk),
`endif
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
