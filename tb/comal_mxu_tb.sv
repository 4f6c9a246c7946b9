// Comal-MXU top-level testbench

`timescale 1ns/1ps

module comal_mxu_tb;

  import comal_tb_pkg::*;

  // sizes and margins
  localparam int MAX_TILES = 128;
  localparam int FILL_WORDS = 65536;
  localparam int RESULT_WORDS = MAX_TILES * MAX_RESULT_BEATS;
  localparam int CASE_WORDS = 16384;
  localparam int CASE_VERSION = 2;
  localparam int REQUESTS = 1024;
  localparam real FABRIC_PERIOD_NS = 2.0;
  localparam real FABRIC_PHASE_NS = 0.37;

  // A crossing takes at most this long to show in a register read.
  localparam real SYNC_NS = 24.0;

  // A descriptor cannot be taken, and its take cannot show in LEVEL, sooner than this.
  localparam real TAKE_NS = 4.0;

  // The handshake ends 16 hclk cycles after the resets, plus a read's own two cycles.
  localparam real HANDSHAKE_NS = 40.0;
  localparam real NEVER = 1.0e15;

  // Back-to-back tiles may see fill_ready low only at a bank swap, for at most this many cycles.
  localparam int SWAP_PAUSE_CYCLES = 2;

  // register offsets
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_DESC = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_DONE = 12'h00C;

  // tile states
  localparam int TILE_CREATED = 0;
  localparam int TILE_QUEUED = 1;
  localparam int TILE_DROPPED = 2;
  localparam int TILE_COMPLETED = 3;

  // operand kinds
  localparam int KIND_ANY = 0;
  localparam int KIND_SUBNORMAL = 1;
  localparam int KIND_SMALL = 2;
  localparam int KIND_MIDDLE = 3;
  localparam int KIND_LARGE = 4;
  localparam int KIND_ZERO = 5;
  localparam int KIND_PEAK = 6;
  localparam int KINDS = 6;

  localparam int DROPPED_UNKNOWN = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [127:0] fill_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [127:0] res_data;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  comal_mxu dut (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "formats";
  int seed = 1;
  real period_ns = 1.111;
  int errors = 0;
  bit bench_over = 1'b0;

  // random streams, one per process
  logic [63:0] data_random = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] fill_random = 64'hD1B5_4A32_D192_ED03;
  logic [63:0] result_random = 64'h8CB9_2BA7_2F3D_8DD7;
  logic [63:0] bus_random = 64'hAEF1_7502_108E_F2D9;
  logic [63:0] test_random = 64'h5851_F42D_4C95_7F2D;

  // tiles
  int tile_count = 0;
  int fill_used = 0;
  int tile_m [MAX_TILES];
  int tile_k [MAX_TILES];
  logic tile_fa [MAX_TILES];
  logic tile_fb [MAX_TILES];
  logic [31:0] tile_desc [MAX_TILES];
  int tile_fill_base [MAX_TILES];
  int tile_result_base [MAX_TILES];
  int tile_state [MAX_TILES];
  int tile_epoch [MAX_TILES];
  int tile_case [MAX_TILES];
  bit tile_maybe [MAX_TILES];
  real tile_queued_time [MAX_TILES];
  real tile_first_time [MAX_TILES];
  real tile_filled_time [MAX_TILES];
  real tile_done_time [MAX_TILES];
  int tile_filled_edge [MAX_TILES];
  int tile_done_edge [MAX_TILES];
  logic [127:0] fill_mem [FILL_WORDS];
  logic [127:0] result_mem [RESULT_WORDS];
  logic [127:0] case_mem [CASE_WORDS];
  wide_t units_table [2][256];
  bit special_table [2][256];

  // queue order seen by the block
  int order [MAX_TILES];
  int order_count = 0;
  int epoch = 0;

  // core side
  int core_edges = 0;
  bit core_reset_seen = 1'b0;
  int core_judge_edge = 0;
  bit core_judging = 1'b0;
  logic reset_previous = 1'b0;
  logic reset_before_previous = 1'b0;
  int core_reset_left = 16;
  bit core_in_reset = 1'b0;
  int core_resets = 0;
  int fill_position = 0;
  int fill_beat = 0;
  int result_position = 0;
  int result_beat = 0;
  bit offer_real = 1'b0;
  int offer_tile = 0;
  int offer_beat = 0;
  bit fill_junk = 1'b0;
  bit fill_junk_always = 1'b0;
  bit gap_noise = 1'b0;
  int fill_gap_pct = 0;
  int fill_long_gap_permille = 0;
  int fill_gap_left = 0;
  bit fill_hold = 1'b0;
  int fill_hold_tile = -1;
  int fill_hold_beat = 0;
  int result_stall_pct = 0;
  int result_long_stall_permille = 0;
  int result_stall_left = 0;
  bit result_hold = 1'b0;
  bit stalled_previous = 1'b0;
  logic [127:0] stalled_data = '0;
  bit fill_idle_required = 1'b1;
  bit resolve_maybe = 1'b0;
  int last_progress_edge = 0;
  int first_fill_edge = -1;
  int last_result_edge = -1;
  real first_fill_time = -1.0;
  real last_result_time = -1.0;
  longint products_done = 0;
  int result_beats_taken = 0;
  int short_last_beats = 0;
  int anchored_tiles = 0;
  int fill_stalls = 0;
  bit swap_check = 1'b0;
  int swap_pause = 0;
  int swap_count = 0;
  int swap_pause_longest = 0;
  int valid_cycles = 0;
  int scan_tile = -1;

  // completed tiles since the last core reset
  int done_count = 0;
  real done_time [MAX_TILES];
  int done_floor = 0;
  int old_done_low = 0;
  int old_done_high = 65535;
  real last_completion_time = -1.0;

  // resets and the handshake window
  bit fabric_in_reset = 1'b0;
  int fabric_resets = 0;
  real last_reset_start = -1.0;
  real flush_until = NEVER;
  bit window_has_core = 1'b0;
  bit window_has_fabric = 1'b0;
  real last_core_reset_end = -1.0;
  real last_fabric_reset_end = -1.0;
  int dropped_expected = 0;
  real dropped_change_time = -1.0;

  // bus requests
  logic [11:0] request_address [REQUESTS];
  logic request_write [REQUESTS];
  logic [2:0] request_size [REQUESTS];
  logic [31:0] request_data [REQUESTS];
  logic request_select [REQUESTS];
  int request_tile [REQUESTS];
  bit request_done [REQUESTS];
  bit request_error [REQUESTS];
  bit request_aborted [REQUESTS];
  logic [31:0] request_read [REQUESTS];
  real request_address_time [REQUESTS];
  real request_done_time [REQUESTS];
  int request_next = 0;
  int request_issue = 0;

  // bus state
  int fabric_edges = 0;
  bit fabric_reset_seen = 1'b0;
  int fabric_judge_edge = 0;
  bit fabric_judging = 1'b0;
  logic fabric_reset_previous = 1'b0;
  int fabric_reset_left = 10;
  bit bus_junk_in_reset = 1'b0;
  int bus_gap_pct = 0;
  bit address_valid = 1'b0;
  int address_id = 0;
  bit data_phase_ours = 1'b0;
  int data_id = 0;
  bit error_first = 1'b0;
  int wait_states = 0;
  bit other_phase = 1'b0;
  int other_id = 0;
  int other_wait = 0;
  logic bus_ours_q = 1'b0;
  logic other_ready_q = 1'b1;
  logic [31:0] last_status = '0;
  bit poll_enable = 1'b0;
  bit poll_running = 1'b0;
  int poll_other_pct = 0;
  int poll_gap = 24;
  bit descriptor_junk = 1'b0;
  int flushing_reads = 0;
  int desc_errors_while_flushing = 0;

  assign hready = bus_ours_q ? hreadyout : other_ready_q;

  // Errors

  task automatic finish_bench();
    if (bench_over) begin
      return;
    end
    bench_over = 1'b1;
    $display("%0.3f ns: %0d tiles queued, %0d result beats checked, %0d bus transfers", $realtime, order_count,
             result_beats_taken, request_next);
    $display("%0.3f ns: %0d tiles ended in a beat with unused lanes", $realtime, short_last_beats);
    $display("%0.3f ns: %0d random tiles have a chunk sum of 2 or more on every output", $realtime, anchored_tiles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors = errors + 1;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // Random choices

  function automatic int data_pick(int range);
    data_random = next_random(data_random);
    return int'(data_random % 64'(range));
  endfunction

  function automatic int fill_pick(int range);
    fill_random = next_random(fill_random);
    return int'(fill_random % 64'(range));
  endfunction

  function automatic int result_pick(int range);
    result_random = next_random(result_random);
    return int'(result_random % 64'(range));
  endfunction

  function automatic int bus_pick(int range);
    bus_random = next_random(bus_random);
    return int'(bus_random % 64'(range));
  endfunction

  function automatic int test_pick(int range);
    test_random = next_random(test_random);
    return int'(test_random % 64'(range));
  endfunction

  function automatic logic [127:0] fill_noise();
    logic [127:0] value;
    fill_random = next_random(fill_random);
    value[63:0] = fill_random;
    fill_random = next_random(fill_random);
    value[127:64] = fill_random;
    return value;
  endfunction

  // Arithmetic model

  function automatic void build_tables();
    for (int format = 0; format < 2; format++) begin
      for (int code = 0; code < 256; code++) begin
        units_table[format][code] = fp8_units(8'(code), format[0]);
        special_table[format][code] = fp8_special(8'(code), format[0]);
      end
    end
  endfunction

  function automatic int a_code_of(int tile, int step, int row);
    logic [127:0] word;
    word = fill_mem[tile_fill_base[tile] + STEP_BEATS * step];
    return int'(word[8 * row +: 8]);
  endfunction

  function automatic int b_code_of(int tile, int step, int column);
    logic [127:0] word;
    word = fill_mem[tile_fill_base[tile] + STEP_BEATS * step + b_beat(column)];
    return int'(word[b_bit(column) +: 8]);
  endfunction

  function automatic logic [31:0] model_output(int tile, int row, int column);
    wide_t partial;
    wide_t total;
    logic special;
    int a_code;
    int b_code;
    int fa;
    int fb;
    fa = int'(tile_fa[tile]);
    fb = int'(tile_fb[tile]);
    partial = 0;
    total = 0;
    special = 1'b0;
    for (int step = 0; step < tile_k[tile]; step++) begin
      a_code = a_code_of(tile, step, row);
      b_code = b_code_of(tile, step, column);
      special = special | special_table[fa][a_code] | special_table[fb][b_code];
      if (step % 32 == 0) begin
        partial = 0;
      end
      partial = fp16_round(partial + ((units_table[fa][a_code] * units_table[fb][b_code]) <<< 7));
      if (step % 32 == 31) begin
        total = total + partial;
      end
    end
    if (total >= (wide_t'(1) <<< 95) || total < -(wide_t'(1) <<< 95)) begin
      fail($sformatf("model: tile %0d output (%0d, %0d) leaves the 96-bit range", tile, row, column));
    end
    return special ? FP32_NAN : fp32_bits(total);
  endfunction

  // values in row-major order, four to a beat, unused lanes of the last beat 0
  function automatic void model_tile(int tile, int base);
    int value_index;
    for (int beat = 0; beat < result_beats(tile_m[tile]); beat++) begin
      result_mem[base + beat] = '0;
    end
    for (int row = 0; row < tile_m[tile]; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        value_index = COLUMNS * row + column;
        result_mem[base + value_index / 4][32 * (value_index % 4) +: 32] = model_output(tile, row, column);
      end
    end
  endfunction

  // chunk sum of one output, in units of 2^-39
  function automatic wide_t model_chunk(int tile, int row, int column, int chunk);
    wide_t partial;
    int fa;
    int fb;
    fa = int'(tile_fa[tile]);
    fb = int'(tile_fb[tile]);
    partial = 0;
    for (int step = 32 * chunk; step < 32 * chunk + 32; step++) begin
      partial = fp16_round(partial + ((units_table[fa][a_code_of(tile, step, row)]
                                       * units_table[fb][b_code_of(tile, step, column)]) <<< 7));
    end
    return partial;
  endfunction

  // The model and the tile builder run in processes of their own, because a simulator that
  // inlines functions would otherwise copy them into every caller.
  int model_tile_request = -1;
  int model_base_request = 0;

  initial begin : model_server
    forever begin
      wait (model_tile_request >= 0);
      model_tile(model_tile_request, model_base_request);
      model_tile_request = -1;
    end
  end

  task automatic run_model(int tile, int base);
    model_base_request = base;
    model_tile_request = tile;
    wait (model_tile_request < 0);
  endtask

  // Tiles

  function automatic int new_tile(int m, int k, logic fa, logic fb, bit reserve);
    int tile;
    tile = tile_count;
    if (tile >= MAX_TILES || (reserve && fill_used + STEP_BEATS * k > FILL_WORDS)) begin
      fail("testbench tile storage exhausted");
      $finish;
    end
    tile_count = tile_count + 1;
    tile_m[tile] = m;
    tile_k[tile] = k;
    tile_fa[tile] = fa;
    tile_fb[tile] = fb;
    tile_desc[tile] = {2'b00, fb, fa, 12'(k / 32), 12'h000, 4'(m)};
    tile_fill_base[tile] = fill_used;
    tile_result_base[tile] = tile * MAX_RESULT_BEATS;
    tile_state[tile] = TILE_CREATED;
    tile_epoch[tile] = -1;
    tile_case[tile] = -1;
    tile_maybe[tile] = 1'b0;
    tile_queued_time[tile] = -1.0;
    tile_first_time[tile] = -1.0;
    tile_filled_time[tile] = -1.0;
    tile_done_time[tile] = -1.0;
    if (reserve) begin
      fill_used = fill_used + STEP_BEATS * k;
    end
    return tile;
  endfunction

  // finite code of a kind, with a random sign
  function automatic logic [7:0] random_code(logic format, int kind);
    int exponent;
    int mantissa;
    logic sign;
    data_random = next_random(data_random);
    sign = data_random[7];
    mantissa = format ? int'(data_random[9:8]) : int'(data_random[10:8]);
    case (kind)
      KIND_ZERO: return {sign, 7'h00};
      KIND_PEAK: return format ? 8'h7B : 8'h7E;
      KIND_SUBNORMAL: exponent = 0;
      KIND_SMALL: exponent = int'(data_random[21:16]) % 4;
      KIND_MIDDLE: exponent = (format ? 12 : 4) + int'(data_random[21:16]) % 7;
      KIND_LARGE: exponent = (format ? 28 : 12) + int'(data_random[21:16]) % (format ? 3 : 4);
      default: exponent = int'(data_random[21:16]) % (format ? 31 : 16);
    endcase
    if (!format && exponent == 15 && mantissa == 7) begin
      mantissa = 6;
    end
    if (format) begin
      return {sign, 5'(exponent), 2'(mantissa)};
    end
    return {sign, 4'(exponent), 3'(mantissa)};
  endfunction

  function automatic logic [7:0] special_code(logic format);
    data_random = next_random(data_random);
    if (format) begin
      return {data_random[7], 5'h1F, data_random[1:0]};
    end
    return {data_random[7], 7'h7F};
  endfunction

  function automatic void set_a(int tile, int step, int row, logic [7:0] code);
    fill_mem[tile_fill_base[tile] + STEP_BEATS * step][8 * row +: 8] = code;
  endfunction

  function automatic void set_b(int tile, int step, int column, logic [7:0] code);
    fill_mem[tile_fill_base[tile] + STEP_BEATS * step + b_beat(column)][b_bit(column) +: 8] = code;
  endfunction

  // finite code of magnitude 4 to 30, with a random sign
  function automatic logic [7:0] anchor_code(logic format);
    data_random = next_random(data_random);
    if (format) begin
      return {data_random[7], 5'(17 + int'(data_random[21:16]) % 3), data_random[9:8]};
    end
    return {data_random[7], 4'(9 + int'(data_random[21:16]) % 3), data_random[10:8]};
  endfunction

  // Give every output a chunk sum of at least 2 in one chunk, so that the top bit of the FP16
  // exponent (2^1 and up) is exercised on every output register, even and odd columns alike.
  function automatic void anchor_tile(int tile);
    int chunk;
    int step;
    int missing;
    wide_t sum;
    chunk = data_pick(tile_k[tile] / 32);
    for (int attempt = 0; attempt < 8; attempt++) begin
      missing = 0;
      for (int row = 0; row < tile_m[tile]; row++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          sum = model_chunk(tile, row, column, chunk);
          if (sum < (wide_t'(1) <<< 40) && sum > -(wide_t'(1) <<< 40)) begin
            missing = missing + 1;
          end
        end
      end
      if (missing == 0) begin
        anchored_tiles = anchored_tiles + 1;
        return;
      end

      // one step of large operands across the whole tile
      step = 32 * chunk + data_pick(32);
      for (int row = 0; row < tile_m[tile]; row++) begin
        set_a(tile, step, row, anchor_code(tile_fa[tile]));
      end
      for (int column = 0; column < COLUMNS; column++) begin
        set_b(tile, step, column, anchor_code(tile_fb[tile]));
      end
    end
    fail($sformatf("testbench: tile %0d keeps %0d outputs below 2 in chunk %0d", tile, missing, chunk));
  endfunction

  // random tile builder
  int scratch_tile = 0;
  int build_m = 0;
  int build_k = 0;
  logic build_fa = 1'b0;
  logic build_fb = 1'b0;
  int build_kinds [4];
  int build_specials = 0;
  bit build_anchor = 1'b1;
  bit build_request = 1'b0;
  int build_result = 0;

  initial begin : tile_server
    logic [127:0] noise;
    int tile;
    int row;
    int column;
    int step;
    forever begin
      wait (build_request);
      tile = new_tile(build_m, build_k, build_fa, build_fb, 1'b1);
      for (step = 0; step < build_k; step++) begin
        // the unused bits of a step's later beats carry noise
        for (int beat = 1; beat < STEP_BEATS; beat++) begin
          data_random = next_random(data_random);
          noise[63:0] = data_random;
          data_random = next_random(data_random);
          noise[127:64] = data_random;
          fill_mem[tile_fill_base[tile] + STEP_BEATS * step + beat] = noise;
        end
        for (row = 0; row < ROWS; row++) begin
          if (row < build_m) begin
            set_a(tile, step, row, random_code(build_fa, build_kinds[data_pick(2)]));
          end else begin
            set_a(tile, step, row, data_pick(3) == 0 ? special_code(build_fa) : 8'(data_pick(256)));
          end
        end
        for (column = 0; column < COLUMNS; column++) begin
          set_b(tile, step, column, random_code(build_fb, build_kinds[2 + data_pick(2)]));
        end
      end
      if (build_anchor) begin
        anchor_tile(tile);
      end

      // place NaN or infinity operands inside the tile
      for (int count = 0; count < build_specials; count++) begin
        step = data_pick(build_k);
        if (data_pick(2) == 0) begin
          set_a(tile, step, data_pick(build_m), special_code(build_fa));
        end else begin
          set_b(tile, step, data_pick(COLUMNS), special_code(build_fb));
        end
      end
      run_model(tile, tile_result_base[tile]);
      build_result = tile;
      build_request = 1'b0;
    end
  end

  task automatic random_tile(int m, int k, logic fa, logic fb, int a_kind0, int a_kind1, int b_kind0, int b_kind1,
                             int specials, output int tile);
    build_m = m;
    build_k = k;
    build_fa = fa;
    build_fb = fb;
    build_kinds = '{a_kind0, a_kind1, b_kind0, b_kind1};
    build_specials = specials;
    build_request = 1'b1;
    wait (!build_request);
    tile = build_result;
  endtask

  task automatic plain_tile(int m, int k, logic fa, logic fb, output int tile);
    random_tile(m, k, fa, fb, KIND_MIDDLE, KIND_ANY, KIND_MIDDLE, KIND_SMALL, 0, tile);
  endtask

  // One mixed tile in four keeps its small sums, so that sums below 2 stay covered.
  task automatic mixed_tile(int m, int k, logic fa, logic fb, output int tile);
    int specials;
    specials = data_pick(4) == 0 ? 1 + data_pick(2) : 0;
    build_anchor = data_pick(4) != 0;
    random_tile(m, k, fa, fb, data_pick(KINDS), data_pick(KINDS), data_pick(KINDS), data_pick(KINDS), specials,
                tile);
    build_anchor = 1'b1;
  endtask

  // Case files written by the reference model

  task automatic load_cases(string path, bit send, output int first, output int count);
    logic [127:0] header;
    logic [31:0] desc;
    int position;
    int words;
    int tile;
    int k;
    int beats;
    int mismatches;
    int agreeing;
    int saved_tiles;
    int saved_fill;
    for (int index = 0; index < CASE_WORDS; index++) begin
      case_mem[index] = '0;
    end
    $readmemh(path, case_mem);
    header = case_mem[0];
    first = tile_count;
    count = 0;
    if (header[127:96] != 32'h434D_4341) begin
      fail($sformatf("case file %s is missing or has no header", path));
      return;
    end
    if (int'(header[95:64]) != CASE_VERSION) begin
      fail($sformatf("case file %s has format version %0d, expected %0d", path, header[95:64], CASE_VERSION));
      return;
    end
    count = int'(header[63:32]);
    words = int'(header[31:0]);
    saved_tiles = tile_count;
    saved_fill = fill_used;
    position = 1;
    agreeing = 0;
    for (int index = 0; index < count; index++) begin
      header = case_mem[position];
      desc = header[31:0];
      k = int'(header[63:32]);
      beats = int'(header[95:64]);
      if (header[127:112] != 16'hCA5E || int'(header[111:96]) != index || int'(desc[27:16]) * 32 != k
          || beats != result_beats(int'(desc[3:0]))) begin
        fail($sformatf("case file %s: bad header of tile %0d", path, index));
        return;
      end
      tile = new_tile(int'(desc[3:0]), k, desc[28], desc[29], 1'b1);
      tile_case[tile] = index;
      for (int beat = 0; beat < STEP_BEATS * k; beat++) begin
        fill_mem[tile_fill_base[tile] + beat] = case_mem[position + 1 + beat];
      end

      // cross-check the testbench model against the reference model
      run_model(tile, tile_result_base[tile]);
      mismatches = 0;
      for (int beat = 0; beat < beats; beat++) begin
        if (result_mem[tile_result_base[tile] + beat] !== case_mem[position + 1 + STEP_BEATS * k + beat]) begin
          mismatches = mismatches + 1;
          fail($sformatf("models disagree: %s tile %0d beat %0d: testbench %032x, reference %032x", path,
                         index, beat, result_mem[tile_result_base[tile] + beat],
                         case_mem[position + 1 + STEP_BEATS * k + beat]));
        end
        result_mem[tile_result_base[tile] + beat] = case_mem[position + 1 + STEP_BEATS * k + beat];
      end
      if (mismatches == 0) begin
        agreeing = agreeing + 1;
      end
      position = position + 1 + STEP_BEATS * k + beats;
    end
    if (position != words) begin
      fail($sformatf("case file %s holds %0d words, its header says %0d", path, position, words));
    end
    $display("%0.3f ns: %s: %0d tiles, testbench model agrees on %0d of them", $realtime, path, count, agreeing);
    if (!send) begin
      tile_count = saved_tiles;
      fill_used = saved_fill;
    end
  endtask

  // Bookkeeping shared by both clocks

  // a word write to DESC waits one cycle for its field check
  function automatic int expected_wait_states(int id);
    int slot;
    slot = id % REQUESTS;
    return (request_write[slot] && request_size[slot] == 3'd2 && request_address[slot][11:2] == ADDRESS_DESC[11:2]) ? 1 : 0;
  endfunction

  function automatic int done_before(real limit);
    int count;
    count = 0;
    for (int index = 0; index < done_count; index++) begin
      if (done_time[index] <= limit) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic bit in_window(real address_time, real done_time_now);
    return done_time_now >= last_reset_start && address_time < flush_until;
  endfunction

  function automatic void open_window(bit core);
    if ($realtime >= flush_until) begin
      window_has_core = 1'b0;
      window_has_fabric = 1'b0;
      last_reset_start = $realtime;
    end
    if (core) begin
      window_has_core = 1'b1;
    end else begin
      window_has_fabric = 1'b1;
    end
    flush_until = NEVER;
  endfunction

  function automatic void close_window();
    if (!core_in_reset && !fabric_in_reset) begin
      flush_until = $realtime + HANDSHAKE_NS;
    end
  endfunction

  function automatic void queue_append(int tile);
    if (tile_state[tile] != TILE_CREATED) begin
      fail($sformatf("testbench: tile %0d queued twice", tile));
      return;
    end
    order[order_count] = tile;
    order_count = order_count + 1;
    tile_state[tile] = TILE_QUEUED;
    tile_epoch[tile] = epoch;
    tile_queued_time[tile] = $realtime;
    fill_idle_required = 1'b0;
  endfunction

  // LEVEL bounds for a read or write whose address phase was at address_time
  function automatic void level_bounds(real address_time, real done_time_now, output int low, output int high);
    int written;
    int taken_low;
    int taken_high;
    int unfilled;
    int tile;
    written = 0;
    taken_low = 0;
    taken_high = 0;
    unfilled = order_count;
    for (int position = 0; position < order_count; position++) begin
      tile = order[position];
      if (tile_state[tile] != TILE_DROPPED && (tile_filled_time[tile] < 0.0 || tile_filled_time[tile] > done_time_now)) begin
        unfilled = position;
        break;
      end
    end
    for (int position = 0; position < order_count; position++) begin
      tile = order[position];
      if (tile_epoch[tile] != epoch || tile_state[tile] == TILE_DROPPED || tile_queued_time[tile] > address_time) begin
        continue;
      end
      written = written + 1;
      if (tile_first_time[tile] >= 0.0 && tile_first_time[tile] <= address_time - SYNC_NS) begin
        taken_low = taken_low + 1;
      end
      if (position <= unfilled && tile_queued_time[tile] <= done_time_now - TAKE_NS) begin
        taken_high = taken_high + 1;
      end
    end
    low = written - taken_high;
    high = written - taken_low;
    if (low < 0) begin
      low = 0;
    end
    if (high > 4) begin
      high = 4;
    end
  endfunction

  function automatic void core_reset_begin();
    int untaken;
    int ambiguous;
    int tile;
    bit all_filled;
    core_in_reset = 1'b1;
    core_resets = core_resets + 1;
    open_window(1'b1);

    // DROPPED is set only if the queue held a descriptor
    untaken = 0;
    ambiguous = 0;
    all_filled = 1'b1;
    for (int position = 0; position < order_count; position++) begin
      tile = order[position];
      if (tile_state[tile] != TILE_QUEUED) begin
        continue;
      end
      if (tile_first_time[tile] < 0.0) begin
        untaken = untaken + 1;
        if (all_filled && untaken == 1) begin
          ambiguous = 1;
        end
      end
      if (tile_filled_time[tile] < 0.0) begin
        all_filled = 1'b0;
      end
    end
    if (window_has_fabric || fabric_in_reset) begin
      dropped_expected = DROPPED_UNKNOWN;
    end else if (untaken > ambiguous) begin
      dropped_expected = 1;
    end else if (untaken > 0 && dropped_expected == 0) begin
      dropped_expected = DROPPED_UNKNOWN;
    end
    dropped_change_time = NEVER;

    // discard every tile in flight
    for (int position = 0; position < order_count; position++) begin
      tile = order[position];
      if (tile_state[tile] == TILE_QUEUED) begin
        tile_state[tile] = TILE_DROPPED;
        tile_maybe[tile] = 1'b0;
      end
    end
    fill_position = order_count;
    fill_beat = 0;
    result_position = order_count;
    result_beat = 0;
    offer_real = 1'b0;

    // DONE restarts from 0
    old_done_low = done_before($realtime - SYNC_NS);
    old_done_high = done_count;
    done_count = 0;
    done_floor = 0;
    epoch = epoch + 1;
    fill_idle_required = 1'b1;
    $display("%0.3f ns: core reset begins, %0d descriptors not taken", $realtime, untaken);
  endfunction

  function automatic void fabric_reset_begin();
    int tile;
    bit first;
    bit all_filled;
    fabric_in_reset = 1'b1;
    fabric_resets = fabric_resets + 1;
    open_window(1'b0);
    if (window_has_core || core_in_reset) begin
      dropped_expected = DROPPED_UNKNOWN;
    end else begin
      dropped_expected = 0;
    end
    dropped_change_time = NEVER;

    // the queue is emptied, but the core may be taking its first entry
    first = 1'b1;
    all_filled = 1'b1;
    for (int position = 0; position < order_count; position++) begin
      tile = order[position];
      if (tile_state[tile] == TILE_QUEUED && tile_first_time[tile] < 0.0) begin
        if (first && all_filled) begin
          tile_maybe[tile] = 1'b1;
        end else begin
          tile_state[tile] = TILE_DROPPED;
        end
        first = 1'b0;
      end
      if (tile_state[tile] == TILE_QUEUED && tile_filled_time[tile] < 0.0) begin
        all_filled = 1'b0;
      end
    end
    epoch = epoch + 1;
    $display("%0.3f ns: fabric reset begins", $realtime);
  endfunction

  // Core side: reset, fill port and result port

  always @(posedge clk) begin : core_side
    logic reset_now;
    bit accepted;
    int tile;
    bit pending;
    bit held;
    bit keep;
    real now;
    reset_now = rst_n;
    now = $realtime;
    core_edges = core_edges + 1;
    accepted = 1'b0;

    // judge outputs only once reset has acted
    if (!reset_now && !core_reset_seen) begin
      core_reset_seen = 1'b1;
      core_judge_edge = core_edges + 3;
    end
    core_judging = core_reset_seen && core_edges >= core_judge_edge;

    // outputs in and just after reset
    if (core_judging) begin
      if ($isunknown(fill_ready) || $isunknown(res_valid)) begin
        fail("fill_ready or res_valid is unknown");
      end
      if ((!reset_previous || !reset_before_previous) && (fill_ready !== 1'b0 || res_valid !== 1'b0)) begin
        fail($sformatf("fill_ready %b res_valid %b in a core reset or the two cycles after it", fill_ready, res_valid));
      end
      if (fill_idle_required && fill_ready !== 1'b0) begin
        fail("fill_ready is 1 although no descriptor was queued since the core reset");
      end
    end

    // a reset drops every tile in flight
    if (!reset_now && !core_in_reset) begin
      core_reset_begin();
    end

    // fill transfer
    if (core_judging && reset_now && offer_real && fill_valid === 1'b1 && fill_ready === 1'b0) begin
      fill_stalls = fill_stalls + 1;
    end

    // check the pauses of back-to-back tiles
    if (swap_check && first_fill_edge >= 0 && core_judging && reset_now && offer_real && fill_valid === 1'b1) begin
      if (fill_ready === 1'b0) begin
        if (swap_pause == 0) begin
          swap_count = swap_count + 1;
          if (fill_beat % SEGMENT_BEATS != 0) begin
            fail($sformatf("fill_ready fell inside a segment, before beat %0d of tile %0d", fill_beat,
                           order[fill_position]));
          end
        end
        swap_pause = swap_pause + 1;
        if (swap_pause == SWAP_PAUSE_CYCLES + 1) begin
          fail($sformatf("fill_ready low for more than %0d cycles at the bank swap before beat %0d of tile %0d",
                         SWAP_PAUSE_CYCLES, fill_beat, order[fill_position]));
        end
        if (swap_pause > swap_pause_longest) begin
          swap_pause_longest = swap_pause;
        end
      end else begin
        swap_pause = 0;
      end
    end
    if (core_judging && reset_now && fill_valid === 1'b1 && fill_ready === 1'b1) begin
      if (!offer_real) begin
        fail("fill beat taken while no queued tile waits for one");
      end else begin
        accepted = 1'b1;
        tile = order[fill_position];
        if (fill_beat == 0) begin
          tile_first_time[tile] = now;
          tile_maybe[tile] = 1'b0;
        end
        if (first_fill_edge < 0) begin
          first_fill_edge = core_edges;
          first_fill_time = now;
        end
        fill_beat = fill_beat + 1;
        if (fill_beat == STEP_BEATS * tile_k[tile]) begin
          tile_filled_time[tile] = now;
          tile_filled_edge[tile] = core_edges;
          fill_position = fill_position + 1;
          fill_beat = 0;
          if (tile == scan_tile) begin
            scan_tile = -1;
          end
        end
        last_progress_edge = core_edges;
      end
    end

    // result beats
    while (result_position < order_count && tile_state[order[result_position]] == TILE_DROPPED) begin
      result_position = result_position + 1;
      result_beat = 0;
    end
    if (core_judging && stalled_previous) begin
      if (res_valid !== 1'b1) begin
        fail("res_valid fell while res_ready was 0");
      end else if (res_data !== stalled_data) begin
        fail($sformatf("res_data changed while res_ready was 0: %032x then %032x", stalled_data, res_data));
      end
    end
    if (core_judging && reset_now && res_valid === 1'b1) begin
      valid_cycles = valid_cycles + 1;
      if (result_position >= order_count) begin
        fail("result beat offered with no tile in flight");
      end else begin
        tile = order[result_position];
        if (tile_filled_time[tile] < 0.0) begin
          fail($sformatf("result beat of tile %0d offered before all its fill beats were taken", tile));
        end
        if (res_ready === 1'b1) begin
          if (res_data !== result_mem[tile_result_base[tile] + result_beat]) begin
            fail($sformatf("tile %0d (case %0d, M=%0d K=%0d formats %0d%0d) beat %0d: got %032x, expected %032x",
                           tile, tile_case[tile], tile_m[tile], tile_k[tile], tile_fa[tile], tile_fb[tile],
                           result_beat, res_data, result_mem[tile_result_base[tile] + result_beat]));
          end
          result_beats_taken = result_beats_taken + 1;
          result_beat = result_beat + 1;
          last_progress_edge = core_edges;
          if (result_beat == result_beats(tile_m[tile])) begin
            tile_state[tile] = TILE_COMPLETED;
            tile_done_time[tile] = now;
            tile_done_edge[tile] = core_edges;
            if (tile_m[tile] * COLUMNS % 4 != 0) begin
              short_last_beats = short_last_beats + 1;
            end
            done_time[done_count] = now;
            done_count = done_count + 1;
            last_completion_time = now;
            last_result_edge = core_edges;
            last_result_time = now;
            products_done = products_done + longint'(tile_m[tile] * COLUMNS) * longint'(tile_k[tile]);
            result_position = result_position + 1;
            result_beat = 0;
            $display("%0.3f ns: tile %0d done (M=%0d K=%0d formats %0d%0d)", now, tile, tile_m[tile], tile_k[tile],
                     tile_fa[tile], tile_fb[tile]);
          end
        end
      end
    end
    stalled_previous = core_judging && reset_now && res_valid === 1'b1 && res_ready === 1'b0;
    stalled_data = res_data;

    // give up a tile that a fabric reset may have removed
    if (resolve_maybe) begin
      resolve_maybe = 1'b0;
      for (int position = 0; position < order_count; position++) begin
        tile = order[position];
        if (tile_maybe[tile]) begin
          tile_maybe[tile] = 1'b0;
          if (tile_first_time[tile] < 0.0 && tile_state[tile] == TILE_QUEUED) begin
            tile_state[tile] = TILE_DROPPED;
            $display("%0.3f ns: tile %0d was removed by the fabric reset", now, tile);
          end
        end
      end
    end

    // watchdog on progress
    pending = 1'b0;
    for (int position = 0; position < order_count; position++) begin
      if (tile_state[order[position]] == TILE_QUEUED) begin
        pending = 1'b1;
      end
    end
    if (!pending || fill_hold || result_hold) begin
      last_progress_edge = core_edges;
    end else if (core_edges - last_progress_edge > 30000) begin
      fail("no fill or result transfer for 30000 cycles with tiles in flight");
      finish_bench();
    end

    // core reset driver
    reset_before_previous = reset_previous;
    reset_previous = reset_now;
    if (core_reset_left > 0) begin
      rst_n <= 1'b0;
      core_reset_left = core_reset_left - 1;
    end else if (!reset_now) begin
      rst_n <= 1'b1;
      core_in_reset = 1'b0;
      last_core_reset_end = now;
      close_window();
      $display("%0.3f ns: core reset ends", now);
    end

    // next fill offer
    while (fill_position < order_count && tile_state[order[fill_position]] == TILE_DROPPED) begin
      fill_position = fill_position + 1;
      fill_beat = 0;
    end
    pending = fill_position < order_count;
    tile = pending ? order[fill_position] : 0;
    held = pending && fill_hold && tile == fill_hold_tile && fill_beat >= fill_hold_beat;
    keep = offer_real && !accepted && pending && offer_tile == tile && offer_beat == fill_beat;
    if (fill_gap_left > 0) begin
      fill_gap_left = fill_gap_left - 1;
    end else if (fill_pick(1000) < fill_long_gap_permille) begin
      fill_gap_left = 10 + fill_pick(90);
    end
    if (keep) begin
      offer_real = 1'b1;
    end else if (pending && !held && fill_gap_left == 0 && fill_pick(100) >= fill_gap_pct) begin
      fill_valid <= 1'b1;
      fill_data <= fill_mem[tile_fill_base[tile] + fill_beat];
      offer_real = 1'b1;
      offer_tile = tile;
      offer_beat = fill_beat;
    end else if (!pending && fill_junk) begin
      fill_valid <= fill_junk_always ? 1'b1 : fill_pick(4) != 0;
      fill_data <= fill_noise();
      offer_real = 1'b0;
    end else begin
      fill_valid <= 1'b0;
      if (gap_noise) begin
        fill_data <= fill_noise();
      end
      offer_real = 1'b0;
    end

    // result back-pressure
    if (result_hold) begin
      res_ready <= 1'b0;
    end else if (result_stall_left > 0) begin
      res_ready <= 1'b0;
      result_stall_left = result_stall_left - 1;
    end else begin
      if (result_pick(1000) < result_long_stall_permille) begin
        result_stall_left = 10 + result_pick(60);
      end
      res_ready <= result_pick(100) >= result_stall_pct;
    end

    // scan_mode falls with the last beat of a tile filled in scan mode
    scan_mode <= scan_tile >= 0;
  end

  // Fabric side: reset and the AHB-Lite master

  function automatic void abort_request(int id);
    int index;
    index = id % REQUESTS;
    request_done[index] = 1'b1;
    request_aborted[index] = 1'b1;
    request_error[index] = 1'b0;
    request_done_time[index] = $realtime;
  endfunction

  function automatic void check_status(int index, bit relaxed);
    logic [31:0] value;
    int level;
    int low;
    int high;
    bit busy;
    bit must_busy;
    bit must_idle;
    int tile;
    value = request_read[index];
    level = int'(value[2:0]);
    busy = value[4];
    last_status = value;
    if ((value & ~32'h0000_0137) != 0) begin
      fail($sformatf("STATUS %08x has reserved bits set", value));
    end
    if (level > 4) begin
      fail($sformatf("STATUS LEVEL is %0d", level));
    end
    if (value[5]) begin
      flushing_reads = flushing_reads + 1;
    end
    if (relaxed) begin
      return;
    end
    if (value[5]) begin
      fail($sformatf("STATUS FLUSHING is 1 %0.1f ns after the last reset ended", request_address_time[index]
                     - (last_core_reset_end > last_fabric_reset_end ? last_core_reset_end : last_fabric_reset_end)));
    end

    // LEVEL
    level_bounds(request_address_time[index], request_done_time[index], low, high);
    if (level < low || level > high) begin
      fail($sformatf("STATUS LEVEL is %0d, expected %0d to %0d", level, low, high));
    end

    // BUSY
    must_busy = 1'b0;
    must_idle = last_completion_time <= request_address_time[index] - SYNC_NS
                && last_core_reset_end <= request_address_time[index] - SYNC_NS;
    for (int position = 0; position < order_count; position++) begin
      tile = order[position];
      if (tile_state[tile] == TILE_QUEUED) begin
        must_idle = 1'b0;
        if (tile_first_time[tile] >= 0.0 && tile_first_time[tile] <= request_address_time[index] - SYNC_NS) begin
          must_busy = 1'b1;
        end
      end
    end
    if (must_busy && !busy) begin
      fail("STATUS BUSY is 0 while a taken tile has not been sent");
    end
    if (must_idle && busy) begin
      fail("STATUS BUSY is 1 with every tile sent long ago");
    end

    // LEVEL 0 and BUSY 0 mean every queued tile is done and counted
    if (level == 0 && !busy) begin
      for (int position = 0; position < order_count; position++) begin
        tile = order[position];
        if (tile_state[tile] == TILE_QUEUED && !tile_maybe[tile] && tile_queued_time[tile] <= request_address_time[index]) begin
          fail($sformatf("STATUS reads LEVEL 0 and BUSY 0 before tile %0d is done", tile));
          break;
        end
      end
      done_floor = done_count;
    end

    // DROPPED
    if (dropped_expected != DROPPED_UNKNOWN && request_address_time[index] > dropped_change_time
        && int'(value[8]) != dropped_expected) begin
      fail($sformatf("STATUS DROPPED is %0d, expected %0d", value[8], dropped_expected));
    end
  endfunction

  function automatic void check_done(int index, bit relaxed);
    logic [31:0] value;
    int count;
    int low;
    int high;
    bit fine;
    value = request_read[index];
    count = int'(value[15:0]);
    if (value[31:16] != 0) begin
      fail($sformatf("DONE %08x has reserved bits set", value));
    end
    if (relaxed && window_has_core) begin
      fine = (count >= old_done_low && count <= old_done_high) || count <= done_count;
      if (!fine) begin
        fail($sformatf("DONE is %0d during a core reset handshake, expected %0d to %0d or 0 to %0d", count,
                       old_done_low, old_done_high, done_count));
      end
      return;
    end
    low = done_before(request_address_time[index] - SYNC_NS);
    if (done_floor > low) begin
      low = done_floor;
    end
    high = done_count;
    if (count < low || count > high) begin
      fail($sformatf("DONE is %0d, expected %0d to %0d", count, low, high));
    end
  endfunction

  function automatic void check_descriptor_write(int index, bit relaxed);
    logic [31:0] desc;
    int low;
    int high;
    bit valid;
    desc = request_data[index];
    valid = desc[3:0] >= 1 && desc[3:0] <= 8 && desc[27:16] >= 1 && desc[27:16] <= 2048;
    if (!valid) begin
      if (!request_error[index]) begin
        fail($sformatf("invalid descriptor %08x answered with OKAY", desc));
      end
      return;
    end
    if (!relaxed) begin
      level_bounds(request_address_time[index], request_done_time[index], low, high);
      if (request_error[index] && high < 4) begin
        fail($sformatf("DESC write answered with ERROR while LEVEL was %0d to %0d", low, high));
      end
      if (!request_error[index] && low >= 4) begin
        fail("DESC write answered with OKAY while the queue was full");
      end
    end
    if (!request_error[index]) begin
      if (request_tile[index] < 0) begin
        fail($sformatf("descriptor %08x answered with OKAY although the testbench expected ERROR", desc));
      end else begin
        queue_append(request_tile[index]);
      end
    end
  endfunction

  function automatic void check_response(int index);
    logic [11:0] address;
    bit relaxed;
    address = request_address[index] & 12'hFFC;
    relaxed = in_window(request_address_time[index], request_done_time[index]);
    if (request_size[index] != 3'd2) begin
      if (!request_error[index]) begin
        fail($sformatf("transfer of size %0d to %03x answered with OKAY", request_size[index], address));
      end
      return;
    end
    if (request_write[index]) begin
      if (address == ADDRESS_DESC) begin
        check_descriptor_write(index, relaxed);
      end else if (request_error[index]) begin
        fail($sformatf("write to %03x answered with ERROR", address));
      end else if (address == ADDRESS_STATUS && request_data[index][8]) begin
        dropped_expected = relaxed ? DROPPED_UNKNOWN : 0;
        dropped_change_time = $realtime;
      end
      return;
    end
    if (request_error[index]) begin
      fail($sformatf("read of %03x answered with ERROR", address));
      return;
    end
    case (address)
      ADDRESS_ID: begin
        if (request_read[index] !== ID_VALUE) begin
          fail($sformatf("ID reads %08x", request_read[index]));
        end
      end
      ADDRESS_STATUS: check_status(index, relaxed);
      ADDRESS_DONE: check_done(index, relaxed);
      default: begin
        if (request_read[index] !== 32'h0) begin
          fail($sformatf("register %03x reads %08x, expected 0", address, request_read[index]));
        end
      end
    endcase
  endfunction

  function automatic void complete_request(int id, bit error, logic [31:0] value);
    int index;
    index = id % REQUESTS;
    request_done[index] = 1'b1;
    request_error[index] = error;
    request_read[index] = value;
    request_done_time[index] = $realtime;
    if (request_select[index]) begin
      check_response(index);
    end
  endfunction

  always @(posedge hclk) begin : fabric_side
    logic reset_now;
    logic ready_now;
    logic readyout_now;
    logic response_now;
    logic [31:0] read_now;
    bit resetting;
    bit cancelled;
    int index;
    reset_now = hresetn;
    ready_now = hready;
    readyout_now = hreadyout;
    response_now = hresp;
    read_now = hrdata;
    fabric_edges = fabric_edges + 1;
    cancelled = 1'b0;

    // judge outputs only once reset has acted
    if (!reset_now && !fabric_reset_seen) begin
      fabric_reset_seen = 1'b1;
      fabric_judge_edge = fabric_edges + 3;
    end
    fabric_judging = fabric_reset_seen && fabric_edges >= fabric_judge_edge;
    if (!reset_now && !fabric_in_reset) begin
      fabric_reset_begin();
    end
    if (fabric_judging) begin
      if ($isunknown({readyout_now, response_now})) begin
        fail("hreadyout or hresp is unknown");
      end
      if (!fabric_reset_previous && (readyout_now !== 1'b1 || response_now !== 1'b0)) begin
        fail($sformatf("hreadyout %b hresp %b during hresetn", readyout_now, response_now));
      end
    end

    if (!reset_now) begin
      // a reset ends every transfer
      if (data_phase_ours) begin
        abort_request(data_id);
      end
      if (other_phase) begin
        abort_request(other_id);
      end
      if (address_valid) begin
        abort_request(address_id);
      end
      data_phase_ours = 1'b0;
      other_phase = 1'b0;
      address_valid = 1'b0;
      error_first = 1'b0;
      wait_states = 0;
    end else begin
      // data phase of this slave
      if (data_phase_ours) begin
        if (readyout_now === 1'b1) begin
          if (response_now === 1'b1 && !error_first) begin
            fail("ERROR response without its first cycle");
          end
          if (response_now !== 1'b1 && error_first) begin
            fail("ERROR response cut to one cycle");
          end
          if (wait_states != expected_wait_states(data_id)) begin
            fail($sformatf("%0d wait states on a response to a %s of %03x", wait_states,
                           request_write[data_id % REQUESTS] ? "write" : "read", request_address[data_id % REQUESTS]));
          end
          complete_request(data_id, response_now === 1'b1, read_now);
          data_phase_ours = 1'b0;
          error_first = 1'b0;
          wait_states = 0;
        end else if (response_now === 1'b1) begin
          if (error_first) begin
            fail("first ERROR cycle repeated");
          end
          error_first = 1'b1;
        end else begin
          // a wait state may precede an ERROR response, never an OKAY one
          if (error_first) begin
            fail("wait state after the first ERROR cycle");
          end
          wait_states = wait_states + 1;
          if (wait_states > expected_wait_states(data_id)) begin
            fail("more wait states than the transfer allows");
          end
        end
      end else if (fabric_judging && fabric_reset_previous && (readyout_now !== 1'b1 || response_now !== 1'b0)) begin
        fail($sformatf("hreadyout %b hresp %b with no transfer of this slave", readyout_now, response_now));
      end

      // data phase of another slave
      if (other_phase) begin
        if (ready_now) begin
          complete_request(other_id, 1'b0, 32'h0);
          other_phase = 1'b0;
        end else begin
          other_wait = other_wait - 1;
        end
      end

      // address phase
      if (address_valid && ready_now === 1'b1) begin
        index = address_id % REQUESTS;
        request_address_time[index] = $realtime;
        if (request_select[index]) begin
          data_phase_ours = 1'b1;
          data_id = address_id;
          error_first = 1'b0;
          wait_states = 0;
        end else begin
          other_phase = 1'b1;
          other_id = address_id;
          other_wait = bus_pick(3);
        end
        address_valid = 1'b0;
      end else if (address_valid && error_first && bus_pick(2) == 0) begin
        // cancel the next transfer after the first ERROR cycle and send it again later
        address_valid = 1'b0;
        request_issue = address_id;
        cancelled = 1'b1;
      end
    end

    // fabric reset driver
    fabric_reset_previous = reset_now;
    resetting = fabric_reset_left > 0;
    if (resetting) begin
      hresetn <= 1'b0;
      fabric_reset_left = fabric_reset_left - 1;
    end else if (!reset_now) begin
      hresetn <= 1'b1;
      fabric_in_reset = 1'b0;
      last_fabric_reset_end = $realtime;
      close_window();
      $display("%0.3f ns: fabric reset ends", $realtime);
    end

    // next address phase
    if (!address_valid) begin
      if (resetting) begin
        hsel <= bus_junk_in_reset ? 1'b1 : 1'(bus_pick(2));
        htrans <= bus_junk_in_reset ? 2'b10 : 2'b00;
        haddr <= 12'(4 * bus_pick(4));
        hwrite <= bus_junk_in_reset ? 1'b1 : 1'(bus_pick(2));
        hsize <= 3'd2;
      end else if (!cancelled && request_issue < request_next && bus_pick(100) >= bus_gap_pct) begin
        index = request_issue % REQUESTS;
        address_valid = 1'b1;
        address_id = request_issue;
        request_issue = request_issue + 1;
        hsel <= request_select[index];
        htrans <= 2'b10;
        haddr <= request_address[index];
        hwrite <= request_write[index];
        hsize <= request_size[index];
      end else begin
        // idle cycles carry random control that the slave must ignore
        hsel <= 1'(bus_pick(2));
        htrans <= 2'b00;
        haddr <= bus_pick(2) == 0 ? ADDRESS_DESC : 12'(4 * bus_pick(1024));
        hwrite <= 1'(bus_pick(2));
        hsize <= 3'(bus_pick(8));
      end
    end

    // write data follows the address phase
    if (data_phase_ours) begin
      hwdata <= request_data[data_id % REQUESTS];
    end else if (other_phase) begin
      hwdata <= request_data[other_id % REQUESTS];
    end else if (resetting && bus_junk_in_reset) begin
      hwdata <= {2'b00, 2'(bus_pick(4)), 12'(1 + bus_pick(8)), 12'h000, 4'(1 + bus_pick(8))};
    end else begin
      bus_random = next_random(bus_random);
      hwdata <= bus_random[31:0];
    end
    bus_ours_q <= data_phase_ours;
    other_ready_q <= !(other_phase && other_wait > 0);
  end

  // Bus tasks

  task automatic bus_submit(logic [11:0] address, bit write, logic [2:0] size, logic [31:0] data, bit select,
                            int tile, output int id);
    int index;
    id = request_next;
    index = id % REQUESTS;
    request_address[index] = address;
    request_write[index] = write;
    request_size[index] = size;
    request_data[index] = data;
    request_select[index] = select;
    request_tile[index] = tile;
    request_done[index] = 1'b0;
    request_error[index] = 1'b0;
    request_aborted[index] = 1'b0;
    request_read[index] = '0;
    request_address_time[index] = -1.0;
    request_done_time[index] = -1.0;
    request_next = request_next + 1;
  endtask

  task automatic bus_wait(int id);
    while (!request_done[id % REQUESTS]) begin
      @(posedge hclk);
    end
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] value, output bit error);
    int id;
    bus_submit(address, 1'b0, 3'd2, 32'h0, 1'b1, -1, id);
    bus_wait(id);
    value = request_read[id % REQUESTS];
    error = request_error[id % REQUESTS];
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] data, output bit error);
    int id;
    bus_submit(address, 1'b1, 3'd2, data, 1'b1, -1, id);
    bus_wait(id);
    error = request_error[id % REQUESTS];
  endtask

  task automatic bus_transfer(logic [11:0] address, bit write, logic [2:0] size, logic [31:0] data);
    int id;
    bus_submit(address, write, size, data, 1'b1, -1, id);
    bus_wait(id);
  endtask

  task automatic bus_idle();
    while (request_issue < request_next || address_valid || data_phase_ours || other_phase) begin
      @(posedge hclk);
    end
  endtask

  function automatic logic [31:0] desc_word(int tile);
    logic [31:0] word;
    word = tile_desc[tile];
    if (descriptor_junk) begin
      test_random = next_random(test_random);
      word = word | (test_random[31:0] & 32'hC000_FFF0);
    end
    return word;
  endfunction

  task automatic queue_tile(int tile, output bit error);
    int id;
    bus_submit(ADDRESS_DESC, 1'b1, 3'd2, desc_word(tile), 1'b1, tile, id);
    bus_wait(id);
    error = request_error[id % REQUESTS] || request_aborted[id % REQUESTS];
  endtask

  task automatic queue_tiles(int first, int count, int retry_cycles);
    bit error;
    for (int tile = first; tile < first + count; tile++) begin
      error = 1'b1;
      while (error) begin
        queue_tile(tile, error);
        if (error) begin
          wait_hclk(retry_cycles);
        end
      end
    end
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  function automatic int tiles_in_flight();
    int count;
    count = 0;
    for (int position = 0; position < order_count; position++) begin
      if (tile_state[order[position]] == TILE_QUEUED) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  task automatic wait_tiles_done();
    while (tiles_in_flight() != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_window_over();
    int id;
    bit over;
    over = 1'b0;
    while (!over) begin
      bus_submit(ADDRESS_STATUS, 1'b0, 3'd2, 32'h0, 1'b1, -1, id);
      bus_wait(id);
      over = request_address_time[id % REQUESTS] >= flush_until && !request_aborted[id % REQUESTS];
    end
  endtask

  task automatic read_status_done();
    int status_id;
    int done_id;
    bus_submit(ADDRESS_STATUS, 1'b0, 3'd2, 32'h0, 1'b1, -1, status_id);
    bus_submit(ADDRESS_DONE, 1'b0, 3'd2, 32'h0, 1'b1, -1, done_id);
    bus_wait(status_id);
    bus_wait(done_id);
  endtask

  // Read STATUS and DONE back to back while a tile starts and ends.
  task automatic watch_tile(int tile);
    int status_id;
    int done_id;
    bus_submit(ADDRESS_DESC, 1'b1, 3'd2, desc_word(tile), 1'b1, tile, status_id);
    repeat (48) begin
      bus_submit(ADDRESS_STATUS, 1'b0, 3'd2, 32'h0, 1'b1, -1, status_id);
    end
    bus_wait(status_id);
    while (tile_state[tile] == TILE_QUEUED) begin
      bus_submit(ADDRESS_STATUS, 1'b0, 3'd2, 32'h0, 1'b1, -1, status_id);
      bus_submit(ADDRESS_DONE, 1'b0, 3'd2, 32'h0, 1'b1, -1, done_id);
      bus_wait(done_id);
    end
    repeat (12) begin
      read_status_done();
    end
  endtask

  task automatic poller();
    int id;
    poll_running = 1'b1;
    while (poll_enable) begin
      read_status_done();
      if (test_pick(8) == 0) begin
        bus_submit(ADDRESS_ID, 1'b0, 3'd2, 32'h0, 1'b1, -1, id);
      end
      if (test_pick(100) < poll_other_pct) begin
        bus_submit(ADDRESS_DESC, 1'b1, 3'd2, 32'h1000_0008 | 32'(test_pick(2) << 29), 1'b0, -1, id);
      end
      wait_hclk(test_pick(poll_gap));
    end
    bus_idle();
    poll_running = 1'b0;
  endtask

  task automatic start_polling(int other_pct);
    poll_enable = 1'b1;
    poll_other_pct = other_pct;
    fork
      poller();
    join_none
  endtask

  task automatic stop_polling();
    poll_enable = 1'b0;
    while (poll_running) begin
      @(posedge hclk);
    end
  endtask

  // Resets

  task automatic power_up();
    int id;

    // a transfer in the first hclk cycle after hresetn rises
    bus_submit(ADDRESS_ID, 1'b0, 3'd2, 32'h0, 1'b1, -1, id);
    bus_wait(id);
    if (request_aborted[id % REQUESTS]) begin
      fail("the transfer in the first cycle after hresetn was not taken");
    end
    wait_window_over();
    dropped_expected = 0;
    dropped_change_time = $realtime;
    read_status_done();
    $display("%0.3f ns: out of reset", $realtime);
  endtask

  // Reset the core and poll STATUS through the handshake, trying a DESC write while FLUSHING is 1.
  task automatic core_reset(int cycles, int spare_tile, bit require_flushing);
    int first_id;
    int write_id;
    int second_id;
    bit flushing_seen;
    bit tried;
    int count;
    bus_idle();
    count = core_resets;
    core_reset_left = cycles;
    while (core_resets == count) begin
      @(posedge clk);
    end
    flushing_seen = 1'b0;
    tried = spare_tile < 0;
    while ($realtime < flush_until || core_in_reset) begin
      bus_submit(ADDRESS_STATUS, 1'b0, 3'd2, 32'h0, 1'b1, -1, first_id);
      bus_wait(first_id);
      if (request_read[first_id % REQUESTS][5]) begin
        flushing_seen = 1'b1;
        if (!tried) begin
          tried = 1'b1;
          bus_submit(ADDRESS_DESC, 1'b1, 3'd2, desc_word(spare_tile), 1'b1, spare_tile, write_id);
          bus_submit(ADDRESS_STATUS, 1'b0, 3'd2, 32'h0, 1'b1, -1, second_id);
          bus_wait(second_id);
          if (request_error[write_id % REQUESTS]) begin
            desc_errors_while_flushing = desc_errors_while_flushing + 1;
          end else if (request_read[second_id % REQUESTS][5]) begin
            fail("DESC write answered with OKAY between two reads of FLUSHING = 1");
          end
        end
      end
      if (test_pick(4) == 0) begin
        bus_transfer(ADDRESS_DONE, 1'b0, 3'd2, 32'h0);
      end
    end
    wait_window_over();
    if (require_flushing && !flushing_seen) begin
      fail("FLUSHING was never read as 1 during a core reset handshake");
    end
    $display("%0.3f ns: core reset handshake over, FLUSHING seen %0d", $realtime, flushing_seen);
  endtask

  // Reset the fabric side; the queued requests go out in the first cycle after hresetn rises.
  task automatic fabric_reset(int cycles);
    int count;
    count = fabric_resets;
    fabric_reset_left = cycles;
    while (fabric_resets == count) begin
      @(posedge hclk);
    end
  endtask

  task automatic clear_dropped();
    bit error;
    bus_write(ADDRESS_STATUS, 32'h0000_0100, error);
    read_status_done();
  endtask

  // Runs

  task automatic run_sustained(int tiles, int m);
    int first;
    real efficiency;
    int cycles;
    fill_junk = 1'b1;
    fill_junk_always = 1'b1;
    power_up();
    first = tile_count;
    for (int index = 0; index < tiles; index++) begin
      random_tile(m, 1024, 1'(index % 2), 1'((index / 2) % 2), KIND_ANY, KIND_MIDDLE, KIND_ANY, KIND_MIDDLE, 0,
                  scratch_tile);
    end
    $display("%0.3f ns: %0d tiles of M=%0d K=1024 prepared", $realtime, tiles, m);
    first_fill_edge = -1;
    swap_check = 1'b1;
    fork
      queue_tiles(first, tiles, 40);
    join_none
    while (tile_count > 0 && !(tile_state[first + tiles - 1] == TILE_COMPLETED)) begin
      @(posedge clk);
    end
    swap_check = 1'b0;
    $display("%0.3f ns: %0d pauses of fill_ready, the longest %0d cycles", $realtime, swap_count,
             swap_pause_longest);
    cycles = last_result_edge - first_fill_edge + 1;
    efficiency = 100.0 * real'(products_done) / (real'(ROWS * PE_COLUMNS) * real'(cycles));
    $display("FIGURE window_start_ns %0.3f", first_fill_time);
    $display("FIGURE window_end_ns %0.3f", last_result_time);
    if (m == 8) begin
      $display("FIGURE mac_efficiency_pct %0.2f", efficiency);
      if (efficiency < 95.0) begin
        fail($sformatf("MAC efficiency %0.2f%% is below 95%%", efficiency));
      end
    end else begin
      $display("FIGURE half_load_cycles %0d", cycles);
    end
    $display("%0.3f ns: %0d products in %0d cycles", $realtime, products_done, cycles);

    // idle, then one more tile
    wait_clk(400);
    read_status_done();
    plain_tile(8, 64, 1'b1, 1'b0, first);
    queue_tiles(first, 1, 10);
    wait_tiles_done();
    wait_clk(100);
    read_status_done();
  endtask

  task automatic run_idle();
    bit error;
    logic [31:0] value;
    int tile;
    real start;
    power_up();
    result_stall_pct = 0;

    // register setup
    bus_read(ADDRESS_ID, value, error);
    bus_write(ADDRESS_STATUS, 32'h0000_0100, error);
    read_status_done();
    bus_idle();
    wait_clk(20);

    // idle window with no bus traffic
    start = $realtime;
    wait_clk(1800);
    $display("FIGURE window_start_ns %0.3f", start);
    $display("FIGURE window_end_ns %0.3f", $realtime);
    read_status_done();

    // the first tile after idle
    plain_tile(8, 32, 1'b0, 1'b1, tile);
    queue_tiles(tile, 1, 10);
    wait_tiles_done();
    read_status_done();
  endtask

  task automatic run_cases(string path, int gap_pct, int stall_pct, bit long_tiles);
    int first;
    int count;
    int unused_first;
    int unused_count;
    fill_junk = 1'b1;
    fill_gap_pct = gap_pct;
    result_stall_pct = stall_pct;
    result_long_stall_permille = 5;
    power_up();
    load_cases("tests/cases/cross_check.hex", 1'b0, unused_first, unused_count);
    load_cases(path, 1'b1, first, count);

    // 64 chunks of the largest products reach the upper word of the 96-bit sum
    if (long_tiles) begin
      random_tile(8, 2048, 1'b1, 1'b1, KIND_PEAK, KIND_PEAK, KIND_PEAK, KIND_LARGE, 0, scratch_tile);
      random_tile(6, 2048, 1'b1, 1'b0, KIND_LARGE, KIND_LARGE, KIND_LARGE, KIND_ANY, 0, scratch_tile);
      count = count + 2;
    end
    start_polling(10);
    queue_tiles(first, count, 30);
    wait_tiles_done();
    stop_polling();
    read_status_done();
  endtask

  task automatic run_short();
    int first;
    first = tile_count;
    power_up();
    for (int index = 0; index < 12; index++) begin
      mixed_tile(8, 32, 1'(index % 2), 1'((index / 2) % 2 == 0), scratch_tile);
    end
    poll_gap = 3;
    start_polling(0);
    fork
      queue_tiles(first, 12, 10);
    join_none
    while (done_count < 6) begin
      @(posedge clk);
    end
    result_stall_pct = 40;
    while (done_count < 12) begin
      @(posedge clk);
    end
    stop_polling();
    read_status_done();
  endtask

  // Odd M ends a tile in a beat with two unused lanes, between back-to-back tiles with K = 32
  // and M = 8. The first pass holds fill_valid and res_ready at 1, the second stalls the results.
  task automatic run_packing();
    int plan_m [16];
    int plan_k [16];
    int first;
    int last;
    int stalls;
    int latency;
    fill_junk = 1'b1;
    power_up();
    plan_m = '{1, 8, 8, 3, 8, 8, 8, 5, 7, 1, 1, 3, 8, 2, 8, 3};
    plan_k = '{32, 32, 32, 32, 32, 32, 32, 64, 32, 32, 32, 64, 32, 32, 32, 32};
    for (int pass = 0; pass < 2; pass++) begin
      first = tile_count;
      for (int index = 0; index < 16; index++) begin
        mixed_tile(plan_m[index], plan_k[index], 1'((index + pass) % 2), 1'((index / 2) % 2), scratch_tile);
      end
      last = tile_count - 1;
      result_stall_pct = pass == 0 ? 0 : 50;
      result_long_stall_permille = pass == 0 ? 0 : 10;
      fork
        queue_tiles(first, 16, 4);
      join_none
      while (tile_first_time[first] < 0.0) begin
        @(posedge clk);
      end
      stalls = fill_stalls;
      while (tile_filled_time[last] < 0.0) begin
        @(posedge clk);
      end
      stalls = fill_stalls - stalls;
      wait_tiles_done();
      latency = 0;
      for (int tile = first; tile <= last; tile++) begin
        if (tile_done_edge[tile] - tile_filled_edge[tile] > latency) begin
          latency = tile_done_edge[tile] - tile_filled_edge[tile];
        end
      end
      $display("%0.3f ns: pass %0d: %0d fill stalls after the first fill beat", $realtime, pass, stalls);
      $display("%0.3f ns: pass %0d: at most %0d cycles from a last fill beat to a last result beat", $realtime, pass,
               latency);
      if (pass == 0) begin
        $display("FIGURE packing_fill_stalls %0d", stalls);
        $display("FIGURE packing_latency_cycles %0d", latency);
      end
      read_status_done();
    end
  endtask

  task automatic run_random();
    int first;
    int count;
    int m;
    int k;
    logic fa;
    logic fb;
    bit late;
    late = seed % 2 == 0;
    fill_gap_pct = late ? 15 : 35;
    fill_long_gap_permille = 8;
    result_stall_pct = late ? 45 : 25;
    result_long_stall_permille = 6;
    fill_junk = late;
    gap_noise = 1'b1;
    bus_gap_pct = 20;
    descriptor_junk = 1'b1;
    power_up();

    // M and both formats change at every tile
    count = 14;
    first = tile_count;
    m = 1 + test_pick(8);
    fa = 1'(test_pick(2));
    fb = 1'(test_pick(2));
    for (int index = 0; index < count; index++) begin
      m = 1 + (m + test_pick(7)) % 8;
      fa = !fa;
      fb = !fb;
      case (index)
        0: k = 32;
        1: k = 288;
        2: k = late ? 800 : 544;
        5: k = 32;
        default: k = 32 * (1 + test_pick(12));
      endcase
      mixed_tile(m, k, fa, fb, scratch_tile);
    end
    start_polling(15);
    if (late) begin
      // write each descriptor only once the tile before it has started to fill
      for (int index = 0; index < count; index++) begin
        if (index > 0) begin
          while (tile_first_time[first + index - 1] < 0.0) begin
            @(posedge hclk);
          end
          wait_hclk(test_pick(400));
        end
        queue_tiles(first + index, 1, 20);
      end
    end else begin
      queue_tiles(first, count, 20);
    end
    wait_tiles_done();
    stop_polling();
    read_status_done();
  endtask

  task automatic run_core_reset();
    int first;
    int spare;
    int tile;
    bit error;
    fill_junk = 1'b1;
    fill_junk_always = 1'b1;
    result_stall_pct = 20;
    fill_gap_pct = 10;
    power_up();

    // long reset with a tile partly filled, two descriptors queued and result beats waiting
    plain_tile(8, 256, 1'b0, 1'b1, first);
    plain_tile(4, 128, 1'b1, 1'b1, scratch_tile);
    plain_tile(6, 64, 1'b0, 1'b0, scratch_tile);
    plain_tile(8, 32, 1'b1, 1'b0, scratch_tile);
    plain_tile(2, 32, 1'b1, 1'b1, spare);
    fill_hold = 1'b1;
    fill_hold_tile = first + 1;
    // hold between the two beats of a step
    fill_hold_beat = 81;
    queue_tiles(first, 4, 20);
    while (!(fill_position < order_count && order[fill_position] == first + 1 && fill_beat == 81)
           || result_position == 0 && result_beat < 3) begin
      @(posedge clk);
    end
    result_hold = 1'b1;
    wait_clk(30);
    $display("%0.3f ns: long core reset with queued descriptors", $realtime);
    core_reset(60, spare, 1'b1);
    fill_hold = 1'b0;
    result_hold = 1'b0;
    read_status_done();

    // DROPPED is sticky and cleared only by writing 1
    bus_transfer(ADDRESS_STATUS, 1'b1, 3'd0, 32'h0000_0100);
    read_status_done();
    bus_write(ADDRESS_STATUS, 32'hFFFF_FEFF, error);
    read_status_done();
    clear_dropped();

    // new tiles run from an empty queue
    plain_tile(8, 64, 1'b0, 1'b0, tile);
    plain_tile(3, 96, 1'b1, 1'b0, scratch_tile);
    queue_tiles(tile, 2, 20);
    wait_tiles_done();
    read_status_done();

    // one-cycle reset during an M = 4 tile, with two descriptors queued
    plain_tile(4, 256, 1'b1, 1'b0, first);
    plain_tile(8, 32, 1'b0, 1'b1, scratch_tile);
    plain_tile(1, 32, 1'b0, 1'b0, scratch_tile);
    plain_tile(5, 32, 1'b1, 1'b1, spare);
    fill_hold = 1'b1;
    fill_hold_tile = first;
    fill_hold_beat = 200;
    queue_tiles(first, 3, 20);
    while (!(fill_position < order_count && order[fill_position] == first && fill_beat == 200)) begin
      @(posedge clk);
    end
    wait_clk(20);
    $display("%0.3f ns: one-cycle core reset during an M = 4 tile", $realtime);
    core_reset(1, spare, 1'b0);
    fill_hold = 1'b0;
    read_status_done();
    clear_dropped();

    // reset in the second segment of a tile, then a lone tile that must complete on its own
    plain_tile(2, 160, 1'b0, 1'b1, tile);
    fill_hold = 1'b1;
    fill_hold_tile = tile;
    fill_hold_beat = 280;
    queue_tiles(tile, 1, 20);
    while (!(fill_position < order_count && order[fill_position] == tile && fill_beat == 280)) begin
      @(posedge clk);
    end
    wait_clk(10);
    $display("%0.3f ns: core reset in the second segment of a tile", $realtime);
    core_reset(3, -1, 1'b0);
    fill_hold = 1'b0;
    plain_tile(3, 32, 1'b1, 1'b1, tile);
    queue_tiles(tile, 1, 20);
    wait_tiles_done();
    read_status_done();

    // reset with result beats held back and nothing queued
    plain_tile(8, 64, 1'b0, 1'b1, tile);
    result_hold = 1'b1;
    valid_cycles = 0;
    queue_tiles(tile, 1, 20);
    while (valid_cycles == 0 || tile_filled_time[tile] < 0.0) begin
      @(posedge clk);
    end
    valid_cycles = 0;
    while (valid_cycles < 10) begin
      @(posedge clk);
    end
    $display("%0.3f ns: core reset with result beats waiting", $realtime);
    core_reset(5, -1, 1'b1);
    result_hold = 1'b0;
    read_status_done();

    // traffic after the resets
    plain_tile(7, 96, 1'b1, 1'b0, first);
    plain_tile(8, 32, 1'b0, 1'b1, scratch_tile);
    start_polling(0);
    queue_tiles(first, 2, 20);
    wait_tiles_done();
    stop_polling();
    read_status_done();
    if (desc_errors_while_flushing == 0) begin
      fail("no DESC write was answered with ERROR while FLUSHING was 1");
    end
  endtask

  task automatic run_fabric_reset();
    int first;
    int tile;
    int write_id;
    int read_id;
    int done_id;
    bit error;
    fill_junk = 1'b1;
    fill_junk_always = 1'b1;
    result_stall_pct = 20;
    power_up();

    // long reset with a tile partly filled, two descriptors queued and results flowing
    plain_tile(8, 256, 1'b1, 1'b0, first);
    plain_tile(6, 128, 1'b0, 1'b1, scratch_tile);
    plain_tile(2, 64, 1'b1, 1'b1, scratch_tile);
    plain_tile(8, 32, 1'b0, 1'b0, scratch_tile);
    plain_tile(5, 64, 1'b0, 1'b0, tile);
    fill_hold = 1'b1;
    fill_hold_tile = first + 1;
    fill_hold_beat = 128;
    queue_tiles(first, 4, 20);
    while (!(fill_position < order_count && order[fill_position] == first + 1 && fill_beat == 128)
           || result_position == 0 && result_beat < 2) begin
      @(posedge clk);
    end
    bus_idle();
    $display("%0.3f ns: long fabric reset with a tile in flight", $realtime);
    bus_junk_in_reset = 1'b1;
    fabric_reset(30);
    bus_submit(ADDRESS_DESC, 1'b1, 3'd2, desc_word(tile), 1'b1, tile, write_id);
    bus_submit(ADDRESS_STATUS, 1'b0, 3'd2, 32'h0, 1'b1, -1, read_id);
    bus_submit(ADDRESS_DONE, 1'b0, 3'd2, 32'h0, 1'b1, -1, done_id);
    wait_clk(10);
    fill_hold = 1'b0;
    bus_wait(done_id);
    bus_junk_in_reset = 1'b0;
    if (request_aborted[write_id % REQUESTS]) begin
      fail("the DESC write in the first cycle after hresetn was not taken");
    end
    if (!request_error[write_id % REQUESTS] && request_read[read_id % REQUESTS][5]) begin
      fail("DESC write answered with OKAY right before a read of FLUSHING = 1");
    end
    wait_window_over();
    if (tile_state[tile] == TILE_CREATED) begin
      queue_tiles(tile, 1, 20);
    end
    wait_tiles_done();
    read_status_done();

    // one-cycle reset with a tile partly filled and two descriptors queued
    plain_tile(8, 128, 1'b0, 1'b1, first);
    plain_tile(3, 32, 1'b1, 1'b0, scratch_tile);
    plain_tile(8, 64, 1'b1, 1'b1, scratch_tile);
    fill_hold = 1'b1;
    fill_hold_tile = first;
    // hold between the two beats of a step
    fill_hold_beat = 101;
    queue_tiles(first, 3, 20);
    while (!(fill_position < order_count && order[fill_position] == first && fill_beat == 101)) begin
      @(posedge clk);
    end
    bus_idle();
    $display("%0.3f ns: one-cycle fabric reset", $realtime);
    fabric_reset(1);
    bus_submit(ADDRESS_STATUS, 1'b0, 3'd2, 32'h0, 1'b1, -1, read_id);
    bus_submit(ADDRESS_ID, 1'b0, 3'd2, 32'h0, 1'b1, -1, done_id);
    bus_wait(done_id);
    if (request_aborted[read_id % REQUESTS]) begin
      fail("the STATUS read in the first cycle after hresetn was not taken");
    end
    fill_hold = 1'b0;
    wait_window_over();
    wait_tiles_done();
    read_status_done();

    // resets while the core takes a descriptor
    for (int trial = 0; trial < 4; trial++) begin
      plain_tile(1 + trial * 2, 32, 1'(trial % 2), 1'(trial / 2), tile);
      queue_tiles(tile, 1, 20);
      wait_hclk(trial * 2);
      $display("%0.3f ns: fabric reset %0d hclk cycles after a DESC write", $realtime, trial * 2);
      fabric_reset(2 + trial);
      wait_window_over();
      wait_clk(300);
      resolve_maybe = 1'b1;
      wait_clk(2);
      wait_tiles_done();
      read_status_done();
    end

    // traffic after the resets
    plain_tile(8, 64, 1'b1, 1'b1, first);
    plain_tile(2, 96, 1'b0, 1'b0, scratch_tile);
    start_polling(10);
    queue_tiles(first, 2, 20);
    wait_tiles_done();
    stop_polling();
    read_status_done();
    bus_read(ADDRESS_STATUS, last_status, error);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    bit error;
    int big;
    int first;
    int tile;
    int accepted;
    int write_id;
    int read_id;
    logic [11:0] unlisted [8];
    logic [31:0] invalid [8];
    fill_junk = 1'b1;
    power_up();

    // register map
    unlisted = '{12'h010, 12'h014, 12'h020, 12'h100, 12'h404, 12'h808, 12'hC0C, 12'hFFC};
    invalid = '{32'h0001_0000, 32'h0001_0009, 32'h0004_000F, 32'h0000_0001, 32'h0801_0008, 32'h0FFF_0003,
                32'h0000_0000, 32'h3FFF_000A};
    bus_transfer(ADDRESS_DESC, 1'b0, 3'd2, 32'h0);
    read_status_done();
    foreach (unlisted[index]) begin
      bus_transfer(unlisted[index], 1'b0, 3'd2, 32'h0);
      bus_transfer(unlisted[index], 1'b1, 3'd2, 32'h0001_0008);
      bus_transfer(unlisted[index], 1'b0, 3'd2, 32'h0);
    end
    bus_write(ADDRESS_ID, 32'hFFFF_FFFF, error);
    bus_transfer(ADDRESS_ID, 1'b0, 3'd2, 32'h0);
    bus_write(ADDRESS_DONE, 32'h0000_FFFF, error);
    bus_write(ADDRESS_STATUS, 32'hFFFF_FFFF, error);
    read_status_done();

    // transfers that are not words
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      bus_transfer(ADDRESS_ID, 1'b0, 3'(size), 32'h0);
      bus_transfer(ADDRESS_STATUS, 1'b0, 3'(size), 32'h0);
      bus_transfer(ADDRESS_DESC, 1'b1, 3'(size), 32'h0001_0008);
      bus_transfer(ADDRESS_STATUS, 1'b1, 3'(size), 32'h0000_0100);
      bus_transfer(ADDRESS_DONE, 1'b0, 3'(size), 32'h0);
    end
    read_status_done();

    // invalid descriptors, alone and back to back with other transfers
    foreach (invalid[index]) begin
      bus_transfer(ADDRESS_DESC, 1'b1, 3'd2, invalid[index]);
    end
    for (int index = 0; index < 16; index++) begin
      bus_submit(ADDRESS_DESC, 1'b1, 3'd2, invalid[index % 8], 1'b1, -1, write_id);
      bus_submit(index % 2 == 1 ? ADDRESS_STATUS : ADDRESS_ID, 1'b0, 3'(index % 3 == 0 ? 0 : 2), 32'h0, 1'b1, -1,
                 read_id);
      bus_submit(ADDRESS_DESC, 1'b1, 3'd2, 32'h0001_0008, 1'b0, -1, write_id);
    end
    bus_idle();
    read_status_done();

    // the largest valid descriptor, then a full queue
    big = new_tile(8, 65536, 1'b1, 1'b0, 1'b0);
    fill_hold = 1'b1;
    fill_hold_tile = big;
    fill_hold_beat = 0;
    first = tile_count;
    for (int index = 0; index < 5; index++) begin
      plain_tile(1 + index, 32, 1'(index % 2), 1'b0, scratch_tile);
    end
    queue_tile(big, error);
    if (error) begin
      fail("descriptor with M = 8 and K = 65536 answered with ERROR");
    end
    accepted = 0;
    for (int index = 0; index < 5; index++) begin
      queue_tile(first + index, error);
      if (error) begin
        break;
      end
      accepted = accepted + 1;
    end
    if (accepted < 3 || accepted > 4) begin
      fail($sformatf("%0d descriptors accepted after the first, expected 3 or 4", accepted));
    end
    wait_hclk(40);
    bus_read(ADDRESS_STATUS, value, error);
    if (value[2:0] != 3'd4) begin
      fail($sformatf("LEVEL is %0d with the queue full", value[2:0]));
    end
    bus_submit(ADDRESS_DESC, 1'b1, 3'd2, 32'h0001_0001, 1'b1, -1, write_id);
    bus_submit(ADDRESS_STATUS, 1'b0, 3'd2, 32'h0, 1'b1, -1, read_id);
    bus_wait(read_id);
    if (!request_error[write_id % REQUESTS] || request_read[read_id % REQUESTS][2:0] != 3'd4) begin
      fail("DESC write to a full queue not answered with ERROR");
    end
    $display("%0.3f ns: queue full checked", $realtime);

    // a core reset drops the queue
    core_reset(40, -1, 1'b1);
    fill_hold = 1'b0;
    read_status_done();
    bus_transfer(ADDRESS_STATUS, 1'b1, 3'd1, 32'h0000_0100);
    bus_write(ADDRESS_STATUS, 32'h0000_0000, error);
    read_status_done();
    clear_dropped();

    // a descriptor write counts in LEVEL from the next transfer on
    for (int index = 0; index < 3; index++) begin
      plain_tile(8 - index, 32, 1'(index % 2), 1'b1, tile);
      bus_submit(ADDRESS_DESC, 1'b1, 3'd2, desc_word(tile), 1'b1, tile, write_id);
      bus_submit(ADDRESS_STATUS, 1'b0, 3'd2, 32'h0, 1'b1, -1, read_id);
      bus_wait(read_id);
      if (request_read[read_id % REQUESTS][2:0] == 3'd0) begin
        fail("LEVEL does not count the DESC write of the transfer before");
      end
      wait_tiles_done();
    end

    // STATUS and DONE back to back while tiles start and end
    for (int index = 0; index < 4; index++) begin
      plain_tile(1 + 2 * index, 32 * (1 + index), 1'(index % 2), 1'(index / 2), tile);
      watch_tile(tile);
    end

    // Poll STATUS in every hclk cycle around the take of a descriptor. Five hclk cycles span
    // nine clk cycles, so starting each write one hclk cycle later moves the take through
    // every phase of the two clocks.
    for (int index = 0; index < 10; index++) begin
      plain_tile(1 + index % 8, 32, 1'(index % 2), 1'(index / 5), tile);
      bus_idle();
      wait_hclk(1 + index);
      watch_tile(tile);
    end

    // other slaves with wait states between transfers of this slave
    bus_gap_pct = 10;
    for (int index = 0; index < 24; index++) begin
      bus_submit(ADDRESS_DESC, 1'b1, 3'd2, 32'h0001_0008, 1'b0, -1, write_id);
      bus_submit(index % 2 == 1 ? ADDRESS_STATUS : ADDRESS_DONE, 1'b0, 3'd2, 32'h0, 1'b1, -1, read_id);
      bus_submit(ADDRESS_STATUS, 1'b1, 3'd2, 32'h0, index % 3 == 0, -1, write_id);
    end
    bus_idle();
    read_status_done();
    wait_tiles_done();

    // Beats sent while scan_mode is 1 are not stored, so a one-segment tile filled then
    // computes on what its bank pair kept from the tile two segments earlier. Every tile
    // shares its last step, because the last beat is taken as scan_mode falls and may be stored.
    first = tile_count;
    for (int index = 0; index < 6; index++) begin
      plain_tile(8, 64, 1'b1, 1'b0, tile);
      for (int beat = STEP_BEATS * 63; beat < STEP_BEATS * 64; beat++) begin
        fill_mem[tile_fill_base[tile] + beat] = fill_mem[tile_fill_base[first] + beat];
      end
    end
    run_model(first + 1, tile_result_base[first + 1]);

    // expect the results of the tile that filled the same pair
    for (int index = 2; index < 6; index++) begin
      tile = first + index;
      for (int beat = 0; beat < result_beats(8); beat++) begin
        result_mem[tile_result_base[tile] + beat] = result_mem[tile_result_base[first + index % 2] + beat];
      end
    end

    // fill both pairs, then four tiles in scan mode, one at a time
    queue_tiles(first, 2, 20);
    wait_tiles_done();
    for (int index = 2; index < 6; index++) begin
      scan_tile = first + index;
      queue_tiles(first + index, 1, 20);
      wait_tiles_done();
    end
    $display("%0.3f ns: four tiles filled in scan mode checked", $realtime);
    read_status_done();
  endtask

  // Main sequence

  initial begin : clocks
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    high_ns = real'(longint'(period_ns * 500.0 + 0.5)) / 1000.0;
    fork
      forever begin
        #(high_ns) clk = 1'b1;
        #(period_ns - high_ns) clk = 1'b0;
      end
      begin
        #(FABRIC_PHASE_NS);
        forever begin
          #(FABRIC_PERIOD_NS / 2.0) hclk = 1'b1;
          #(FABRIC_PERIOD_NS / 2.0) hclk = 1'b0;
        end
      end
    join_none
  end

  initial begin : watchdog
    real limit_ns;
    limit_ns = 60000.0;
    fork
      #(limit_ns);
      wait (errors >= 50);
    join_any
    if (errors < 50) begin
      fail("watchdog: the test did not finish in time");
    end
    finish_bench();
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    data_random = data_random ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    test_random = test_random ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    fill_random = fill_random ^ 64'(seed);
    result_random = result_random ^ (64'(seed) << 7);
    bus_random = bus_random ^ (64'(seed) << 13);
    build_tables();
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "sustained": run_sustained(8, 8);
      "half": run_sustained(4, 4);
      "idle": run_idle();
      "formats": run_cases("tests/cases/formats.hex", 10, 20, 1'b0);
      "carry": run_cases("tests/cases/carry.hex", 0, 50, 1'b1);
      "short": run_short();
      "packing": run_packing();
      "random": run_random();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bus_idle();
    wait_clk(20);
    finish_bench();
  end

endmodule
