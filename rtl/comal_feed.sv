// Operand feeder

module comal_feed
  import comal_pkg::*;
(
  input  logic                              clk,
  input  logic                              fill_clk,
  input  logic                              compute_clk,
  input  logic                              rst_n,
  input  logic                              port_reset_n,
  input  logic                              scan_mode,
`ifdef COMAL_LOW_POWER
  input  logic                              scan_en,
`endif

  // fill port
  input  logic                              fill_valid,
  output logic                              fill_ready,
  input  logic [127:0]                      fill_data,

  // fill segments
  input  logic                              fill_segment_valid,
  input  logic                              fill_segment_bank,
  input  logic [7:0]                        fill_segment_last_beat,
  input  logic [ROWS_BITS-1:0]              fill_segment_rows,
  output logic                              fill_segment_done,
  output logic                              fill_busy,

  // compute segments
  input  logic                              compute_segment_start,
  input  logic                              compute_segment_bank,
  input  logic [$clog2(SEGMENT_STEPS)-1:0]  compute_segment_last_step,
  input  logic [ROWS_BITS-1:0]              compute_rows,
  input  logic                              compute_a_format,
  input  logic                              compute_b_format,
  input  logic                              compute_slot,
  input  logic                              compute_tile_first,
  input  logic                              compute_tile_last,
  output logic                              compute_segment_done,
  output logic                              compute_busy,

  // A lanes, one per row
  output logic [ROWS-1:0][7:0]              a_data,
  output logic [ROWS-1:0]                   a_valid,
  output logic [ROWS-1:0]                   a_format,
  output logic [ROWS-1:0]                   a_chunk_first,
  output logic [ROWS-1:0]                   a_chunk_last,
  output logic [ROWS-1:0]                   a_slot,
  output logic [ROWS-1:0]                   a_tile_first,
  output logic [ROWS-1:0]                   a_tile_last,

  // B lanes, one per column
  output logic [COLS-1:0][7:0]              b_data,
  output logic [COLS-1:0]                   b_phase,
  output logic [COLS-1:0]                   b_format,

  output logic [ROWS-1:0]                   row_wake
);

  // A k-step of B takes one bank word per eight columns of outputs, and one
  // fill beat per word. The second word of a step holds bytes 8 and up.
  localparam int B_WORDS = (OUTS + 7) / 8;
  localparam int STEP_BITS = $clog2(SEGMENT_STEPS);
  localparam int CHUNK_BITS = $clog2(CHUNK_STEPS);
  localparam int FIRST_BYTES = (OUTS < 8) ? OUTS : 8;
  localparam int SECOND_BYTES = OUTS - FIRST_BYTES;

  // Each skew stage holds a step for two cycles. Row r leaves from stage
  // r / 2, byte j of the first B word from stage (j + 1) / 4, and byte j of
  // the second word from stage ((j + 1) / 2 - 1) / 2.
  localparam int A_STAGES = (ROWS - 1) / 2 + 1;
  localparam int FIRST_STAGES = FIRST_BYTES / 4 + 1;
  localparam int SECOND_STAGES = (OUTS / 2 - 1) / 2 + 1;
  localparam int FORMAT_STAGES = (COLS - 1) / 2 + 1;
  localparam int PULSES = ROWS + 2;

  typedef struct packed {
    logic a_format;
    logic chunk_first;
    logic chunk_last;
    logic slot;
    logic tile_first;
    logic tile_last;
  } lane_tags_t;

  // fill side
  logic                  fill_accept;
  logic                  fill_last;
  logic                  fill_first_word;
  logic [7:0]            fill_count;
  logic [ROWS-1:0]       fill_row_mask;
  logic [63:0]           fill_a_word;
  logic [63:0]           fill_b_word;

  // bank pins, per pair
  logic [1:0]            fill_write;
  logic [1:0]            fill_a_write;
  logic [1:0]            compute_read;
  logic [1:0]            compute_b_read;
  logic [1:0][63:0]      a_read_data;
  logic [1:0][63:0]      b_read_data;

  // read-out control
  logic                  compute_active;
  logic                  issue_wait;
  logic [STEP_BITS-1:0]  step_count;
  logic                  issue;
  logic [STEP_BITS-1:0]  issue_step;
  logic                  issue_last;
  logic [ROWS-1:0]       compute_row_mask;

  // issued step
  logic                  issue_valid;
  logic                  issue_bank;
  logic [ROWS-1:0]       issue_rows;
  lane_tags_t            issue_tags;
  logic                  issue_b_format;
  logic [PULSES-1:0]     pulse;
  logic                  word_bank;
  logic [63:0]           bank_a_word;
  logic [63:0]           bank_b_word;

  // decode the row counts
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      fill_row_mask[row] = ROWS_BITS'(row) < fill_segment_rows;
      compute_row_mask[row] = ROWS_BITS'(row) < compute_rows;
    end
  end

  // take beats while the segment has room
  assign fill_accept = fill_valid & fill_ready;
  assign fill_last = fill_count == fill_segment_last_beat;
  assign fill_first_word = (B_WORDS == 1) | ~fill_count[0];

  always_ff @(posedge fill_clk) begin
    if (!port_reset_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= fill_segment_valid & ~fill_segment_done & ~(fill_accept & fill_last);
    end
  end

  always_ff @(posedge fill_clk) begin
    if (!rst_n) begin
      fill_count <= 8'd0;
      fill_segment_done <= 1'b0;
    end else begin
      fill_segment_done <= fill_accept & fill_last;
      if (fill_accept) begin
        fill_count <= fill_last ? 8'd0 : fill_count + 8'd1;
      end
    end
  end

  assign fill_busy = fill_ready | fill_segment_done;

  // Register the offered beat beside the bank pins, only the bytes that it
  // carries: A of rows below M, and B bytes 8 and up in a second beat. A beat
  // that is not taken is never written, so fill_valid stays off the wide enable.
  always_ff @(posedge fill_clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (fill_ready && fill_first_word && fill_row_mask[row]) begin
        fill_a_word[8*row +: 8] <= fill_data[8*row +: 8];
      end
    end
    for (int index = 0; index < 8; index++) begin
      if (fill_ready && (fill_first_word || index < SECOND_BYTES)) begin
        fill_b_word[8*index +: 8] <= fill_data[64 + 8*index +: 8];
      end
    end
  end

  // issue one step every two cycles while a segment is read out
  assign issue = compute_segment_start | (compute_active & ~issue_wait);
  assign issue_step = compute_segment_start ? '0 : step_count;
  assign issue_last = issue_step == compute_segment_last_step;

  always_ff @(posedge compute_clk) begin
    if (!rst_n) begin
      compute_active <= 1'b0;
      issue_wait <= 1'b0;
      compute_segment_done <= 1'b0;
      issue_valid <= 1'b0;
      pulse <= '0;
    end else begin
      if (compute_segment_start) begin
        compute_active <= 1'b1;
      end else if (issue && issue_last) begin
        compute_active <= 1'b0;
      end
      issue_wait <= issue;
      compute_segment_done <= issue & issue_last;
      issue_valid <= issue;
      pulse <= {pulse[PULSES-2:0], issue_valid};
    end
  end

  // tag the issued step
  always_ff @(posedge compute_clk) begin
    if (issue) begin
      step_count <= issue_step + 1'b1;
      issue_bank <= compute_segment_bank;
      issue_rows <= compute_row_mask;
      issue_tags.a_format <= compute_a_format;
      issue_tags.chunk_first <= issue_step[CHUNK_BITS-1:0] == '0;
      issue_tags.chunk_last <= issue_step[CHUNK_BITS-1:0] == '1;
      issue_tags.slot <= compute_slot;
      issue_tags.tile_first <= compute_tile_first & (issue_step[STEP_BITS-1:CHUNK_BITS] == '0);
      issue_tags.tile_last <= compute_tile_last
                            & (issue_step[STEP_BITS-1:CHUNK_BITS] == compute_segment_last_step[STEP_BITS-1:CHUNK_BITS]);
      issue_b_format <= compute_b_format;
    end
  end

  assign compute_busy = compute_active | issue_valid | (|pulse) | (|a_valid);

  // four banks with their pin registers, A0 and B0 form pair 0
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic       fill_role;
    logic       a_enable;
    logic       a_write;
    logic [7:0] a_address;
    logic       b_enable;
    logic       b_write;
    logic [7:0] b_address;
    logic [7:0] b_compute_address;

    // choose the address by the pair's role, so fill_valid only gates the enables
    assign fill_role = fill_segment_valid & (fill_segment_bank == 1'(pair));
    assign fill_write[pair] = fill_accept & fill_role;
    assign fill_a_write[pair] = fill_write[pair] & fill_first_word;
    assign compute_read[pair] = issue & (compute_segment_bank == 1'(pair));

    // The second B word of a step is read in the cycle after the first, at
    // the next address.
    if (B_WORDS == 2) begin : g_second_word
      assign compute_b_read[pair] = compute_read[pair] | (issue_valid & (issue_bank == 1'(pair)));
      assign b_compute_address = compute_read[pair] ? {issue_step, 1'b0} : {b_address[7:1], 1'b1};
    end else begin : g_one_word
      assign compute_b_read[pair] = compute_read[pair];
      assign b_compute_address = issue_step;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        a_enable <= 1'b0;
        a_write <= 1'b0;
        b_enable <= 1'b0;
        b_write <= 1'b0;
      end else begin
        a_enable <= fill_a_write[pair] | compute_read[pair];
        a_write <= fill_a_write[pair];
        b_enable <= fill_write[pair] | compute_b_read[pair];
        b_write <= fill_write[pair];
      end
    end

    always_ff @(posedge clk) begin
      if (fill_a_write[pair] || compute_read[pair]) begin
        a_address <= fill_role ? 8'(fill_count >> (B_WORDS - 1)) : 8'(issue_step);
      end
      if (fill_write[pair] || compute_b_read[pair]) begin
        b_address <= fill_role ? fill_count : b_compute_address;
      end
    end

    // At more than eight outputs a segment holds 128 steps, so an A bank needs only 128 words.
`ifdef COMAL_A_BANK_128
    comal_sram_sp128x64 u_a_bank (
`else
    comal_sram_sp256x64 u_a_bank (
`endif
      .clk        (clk),
      .scan_mode  (scan_mode),
`ifdef COMAL_LOW_POWER
      .scan_en    (scan_en),
`endif
      .enable     (a_enable),
      .write      (a_write),
      .address    (a_address),
      .write_data (fill_a_word),
      .read_data  (a_read_data[pair])
    );

    comal_sram_sp256x64 u_b_bank (
      .clk        (clk),
      .scan_mode  (scan_mode),
`ifdef COMAL_LOW_POWER
      .scan_en    (scan_en),
`endif
      .enable     (b_enable),
      .write      (b_write),
      .address    (b_address),
      .write_data (fill_b_word),
      .read_data  (b_read_data[pair])
    );

    // check fill and read-out never meet on a pair
    pair_conflict: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(fill_write[pair] && compute_b_read[pair]));
  end

  // Select the bank that was read with a copy of the step's bank that holds
  // until its last word is out, because the next step may read the other pair.
  always_ff @(posedge compute_clk) begin
    if (issue_valid) begin
      word_bank <= issue_bank;
    end
  end

  assign bank_a_word = a_read_data[word_bank];
  assign bank_b_word = b_read_data[word_bank];

  // tags of each A skew stage, loaded while its first row is valid
  for (genvar stage = 0; stage < A_STAGES; stage++) begin : g_tag_stage
    lane_tags_t tags;

    if (stage == 0) begin : g_first
      always_ff @(posedge compute_clk) begin
        if (pulse[0]) begin
          tags <= issue_tags;
        end
      end
    end else begin : g_next
      always_ff @(posedge compute_clk) begin
        if (pulse[2*stage] && g_a_stage[stage-1].valid[2*stage]) begin
          tags <= g_tag_stage[stage-1].tags;
        end
      end
    end
  end

  // A skew stages, stage s holding rows 2s and up
  for (genvar stage = 0; stage < A_STAGES; stage++) begin : g_a_stage
    logic [ROWS-1:2*stage]       valid;
    logic [ROWS-1:2*stage][7:0] data;

    if (stage == 0) begin : g_first
      always_ff @(posedge compute_clk) begin
        if (pulse[0]) begin
          valid <= issue_rows;
        end
        for (int row = 0; row < ROWS; row++) begin
          if (pulse[0] && issue_rows[row]) begin
            data[row] <= bank_a_word[8*row +: 8];
          end
        end
      end
    end else begin : g_next
      always_ff @(posedge compute_clk) begin
        if (pulse[2*stage]) begin
          valid <= g_a_stage[stage-1].valid[ROWS-1:2*stage];
        end
        for (int row = 2 * stage; row < ROWS; row++) begin
          if (pulse[2*stage] && g_a_stage[stage-1].valid[row]) begin
            data[row] <= g_a_stage[stage-1].data[row];
          end
        end
      end
    end
  end

  // skew stages of the first B word, stage s holding bytes 4s - 1 and up
  for (genvar stage = 0; stage < FIRST_STAGES; stage++) begin : g_first_stage
    localparam int FIRST_BYTE = (stage == 0) ? 0 : 4 * stage - 1;
    logic [FIRST_BYTES-1:FIRST_BYTE][7:0] data;

    if (stage == 0) begin : g_first
      always_ff @(posedge compute_clk) begin
        if (pulse[0]) begin
          data <= bank_b_word[8*FIRST_BYTES-1:0];
        end
      end
    end else begin : g_next
      always_ff @(posedge compute_clk) begin
        if (pulse[2*stage]) begin
          data <= g_first_stage[stage-1].data[FIRST_BYTES-1:FIRST_BYTE];
        end
      end
    end
  end

  // skew stages of the second B word, a cycle behind the first
  for (genvar stage = 0; stage < SECOND_STAGES && SECOND_BYTES > 0; stage++) begin : g_second_stage
    localparam int FIRST_BYTE = (stage < 2) ? 0 : 4 * stage - 7;
    logic [SECOND_BYTES-1:FIRST_BYTE][7:0] data;

    if (stage == 0) begin : g_first
      always_ff @(posedge compute_clk) begin
        if (pulse[1]) begin
          data <= bank_b_word[8*SECOND_BYTES-1:0];
        end
      end
    end else begin : g_next
      always_ff @(posedge compute_clk) begin
        if (pulse[2*stage+1]) begin
          data <= g_second_stage[stage-1].data[SECOND_BYTES-1:FIRST_BYTE];
        end
      end
    end
  end

  // B format of the stages that load a phase-0 byte
  for (genvar stage = 0; stage < FORMAT_STAGES; stage++) begin : g_format_stage
    logic b_format_held;

    if (stage == 0) begin : g_first
      always_ff @(posedge compute_clk) begin
        if (pulse[0]) begin
          b_format_held <= issue_b_format;
        end
      end
    end else begin : g_next
      always_ff @(posedge compute_clk) begin
        if (pulse[2*stage]) begin
          b_format_held <= g_format_stage[stage-1].b_format_held;
        end
      end
    end
  end

  // drive row r's A lane in the two cycles after stage r / 2 holds the step
  for (genvar row = 0; row < ROWS; row++) begin : g_a_lane
    localparam int STAGE = row / 2;
    logic source_valid;
    logic early_valid;

    assign source_valid = g_a_stage[STAGE].valid[row];

    always_ff @(posedge compute_clk) begin
      if (!rst_n) begin
        a_valid[row] <= 1'b0;
        a_format[row] <= 1'b0;
        a_chunk_first[row] <= 1'b0;
        a_chunk_last[row] <= 1'b0;
        a_slot[row] <= 1'b0;
        a_tile_first[row] <= 1'b0;
        a_tile_last[row] <= 1'b0;
      end else begin
        if (pulse[row+1]) begin
          a_valid[row] <= source_valid;
        end else if (!pulse[row+2]) begin
          a_valid[row] <= 1'b0;
        end
        if (pulse[row+1] && source_valid) begin
          a_format[row] <= g_tag_stage[STAGE].tags.a_format;
          a_chunk_first[row] <= g_tag_stage[STAGE].tags.chunk_first;
          a_chunk_last[row] <= g_tag_stage[STAGE].tags.chunk_last;
          a_slot[row] <= g_tag_stage[STAGE].tags.slot;
          a_tile_first[row] <= g_tag_stage[STAGE].tags.tile_first;
          a_tile_last[row] <= g_tag_stage[STAGE].tags.tile_last;
        end
      end
    end

    always_ff @(posedge compute_clk) begin
      if (pulse[row+1] && source_valid) begin
        a_data[row] <= g_a_stage[STAGE].data[row];
      end
    end

    // wake the row two cycles before its lane turns valid
    if (row == 0) begin : g_first
      assign early_valid = issue_rows[0];
    end else if (row % 2 == 0) begin : g_even
      assign early_valid = g_a_stage[STAGE-1].valid[row];
    end else begin : g_odd
      assign early_valid = source_valid;
    end

    assign row_wake[row] = (pulse[row] & early_valid) | (pulse[row+1] & source_valid) | a_valid[row];
  end

  // drive column c's B lane with byte 2c, then byte 2c + 1, from cycle c on
  for (genvar column = 0; column < COLS; column++) begin : g_b_lane
    localparam int EVEN_BYTE = 2 * column;
    localparam int ODD_BYTE = 2 * column + 1;
    logic [7:0] even_data;
    logic [7:0] odd_data;

    if (EVEN_BYTE < 8) begin : g_even_first
      assign even_data = g_first_stage[(EVEN_BYTE + 1) / 4].data[EVEN_BYTE];
    end else begin : g_even_second
      assign even_data = g_second_stage[((EVEN_BYTE + 1) / 2 - 1) / 2].data[EVEN_BYTE - 8];
    end

    if (ODD_BYTE < 8) begin : g_odd_first
      assign odd_data = g_first_stage[(ODD_BYTE + 1) / 4].data[ODD_BYTE];
    end else begin : g_odd_second
      assign odd_data = g_second_stage[((ODD_BYTE + 1) / 2 - 1) / 2].data[ODD_BYTE - 8];
    end

    always_ff @(posedge compute_clk) begin
      if (!rst_n) begin
        b_phase[column] <= 1'b0;
        b_format[column] <= 1'b0;
      end else if (pulse[column+1]) begin
        b_phase[column] <= 1'b0;
        b_format[column] <= g_format_stage[column/2].b_format_held;
      end else if (pulse[column+2]) begin
        b_phase[column] <= 1'b1;
      end
    end

    always_ff @(posedge compute_clk) begin
      if (pulse[column+1]) begin
        b_data[column] <= even_data;
      end else if (pulse[column+2]) begin
        b_data[column] <= odd_data;
      end
    end
  end

  // check each gated side runs for the cycle after its last change
  compute_clock_after_issue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    issue_valid && rst_n |=> pulse[0]);
  fill_clock_after_segment: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fill_segment_done |=> !fill_segment_done);

  // check the read-out keeps its two-cycle step
  issue_spacing: assert property (@(posedge compute_clk) disable iff (rst_n !== 1'b1)
    issue_valid |-> !issue);
  start_when_idle: assert property (@(posedge compute_clk) disable iff (rst_n !== 1'b1)
    compute_segment_start |-> !compute_active);

endmodule
