// Register file 128x64, one read and one write port

module comal_sram_1r1w128x64 (
  input  logic        clk,
  input  logic        scan_mode,
`ifdef COMAL_LOW_POWER
  input  logic        scan_en,
`endif
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic macro_read_enable;
  logic macro_write_enable;

  // disable both ports during scan
  assign macro_read_enable = read_enable & ~scan_mode;
  assign macro_write_enable = write_enable & ~scan_mode;

`ifdef COMAL_LOW_POWER
  logic read_clk;
  logic write_clk;

  // Gate each clock pin, because the macro draws power on every edge whatever its port enable. The enables
  // must come straight from registers, so that each gate passes exactly the edges on which its port would
  // have sampled the enable high.
  comal_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (macro_read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  comal_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (macro_write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

`endif
  // write whole words
  fakeregfile_128x64 u_macro (
`ifdef COMAL_LOW_POWER
    .rclk      (read_clk),
    .wclk      (write_clk),
`else
    .rclk      (clk),
    .wclk      (clk),
`endif
    .ren_in    (macro_read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (macro_write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
