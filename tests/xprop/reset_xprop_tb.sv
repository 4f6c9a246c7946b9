// Four-state reset bench

`timescale 1ns / 1ps

module reset_xprop_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real FABRIC_PERIOD = 2.0;
  localparam real FABRIC_PHASE = 0.37;

  // Each domain's outputs must be known from this rising edge of its clock with its reset low.
  // The raw core reset holds every clock gate open, so the first edge reaches the gated registers.
  localparam int CORE_RESET_EDGES = 1;
  localparam int FABRIC_RESET_EDGES = 1;

  // reset lengths and waits, in cycles of the reset's own clock
  localparam int POWER_UP_CYCLES = 12;
  localparam int MID_RESET_CYCLES = 4;
  localparam int FLUSH_POLLS = 40;
  localparam int REQUEST_CYCLES = 8;
  localparam int TILE_POLLS = 500;
  localparam int FILL_BEFORE_RESET = 20;
  localparam int SETTLE_CYCLES = 100;
  localparam int REPORTED_UNKNOWNS = 5;

  // register offsets and the descriptor of a small tile: M = 1, K = 32, E4M3
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_DESC = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_DONE = 12'h00C;
  localparam logic [31:0] SMALL_TILE = 32'h0001_0001;
  localparam int FLUSHING_BIT = 5;

  logic         clk;
  logic         rst_n;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  comal_mxu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_data  (fill_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The slave is alone on its bus, so its own ready ends each transfer. An unknown
  // ready is counted as a failure below and is not fed back.
  assign hready = hreadyout !== 1'b0;

  // clocks, asynchronous to each other
  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(FABRIC_PHASE);
    forever begin
      #(FABRIC_PERIOD / 2);
      hclk = ~hclk;
    end
  end

  // count each domain's edges in reset until its outputs must be known
  int  core_reset_edges;
  int  fabric_reset_edges;
  bit  core_checked;
  bit  fabric_checked;
  bit  core_reset_sampled;

  always @(posedge clk) begin
    core_reset_sampled = rst_n === 1'b0;
    if (rst_n === 1'b0 && !core_checked) begin
      core_reset_edges++;
      if (core_reset_edges >= CORE_RESET_EDGES) begin
        core_checked = 1'b1;
        $display("reset_xprop: %t: core outputs checked from here on", $realtime);
      end
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0 && !fabric_checked) begin
      fabric_reset_edges++;
      if (fabric_reset_edges >= FABRIC_RESET_EDGES) begin
        fabric_checked = 1'b1;
        $display("reset_xprop: %t: fabric outputs checked from here on", $realtime);
      end
    end
  end

  // Report a step of the run that went wrong
  int problems;

  function automatic void problem(string text);
    problems++;
    $display("reset_xprop: %t: %s", $realtime, text);
  endfunction

  // Report an unknown output, the first few of each kind in full
  int unknowns;
  int unknowns_by_name [string];

  function automatic void unknown(string name, logic [127:0] value);
    unknowns++;
    unknowns_by_name[name]++;
    if (unknowns_by_name[name] <= REPORTED_UNKNOWNS) begin
      $display("reset_xprop: %t: %s is unknown: %h", $realtime, name, value);
    end
  endfunction

  // check the core outputs in the middle of each cycle
  int result_beats_checked;

  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(fill_ready)) begin
        unknown("fill_ready", 128'(fill_ready));
      end
      if ($isunknown(res_valid)) begin
        unknown("res_valid", 128'(res_valid));
      end
      if (core_reset_sampled && (fill_ready === 1'b1 || res_valid === 1'b1)) begin
        problem($sformatf("fill_ready %b and res_valid %b after a clk edge that sampled rst_n low", fill_ready,
                          res_valid));
      end
      if ($isunknown(scan_out)) begin
        unknown("scan_out", 128'(scan_out));
      end
      if (res_valid === 1'b1) begin
        result_beats_checked++;
        if ($isunknown(res_data)) begin
          unknown("res_data", res_data);
        end
      end
    end
  end

  // check the fabric outputs, and the read data where a read's data phase ends
  bit read_data_phase;
  int reads_checked;

  always @(negedge hclk) begin
    if (fabric_checked) begin
      if ($isunknown(hreadyout)) begin
        unknown("hreadyout", 128'(hreadyout));
      end
      if ($isunknown(hresp)) begin
        unknown("hresp", 128'(hresp));
      end
    end
  end

  always @(posedge hclk) begin
    if (fabric_checked && read_data_phase && hready) begin
      reads_checked++;
      if ($isunknown(hrdata)) begin
        unknown("hrdata", 128'(hrdata));
      end
    end
    if (hready) begin
      read_data_phase = hresetn === 1'b1 && hsel && htrans[1] && !hwrite;
    end
  end

  // One AHB transfer: address phase, then the data phase until ready
  task automatic bus_transfer(logic [11:0] address, bit write, logic [31:0] data, output logic [31:0] read_data,
                              output logic error);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    do @(posedge hclk); while (!hready);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'd0;
    do @(posedge hclk); while (!hready);
    read_data = hrdata;
    error = hresp;
  endtask

  // Poll STATUS until the reset handshake has ended
  // The first read comes a few hclk cycles late, so that a core reset's request has crossed.
  task automatic wait_flush();
    logic [31:0] value;
    logic error;
    repeat (REQUEST_CYCLES) @(negedge hclk);
    for (int poll = 0; poll < FLUSH_POLLS; poll++) begin
      bus_transfer(ADDRESS_STATUS, 1'b0, 32'd0, value, error);
      if (value[FLUSHING_BIT] === 1'b0) begin
        $display("reset_xprop: %t: handshake over, STATUS %h", $realtime, value);
        return;
      end
    end
    problem($sformatf("FLUSHING still set after %0d reads", FLUSH_POLLS));
  endtask

  // Offer fill beats of small E4M3 values every cycle
  int beats_taken;

  always @(posedge clk) begin
    if (fill_valid === 1'b1 && fill_ready === 1'b1) begin
      beats_taken++;
    end
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      fill_data[8*lane +: 8] <= 8'h30 + 8'((beats_taken + lane) % 8);
    end
  end

  // Queue the small tile and wait until DONE counts it
  task automatic run_tile(logic [15:0] done_before);
    logic [31:0] value;
    logic error;
    bus_transfer(ADDRESS_DESC, 1'b1, SMALL_TILE, value, error);
    if (error !== 1'b0) begin
      problem($sformatf("descriptor write got response %b", error));
    end
    fill_valid = 1'b1;
    for (int poll = 0; poll < TILE_POLLS; poll++) begin
      bus_transfer(ADDRESS_DONE, 1'b0, 32'd0, value, error);
      if (value[15:0] === done_before + 16'd1) begin
        $display("reset_xprop: %t: tile done, %0d fill beats taken, %0d result beats", $realtime, beats_taken,
                 result_beats_checked);
        fill_valid = 1'b0;
        return;
      end
    end
    fill_valid = 1'b0;
    problem($sformatf("tile not done after %0d DONE reads", TILE_POLLS));
  endtask

  initial begin
    logic [31:0] value;
    logic error;

    // power up in reset, with every register unknown
    $timeformat(-9, 3, " ns", 0);
    rst_n = 1'b0;
    hresetn = 1'b0;
    fill_valid = 1'b0;
    res_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    $display("reset_xprop: both resets low from power-up");

    // release the fabric reset first, then the core reset
    repeat (POWER_UP_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    repeat (POWER_UP_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("reset_xprop: %t: both resets released", $realtime);
    wait_flush();
    bus_transfer(ADDRESS_ID, 1'b0, 32'd0, value, error);
    $display("reset_xprop: %t: ID %h", $realtime, value);
    res_ready = 1'b1;

    // one tile through every unit
    run_tile(16'd0);

    // a core reset while a second tile fills
    bus_transfer(ADDRESS_DESC, 1'b1, SMALL_TILE, value, error);
    fill_valid = 1'b1;
    repeat (FILL_BEFORE_RESET) @(negedge clk);
    rst_n = 1'b0;
    repeat (MID_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    fill_valid = 1'b0;
    $display("reset_xprop: %t: core reset in mid-fill", $realtime);
    wait_flush();

    // a fabric reset, then a last tile
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (MID_RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    $display("reset_xprop: %t: fabric reset", $realtime);
    wait_flush();
    bus_transfer(ADDRESS_DONE, 1'b0, 32'd0, value, error);
    run_tile(value[15:0]);
    repeat (SETTLE_CYCLES) @(negedge clk);

    // verdict
    $display("reset_xprop: %0d result beats and %0d read data phases checked", result_beats_checked, reads_checked);
    foreach (unknowns_by_name[name]) begin
      $display("reset_xprop: %s unknown in %0d samples", name, unknowns_by_name[name]);
    end
    if (problems != 0 || !core_checked || !fabric_checked || result_beats_checked == 0 || reads_checked == 0) begin
      $error("reset_xprop: FAIL, %0d steps went wrong or the run did not reach every check", problems);
    end else if (unknowns != 0) begin
      $error("reset_xprop: FAIL, %0d unknown samples", unknowns);
    end else begin
      $display("reset_xprop: PASS");
    end
    $finish;
  end

endmodule
