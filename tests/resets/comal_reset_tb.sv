// Reset corner bench

`timescale 1ns / 1ps

module comal_reset_tb;

  // register offsets and STATUS fields
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_DESC = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_DONE = 12'h00C;
  localparam int BUSY_BIT = 4;
  localparam int FLUSHING_BIT = 5;
  localparam int DROPPED_BIT = 8;

  // reset lengths and waits, in cycles of the named clock
  localparam int POWER_UP_CYCLES = 12;
  localparam int ASSERT_DELAY_EDGES = 8;
  localparam int FLUSH_WAIT_CYCLES = 11;
  localparam int SCHEDULE_LEAD_CYCLES = 8;
  localparam int WATCH_CYCLES = 200;
  localparam int STALL_BEATS = 10;

  // poll limits and reporting
  localparam int FLUSH_POLLS = 40;
  localparam int DONE_POLLS = 400;
  localparam int BUSY_POLLS = 100;
  localparam int REPORTED_PROBLEMS = 40;
  localparam real WATCHDOG_NS = 200000.0;

  // check tile, the first of the reference cases with M = 8 and K = 32
  localparam int CASE_WORDS = 16384;
  localparam int CHECK_ROWS = 8;
  localparam int CHECK_DEPTH = 32;
  localparam int TILE_BEATS = 2 * CHECK_DEPTH;
  localparam int RESULT_BEATS = (CHECK_ROWS * 10 + 3) / 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [127:0] fill_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [127:0] res_data;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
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
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // the slave is alone on its bus
  assign hready = hreadyout !== 1'b0;

  // run selection and clocks
  string  test_name;
  int     seed;
  int     only_case = -1;
  string  case_path = "tests/cases/formats.hex";
  real    core_period_ns = 1.111;
  real    fabric_period_ns = 2.0;
  real    fabric_phase_ns = 0.37;
  longint core_period_ps;
  longint core_high_ps;
  longint fabric_period_ps;
  longint fabric_high_ps;
  longint fabric_phase_ps;
  longint fabric_first_rise_ps;

  // Report a check that failed, with the case that was running
  int    problems;
  string case_label = "power-up";

  function automatic void problem(string text);
    problems++;
    if (problems <= REPORTED_PROBLEMS) begin
      $display("reset_corner: FAIL at %t in %s: %s", $realtime, case_label, text);
    end
  endfunction

  // Schedule drives in whole picoseconds against the clock generators
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until(longint target_ps, string what);
    longint now;
    now = now_ps();
    if (target_ps < now) begin
      problem($sformatf("%s was due at %0d ps, already past", what, target_ps));
    end else if (target_ps > now) begin
      #(real'(target_ps - now) / 1000.0);
    end
  endtask

  function automatic longint rise_at_or_after(longint time_ps, longint first_ps, longint period_ps);
    if (time_ps <= first_ps) begin
      return first_ps;
    end
    return first_ps + ((time_ps - first_ps + period_ps - 1) / period_ps) * period_ps;
  endfunction

  function automatic longint rise_at_or_before(longint time_ps, longint first_ps, longint period_ps);
    return first_ps + ((time_ps - first_ps) / period_ps) * period_ps;
  endfunction

  // Take the check tile out of the reference cases
  logic [127:0] case_words [CASE_WORDS];
  logic [127:0] tile_fill [TILE_BEATS];
  logic [127:0] tile_result [RESULT_BEATS];
  logic [31:0]  tile_descriptor;

  task automatic load_check_tile();
    logic [127:0] header;
    int position;
    int k;
    int beats;
    $readmemh(case_path, case_words);
    if (case_words[0][127:96] !== 32'h434D_4341) begin
      problem($sformatf("case file %s is missing or has no header", case_path));
      return;
    end
    position = 1;
    for (int tile = 0; tile < int'(case_words[0][63:32]); tile++) begin
      header = case_words[position];
      k = int'(header[63:32]);
      beats = int'(header[95:64]);
      if (header[127:112] !== 16'hCA5E || position + 1 + 2 * k + beats > CASE_WORDS) begin
        problem($sformatf("case file %s: bad header of tile %0d", case_path, tile));
        return;
      end
      if (k == CHECK_DEPTH && int'(header[3:0]) == CHECK_ROWS && beats == RESULT_BEATS) begin
        tile_descriptor = header[31:0];
        for (int beat = 0; beat < TILE_BEATS; beat++) begin
          tile_fill[beat] = case_words[position + 1 + beat];
        end
        for (int beat = 0; beat < RESULT_BEATS; beat++) begin
          tile_result[beat] = case_words[position + 1 + TILE_BEATS + beat];
        end
        $display("reset_corner: check tile %0d of %s, descriptor %h", tile, case_path, tile_descriptor);
        return;
      end
      position += 1 + 2 * k + beats;
    end
    problem($sformatf("case file %s has no tile with M = %0d and K = %0d", case_path, CHECK_ROWS, CHECK_DEPTH));
  endtask

  // clk domain monitors
  // A clk edge that samples rst_n low keeps both port flags at 0 behind it, and so do the
  // first two edges that sample it high again.
  int     clk_edges;
  int     quiet_edges_left;
  bit     ports_quiet;
  bit     fill_closed = 1'b1;
  bit     core_reset_seen;
  longint core_low_edge_ps;
  longint core_release_edge_ps;
  int     core_low_edges;
  int     core_high_edges;
  int     core_high_run;
  int     quiet_samples;

  always @(posedge clk) begin
    clk_edges++;
    if (rst_n !== 1'b1) begin
      if (!core_reset_seen) begin
        core_low_edge_ps = now_ps();
        core_low_edges = 0;
        core_high_run = core_high_edges;
      end
      core_high_edges = 0;
      core_reset_seen = 1'b1;
      core_low_edges++;
      ports_quiet = 1'b1;
      quiet_edges_left = 2;
    end else begin
      if (core_reset_seen) begin
        core_release_edge_ps = now_ps();
      end
      core_reset_seen = 1'b0;
      core_high_edges++;
      ports_quiet = quiet_edges_left > 0;
      if (quiet_edges_left > 0) begin
        quiet_edges_left--;
      end
    end
  end

  always @(negedge clk) begin
    if (ports_quiet) begin
      quiet_samples++;
      if (fill_ready !== 1'b0 || res_valid !== 1'b0) begin
        problem($sformatf("fill_ready %b and res_valid %b after clk edge %0d, which %s", fill_ready, res_valid,
                          clk_edges, core_reset_seen ? "sampled rst_n low" : "is one of the two after the release"));
      end
    end
    if (fill_closed && !ports_quiet && fill_ready !== 1'b0) begin
      problem($sformatf("fill_ready %b after clk edge %0d with no descriptor queued since the reset", fill_ready,
                        clk_edges));
    end
  end

  // hclk domain monitors
  // The write pointer keeps its value at an edge that samples hresetn low, or a flush
  // handshake clears it, but no descriptor is queued there.
  int         hclk_edges;
  bit         fabric_reset_sampled;
  bit         fabric_reset_seen;
  longint     fabric_release_edge_ps;
  int         fabric_low_edges;
  logic [2:0] write_pointer_before;
  int         pointer_samples;

  always @(posedge hclk) begin
    hclk_edges++;
    fabric_reset_sampled = hresetn !== 1'b1;
    write_pointer_before = dut.u_regs.queue_write_gray;
    if (fabric_reset_sampled) begin
      if (!fabric_reset_seen) begin
        fabric_low_edges = 0;
      end
      fabric_reset_seen = 1'b1;
      fabric_low_edges++;
    end else begin
      if (fabric_reset_seen) begin
        fabric_release_edge_ps = now_ps();
      end
      fabric_reset_seen = 1'b0;
    end
  end

  always @(negedge hclk) begin
    if (fabric_reset_sampled) begin
      pointer_samples++;
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        problem($sformatf("hreadyout %b and hresp %b after hclk edge %0d, which sampled hresetn low", hreadyout, hresp,
                          hclk_edges));
      end
      if (dut.u_regs.queue_write_gray !== write_pointer_before && dut.u_regs.queue_write_gray !== 3'd0) begin
        problem($sformatf("write pointer moved from %b to %b at hclk edge %0d, which sampled hresetn low",
                          write_pointer_before, dut.u_regs.queue_write_gray, hclk_edges));
      end
    end
  end

  // Offer the check tile's beats up to a limit
  int fill_index;
  int fill_limit;

  always @(posedge clk) begin
    if (fill_valid && fill_ready === 1'b1) begin
      fill_index++;
    end
  end

  always @(negedge clk) begin
    fill_valid = fill_index < fill_limit;
    fill_data = fill_valid ? tile_fill[fill_index] : '0;
  end

  // compare result beats with the reference
  int result_index;
  bit results_open;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && res_valid === 1'b1 && res_ready) begin
      if (!results_open) begin
        problem($sformatf("result beat %h with no tile running", res_data));
      end else if (result_index >= RESULT_BEATS) begin
        problem($sformatf("result beat %0d of a tile of %0d: %h", result_index, RESULT_BEATS, res_data));
      end else if (res_data !== tile_result[result_index]) begin
        problem($sformatf("result beat %0d is %h, expected %h", result_index, res_data, tile_result[result_index]));
      end
      result_index++;
    end
  end

  // Start the design's assertions once the power-up reset has reached every register.
  // A two-state start can power core_reset_n up at 1, and their disable terms would then
  // let them check random state at the first edges.
  initial begin
    $assertoff(0, dut);
    repeat (ASSERT_DELAY_EDGES) @(posedge clk);
    $asserton(0, dut);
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

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    logic error;
    bus_transfer(address, 1'b0, 32'd0, value, error);
    if (error !== 1'b0) begin
      problem($sformatf("read of %h got response %b", address, error));
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] value;
    logic error;
    bus_transfer(address, 1'b1, data, value, error);
    if (error !== 1'b0) begin
      problem($sformatf("write of %h to %h got response %b", data, address, error));
    end
  endtask

  // Wait until the reset handshake is over, then check an empty queue
  task automatic wait_flush(output logic [31:0] status);
    repeat (FLUSH_WAIT_CYCLES) @(negedge hclk);
    for (int poll = 0; poll < FLUSH_POLLS; poll++) begin
      read_register(ADDRESS_STATUS, status);
      if (status[FLUSHING_BIT] === 1'b0) begin
        if (status[2:0] !== 3'd0) begin
          problem($sformatf("LEVEL %0d after the handshake", status[2:0]));
        end
        return;
      end
    end
    problem($sformatf("FLUSHING still set after %0d reads", FLUSH_POLLS));
  endtask

  task automatic expect_field(string name, logic [31:0] value, logic [31:0] expected);
    if (value !== expected) begin
      problem($sformatf("%s reads %h, expected %h", name, value, expected));
    end
  endtask

  task automatic expect_done(int expected);
    logic [31:0] value;
    read_register(ADDRESS_DONE, value);
    expect_field("DONE", value, 32'(expected));
  endtask

  // Wait until the core has finished every tile it took
  task automatic wait_idle();
    logic [31:0] status;
    for (int poll = 0; poll < BUSY_POLLS; poll++) begin
      read_register(ADDRESS_STATUS, status);
      if (status[BUSY_BIT] === 1'b0 && status[2:0] === 3'd0) begin
        return;
      end
    end
    problem($sformatf("STATUS %h after %0d reads, expected an idle core and an empty queue", status, BUSY_POLLS));
  endtask

  task automatic wait_done(int expected);
    logic [31:0] value;
    for (int poll = 0; poll < DONE_POLLS; poll++) begin
      read_register(ADDRESS_DONE, value);
      if (value === 32'(expected)) begin
        return;
      end
    end
    problem($sformatf("DONE reads %h after %0d reads, expected %0d", value, DONE_POLLS, expected));
  endtask

  // Queue the check tile and offer its first beats
  task automatic start_tile(int beats);
    wait (fill_valid === 1'b0);
    fill_index = 0;
    fill_limit = beats;
    result_index = 0;
    results_open = 1'b1;
    fill_closed = 1'b0;
    write_register(ADDRESS_DESC, tile_descriptor);
  endtask

  // Run the check tile to the end and compare every result beat
  task automatic finish_tile(int done_before);
    fill_limit = TILE_BEATS;
    wait_done(done_before + 1);
    if (fill_index != TILE_BEATS || result_index != RESULT_BEATS) begin
      problem($sformatf("%0d fill beats and %0d result beats taken, expected %0d and %0d", fill_index, result_index,
                        TILE_BEATS, RESULT_BEATS));
    end
    wait_idle();
    results_open = 1'b0;
  endtask

  task automatic run_tile(int done_before);
    start_tile(TILE_BEATS);
    finish_tile(done_before);
  endtask

  // Queue a tile and stall its fill, so that it has been taken and is still running
  task automatic start_running_tile(int queued_behind);
    logic [31:0] status;
    start_tile(STALL_BEATS);
    for (int cycle = 0; cycle < 10 * TILE_BEATS && fill_index < STALL_BEATS; cycle++) begin
      @(negedge clk);
    end
    if (fill_index != STALL_BEATS) begin
      problem($sformatf("running tile took %0d of %0d beats", fill_index, STALL_BEATS));
    end
    for (int index = 0; index < queued_behind; index++) begin
      write_register(ADDRESS_DESC, tile_descriptor);
    end
    read_register(ADDRESS_STATUS, status);
    expect_field("STATUS", status, 32'h10 | 32'(queued_behind));
  endtask

  // Apply both resets together, as at power-up
  task automatic both_resets();
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (POWER_UP_CYCLES) @(negedge hclk);
  endtask

  // Check STATUS and DONE once both resets have ended
  task automatic check_recovered();
    logic [31:0] status;
    wait_flush(status);
    expect_field("STATUS", status, 32'd0);
    expect_done(0);
  endtask

  // power-up from a random or forced start, then a tile
  task automatic test_power_up(bit forced);
    logic [31:0] value;
    $display("reset_corner: power-up values: fill_ready %b, res_valid %b, fill and drain gate enables %b %b",
             fill_ready, res_valid, dut.u_seq.gate_enable[comal_pkg::GATE_FILL],
             dut.u_seq.gate_enable[comal_pkg::GATE_DRAIN]);
    if (forced) begin
      force dut.u_seq.gate_enable = '0;
      force dut.u_feed.fill_ready = 1'b1;
      force dut.u_drain.res_valid = 1'b1;
      #(core_high_ps / 4000.0);
      release dut.u_seq.gate_enable;
      release dut.u_feed.fill_ready;
      release dut.u_drain.res_valid;
      $display("reset_corner: %t: clock-gate enables forced to 0, fill_ready and res_valid to 1", $realtime);
    end
    @(posedge clk);
    @(negedge clk);
    $display("reset_corner: %t: after clk edge 1: fill_ready %b, res_valid %b", $realtime, fill_ready, res_valid);
    power_up_release();
    $display("reset_corner: %t: handshake over, ports checked after %0d clk and %0d hclk edges in reset", $realtime,
             quiet_samples, pointer_samples);
    read_register(ADDRESS_ID, value);
    expect_field("ID[31:16]", value >> 16, 32'h434D);
    run_tile(0);
    $display("reset_corner: %t: tile done after power-up", $realtime);
  endtask

  // A DESC write whose wait state ends at an edge that samples hresetn low
  task automatic test_desc_in_reset();
    logic [31:0] status;
    int done_count;
    int variant;
    int queued;
    int low_cycles;

    power_up_release();
    done_count = 0;
    variant = 0;
    // level -1 is an idle core, the others a running tile with that many descriptors behind it
    for (int level = -1; level <= 3; level++) begin
      for (int length = 0; length < 2; length++) begin
        queued = level < 0 ? 0 : level;
        low_cycles = length == 0 ? 1 : 3;
        if (only_case >= 0 && variant != only_case) begin
          variant++;
          continue;
        end
        case_label = $sformatf("case %0d", variant);
        $display("reset_corner: %t: case %0d: %s, %0d queued, hresetn low for %0d hclk edges", $realtime, variant,
                 level < 0 ? "idle core" : "running tile", queued, low_cycles);
        if (level >= 0) begin
          start_running_tile(queued);
        end else begin
          fill_closed = 1'b1;
          read_register(ADDRESS_STATUS, status);
          expect_field("STATUS", status, 32'd0);
        end

        // address phase ends at E0 with hresetn high
        @(negedge hclk);
        hsel = 1'b1;
        haddr = ADDRESS_DESC;
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize = 3'd2;
        @(posedge hclk);
        if (hready !== 1'b1) begin
          problem("DESC address phase did not end at E0");
        end

        // the wait state ends at E1, which samples hresetn low
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = tile_descriptor;
        hresetn = 1'b0;
        if (hreadyout !== 1'b0) begin
          problem("DESC write got no wait state");
        end
        @(posedge hclk);
        repeat (low_cycles - 1) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;

        // the queue is empty, a taken tile completes, and nothing else runs
        wait_flush(status);
        expect_field("STATUS[8,5,2:0]", status & 32'h127, 32'd0);
        if (level >= 0) begin
          finish_tile(done_count);
          done_count++;
        end
        fill_closed = 1'b1;
        repeat (WATCH_CYCLES) @(negedge clk);
        wait_idle();
        expect_done(done_count);
        variant++;
      end
    end

    // the block still runs a tile
    case_label = "closing tile";
    run_tile(done_count);
    $display("reset_corner: %t: tile done after every case", $realtime);
  endtask

  // Release the fabric reset, then the core reset, and wait for the handshake
  task automatic power_up_release();
    repeat (POWER_UP_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    check_recovered();
  endtask

  // Drive rst_n low at exactly the clk edge low_edge_ps, optionally after a release edge
  task automatic pulse_core_reset(longint release_edge_ps, longint low_edge_ps);
    if (release_edge_ps >= 0) begin
      wait_until(release_edge_ps - core_high_ps, "rst_n release");
      rst_n = 1'b1;
    end
    wait_until(low_edge_ps - core_high_ps, "rst_n fall");
    rst_n = 1'b0;
    wait_until(low_edge_ps + core_period_ps - core_high_ps, "rst_n rise");
    rst_n = 1'b1;
  endtask

  // Drive hresetn so that the hclk edge release_edge_ps is the first to sample it high
  task automatic release_fabric_reset(longint release_edge_ps);
    wait_until(release_edge_ps - fabric_high_ps, "hresetn release");
    hresetn = 1'b1;
  endtask

  // Compare the edges that the monitors saw with the schedule
  task automatic check_schedule(int high_edges, longint low_ps, longint fabric_ps);
    wait_until((fabric_ps > low_ps + core_period_ps ? fabric_ps : low_ps + core_period_ps) + 1, "schedule check");
    if (core_low_edge_ps != low_ps || core_low_edges != 1) begin
      problem($sformatf("rst_n low at %0d clk edges from %0d ps, scheduled one at %0d ps", core_low_edges,
                        core_low_edge_ps, low_ps));
    end
    if (high_edges > 0 && core_high_run != high_edges) begin
      problem($sformatf("rst_n high at %0d clk edges before the pulse, scheduled %0d", core_high_run, high_edges));
    end
    if (fabric_release_edge_ps != fabric_ps) begin
      problem($sformatf("hresetn released at the hclk edge at %0d ps, scheduled at %0d ps", fabric_release_edge_ps,
                        fabric_ps));
    end
  endtask

  // Core reset shortly after the power-up release, beside the fabric reset
  // Choices 0 to 5 release hresetn that many whole hclk cycles before the clk edge that samples
  // rst_n low again, choices 6 and 7 one and four hclk edges after it. Every case after the
  // first starts from both resets held low for the power-up time.
  localparam int RELEASE_CHOICES = 4;
  localparam int FABRIC_CHOICES = 8;

  task automatic test_core_reset_a();
    longint anchor_ps;
    longint low_ps;
    longint release_ps;
    longint fabric_ps;
    int variant;
    bit first;

    first = 1'b1;
    for (int high_edges = 1; high_edges <= RELEASE_CHOICES; high_edges++) begin
      for (int choice = 0; choice < FABRIC_CHOICES; choice++) begin
        variant = (high_edges - 1) * FABRIC_CHOICES + choice;
        if (only_case >= 0 && variant != only_case) begin
          continue;
        end
        if (first) begin
          repeat (POWER_UP_CYCLES) @(negedge hclk);
        end else begin
          both_resets();
        end
        first = 1'b0;
        fill_closed = 1'b1;

        // schedule both releases and the one-edge core reset
        anchor_ps = now_ps() + SCHEDULE_LEAD_CYCLES * fabric_period_ps;
        if (choice < 6) begin
          fabric_ps = rise_at_or_after(anchor_ps, fabric_first_rise_ps, fabric_period_ps);
          low_ps = rise_at_or_after(fabric_ps + choice * fabric_period_ps, core_high_ps, core_period_ps);
        end else begin
          low_ps = rise_at_or_after(anchor_ps, core_high_ps, core_period_ps);
          fabric_ps = rise_at_or_after(low_ps + 1 + (choice == 6 ? 0 : 3) * fabric_period_ps, fabric_first_rise_ps,
                                       fabric_period_ps);
        end
        release_ps = low_ps - high_edges * core_period_ps;
        case_label = $sformatf("case %0d", variant);
        $display("reset_corner: %t: case %0d: rst_n high at %0d clk edges, then low at one; hresetn %s", $realtime,
                 variant, high_edges, choice < 6 ? $sformatf("released %0d hclk cycles before", choice)
                                                 : $sformatf("released %0d hclk edges after", choice == 6 ? 1 : 4));
        fork
          pulse_core_reset(release_ps, low_ps);
          release_fabric_reset(fabric_ps);
        join
        check_schedule(high_edges, low_ps, fabric_ps);

        check_recovered();
        run_tile(0);
        $display("reset_corner: %t: case %0d recovered, tile done", $realtime, variant);
      end
    end
    check_dropped();
  endtask

  // Short resets of both domains while a tile runs and descriptors wait behind it
  // The fabric reset is low at one to five hclk edges, and rst_n at the one clk edge that lies
  // zero to six whole clk cycles before the hclk edge that releases hresetn.
  localparam int FABRIC_LENGTHS = 5;
  localparam int CORE_OFFSETS = 7;

  task automatic test_core_reset_b();
    longint anchor_ps;
    longint low_ps;
    longint fabric_ps;
    int variant;
    int queued;

    power_up_release();
    for (int length = 1; length <= FABRIC_LENGTHS; length++) begin
      for (int offset = 0; offset < CORE_OFFSETS; offset++) begin
        variant = (length - 1) * CORE_OFFSETS + offset;
        if (only_case >= 0 && variant != only_case) begin
          continue;
        end
        queued = 1 + (length + offset) % 2;
        case_label = $sformatf("case %0d", variant);
        $display("reset_corner: %t: case %0d: %0d queued, hresetn low at %0d edges, released %0d clk cycles after rst_n",
                 $realtime, variant, queued, length, offset);
        start_running_tile(queued);

        // schedule the fabric reset and the one-edge core reset
        anchor_ps = now_ps() + (SCHEDULE_LEAD_CYCLES + length) * fabric_period_ps;
        fabric_ps = rise_at_or_after(anchor_ps, fabric_first_rise_ps, fabric_period_ps);
        low_ps = rise_at_or_before(fabric_ps - offset * core_period_ps, core_high_ps, core_period_ps);
        fork
          begin
            wait_until(fabric_ps - length * fabric_period_ps - fabric_high_ps, "hresetn fall");
            hresetn = 1'b0;
            release_fabric_reset(fabric_ps);
          end
          pulse_core_reset(-1, low_ps);
        join
        fill_closed = 1'b1;
        check_schedule(0, low_ps, fabric_ps);
        if (fabric_low_edges != length) begin
          problem($sformatf("hresetn low at %0d hclk edges, scheduled %0d", fabric_low_edges, length));
        end

        // the core reset discards the tile and clears DONE, and the fabric reset clears DROPPED
        check_recovered();
        run_tile(0);
        $display("reset_corner: %t: case %0d recovered, tile done", $realtime, variant);
      end
    end
    check_dropped();
  endtask

  // A core reset alone with a descriptor queued sets DROPPED, and a write of 1 clears it
  task automatic check_dropped();
    logic [31:0] status;
    case_label = "core reset alone";
    start_running_tile(1);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    fill_closed = 1'b1;
    wait_flush(status);
    expect_field("STATUS", status, 32'd1 << DROPPED_BIT);
    expect_done(0);
    write_register(ADDRESS_STATUS, 32'd1 << DROPPED_BIT);
    read_register(ADDRESS_STATUS, status);
    expect_field("STATUS", status, 32'd0);
    run_tile(0);
    $display("reset_corner: %t: core reset alone set DROPPED, cleared by a write", $realtime);
  endtask

  // End the run with its verdict
  bit completed;

  task automatic finish_run();
    $display("reset_corner: %0d clk and %0d hclk edges, %0d port samples in reset, %0d problems", clk_edges,
             hclk_edges, quiet_samples + pointer_samples, problems);
    if (problems == 0 && completed) begin
      $display("reset_corner: PASS");
    end else begin
      $display("reset_corner: FAIL, %0d problems%s", problems, completed ? "" : ", run not completed");
      $error("reset_corner: FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    problem($sformatf("watchdog: no verdict after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%d", only_case));
    void'($value$plusargs("cases=%s", case_path));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
    void'($value$plusargs("phase_ns=%f", fabric_phase_ns));

    // clocks, both low at power-up
    core_period_ps = longint'(core_period_ns * 1000.0);
    core_high_ps = (core_period_ps + 1) / 2;
    fabric_period_ps = longint'(fabric_period_ns * 1000.0);
    fabric_high_ps = fabric_period_ps / 2;
    fabric_phase_ps = longint'(fabric_phase_ns * 1000.0);
    fabric_first_rise_ps = fabric_phase_ps + fabric_high_ps;
    fork
      forever begin
        #(real'(core_high_ps) / 1000.0) clk = 1'b1;
        #(real'(core_period_ps - core_high_ps) / 1000.0) clk = 1'b0;
      end
      begin
        #(real'(fabric_phase_ps) / 1000.0);
        forever begin
          #(real'(fabric_high_ps) / 1000.0) hclk = 1'b1;
          #(real'(fabric_period_ps - fabric_high_ps) / 1000.0) hclk = 1'b0;
        end
      end
    join_none
    $display("reset_corner: test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns, phase %0.3f ns", test_name, seed,
             core_period_ns, fabric_period_ns, fabric_phase_ns);
    load_check_tile();

    case (test_name)
      "power_up": test_power_up(1'b0);
      "power_up_forced": test_power_up(1'b1);
      "desc_in_reset": test_desc_in_reset();
      "core_reset_a": test_core_reset_a();
      "core_reset_b": test_core_reset_b();
      default: problem($sformatf("unknown test %s", test_name));
    endcase
    completed = 1'b1;
    finish_run();
  end

endmodule
