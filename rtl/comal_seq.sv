// Tile sequencer

module comal_seq
  import comal_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  output logic                       core_reset_n,
  output logic                       port_reset_n,

  // descriptor queue, read side
  input  logic [QUEUE_DEPTH-1:0][DESCRIPTOR_BITS-1:0] queue_entries,
  input  logic [2:0]                 queue_write_gray,
  output logic [2:0]                 queue_read_gray,
  output logic                       core_busy,
  output logic [15:0]                done_count_gray,

  // queue flush handshakes
  output logic                       core_flush_request,
  input  logic                       core_flush_acknowledge,
  input  logic                       fabric_flush_request,
  output logic                       fabric_flush_acknowledge,

  // fill segments
  output logic                       fill_segment_valid,
  output logic                       fill_segment_bank,
  output logic [7:0]                 fill_segment_last_beat,
  output logic [ROWS_BITS-1:0]       fill_segment_rows,
  input  logic                       fill_segment_done,
  input  logic                       fill_busy,

  // compute segments
  output logic                       compute_segment_start,
  output logic                       compute_segment_bank,
  output logic [$clog2(SEGMENT_STEPS)-1:0] compute_segment_last_step,
  output logic [ROWS_BITS-1:0]       compute_rows,
  output logic                       compute_a_format,
  output logic                       compute_b_format,
  output logic                       compute_slot,
  output logic                       compute_tile_first,
  output logic                       compute_tile_last,
  input  logic                       compute_segment_done,
  input  logic                       compute_busy,

  // group activity
  input  logic [ROWS-1:0]            row_wake,
  input  logic [ROWS-1:0]            row_busy,
  input  logic [1:0]                 rmw_busy,
  input  logic                       drain_busy,
  input  logic                       drain_wake,
  input  logic [1:0]                 drain_wants_rmw,

  // tile slots
  output logic [1:0]                 slot_active,
  output logic [1:0][ROWS_BITS-1:0]  slot_rows,
  input  logic                       slot_release,
  input  logic                       release_slot,

  output logic [GATES-1:0]           gate_enable
);

  // Two changes that hclk must see in order through separate synchronizers
  // are at least five clk cycles apart (5.6 ns at 900 MHz, 4.5 ns at 1.1 GHz).
  // Values that leave clk together reach the synchronizer outputs at most the
  // 1 ns crossing bound plus one hclk period (3 ns) apart.
  localparam int MARGIN_CYCLES = 5;
  localparam int MARGIN_BITS = $clog2(MARGIN_CYCLES);
  localparam logic [MARGIN_BITS-1:0] MARGIN_LAST = MARGIN_BITS'(MARGIN_CYCLES - 1);
  localparam int SEGMENT_CHUNKS = SEGMENT_STEPS / CHUNK_STEPS;
  localparam int LAST_CHUNK_BITS = $clog2(SEGMENT_CHUNKS);
  localparam int STEP_BITS = $clog2(SEGMENT_STEPS);
  localparam int CHUNK_BITS = $clog2(CHUNK_STEPS);
  localparam int B_WORDS = (OUTS + 7) / 8;

  typedef struct packed {
    logic                   b_format;
    logic                   a_format;
    logic [CHUNKS_BITS-1:0] chunks;
    logic [ROWS_BITS-1:0]   rows;
  } descriptor_t;

  typedef struct packed {
    logic [STEP_BITS-1:0] last_step;
    logic [ROWS_BITS-1:0] rows;
    logic                 a_format;
    logic                 b_format;
    logic                 slot;
    logic                 tile_first;
    logic                 tile_last;
  } segment_t;

  // reset pipeline
  logic                   reset_stage;
  logic                   core_reset;

  // synchronized fabric state
  logic [2:0]             write_gray_sync;
  logic                   core_acknowledge_sync;
  logic                   fabric_request_sync;

  // core flush request
  logic                   core_start;
  logic                   core_acknowledged;
  logic                   core_pending;
  logic                   core_clear;
  logic [MARGIN_BITS-1:0] core_settle_count;
  logic                   core_settle_done;
  logic                   requester_idle;

  // fabric flush acknowledge
  logic                   fabric_acknowledge_next;
  logic                   fabric_clear;
  logic [MARGIN_BITS-1:0] fabric_hold_count;
  logic                   fabric_hold_done;
  logic                   responder_idle;

  // queue read side
  logic                   reading_allowed;
  logic                   queue_visible;
  logic [2:0]             read_count;
  logic [2:0]             read_count_next;
  logic                   head_valid;
  logic                   head_load;
  descriptor_t            head_entry;
  logic [ROWS_BITS-1:0]   head_rows;
  logic                   head_a_format;
  logic                   head_b_format;
  logic [LAST_CHUNK_BITS-1:0] head_last_chunk;

  // busy and completed tiles
  logic                   busy_active;
  logic [MARGIN_BITS-1:0] lead_count;
  logic [MARGIN_BITS-1:0] quiet_count;
  logic                   lead_done;
  logic                   quiet_done;
  logic [2:0]             outstanding;
  logic [15:0]            done_count;
  logic [15:0]            done_count_next;

  // fill side
  logic                   fill_pair;
  logic [1:0]             pair_full;
  segment_t [1:0]         pair_segment;
  logic                   fill_tile_valid;
  logic [ROWS_BITS-1:0]   fill_rows;
  logic [CHUNKS_BITS-1:0] fill_chunks;
  logic                   fill_a_format;
  logic                   fill_b_format;
  logic                   fill_slot;
  logic                   next_slot;
  logic                   fill_target;
  logic                   same_pair_free;
  logic                   other_pair_free;
  logic                   fill_open;
  logic                   take;
  logic                   assign_segment;
  logic                   head_more;
  logic                   fill_more;
  logic [CHUNKS_BITS-1:0] head_rest;
  logic [CHUNKS_BITS-1:0] fill_rest;
  logic                   source_more;
  logic [LAST_CHUNK_BITS-1:0] source_last_chunk;
  segment_t               new_segment;

  // compute side
  logic                   compute_pair;
  logic                   compute_active;
  segment_t               next_segment;
  logic                   compute_pair_ready;
  logic                   compute_slot_free;
  logic                   compute_wake;
  logic                   compute_start;

  // clock groups
  logic [ROWS-1:0]        row_enable;
  logic [GATES-1:0]       gate_enable_next;

  // register rst_n twice
  always_ff @(posedge clk) begin
    reset_stage <= rst_n;
    core_reset_n <= reset_stage;
  end

  assign core_reset = ~core_reset_n;
  assign port_reset_n = rst_n & reset_stage & core_reset_n;

  comal_sync #(.WIDTH(3)) u_write_sync (
    .clk      (clk),
    .data_in  (queue_write_gray),
    .data_out (write_gray_sync)
  );

  comal_sync #(.WIDTH(1)) u_core_acknowledge_sync (
    .clk      (clk),
    .data_in  (core_flush_acknowledge),
    .data_out (core_acknowledge_sync)
  );

  comal_sync #(.WIDTH(1)) u_fabric_request_sync (
    .clk      (clk),
    .data_in  (fabric_flush_request),
    .data_out (fabric_request_sync)
  );

  // A core reset raises the request and holds it until hclk has acknowledged
  // and the cleared read pointer and tile count have settled. A new request
  // waits for the previous acknowledge to fall.
  assign core_start = core_reset | core_pending;
  assign core_clear = core_flush_request & ~core_acknowledged & core_acknowledge_sync;
  assign core_settle_done = core_settle_count == MARGIN_LAST;
  assign requester_idle = ~core_flush_request & ~core_acknowledged & ~core_pending;

  always_ff @(posedge clk) begin
    core_flush_request <= (core_start & ~core_acknowledge_sync)
                        | (core_flush_request & ~(core_acknowledged & core_settle_done & ~core_reset));
    if (core_reset) begin
      core_acknowledged <= ~core_flush_request & core_acknowledged & core_acknowledge_sync;
    end else if (core_flush_request) begin
      core_acknowledged <= core_acknowledged | core_acknowledge_sync;
    end else begin
      core_acknowledged <= core_acknowledged & core_acknowledge_sync;
    end
    core_pending <= ~core_flush_request & core_acknowledge_sync & core_start;
  end

  always_ff @(posedge clk) begin
    if (!(core_flush_request && core_acknowledged)) begin
      core_settle_count <= '0;
    end else if (!core_settle_done) begin
      core_settle_count <= core_settle_count + 1'b1;
    end
  end

  // acknowledge a fabric request and hold it while the cleared pointer settles
  assign fabric_acknowledge_next = core_reset_n & (fabric_request_sync | (fabric_flush_acknowledge & ~fabric_hold_done));
  assign fabric_clear = fabric_acknowledge_next & ~fabric_flush_acknowledge;
  assign fabric_hold_done = fabric_hold_count == MARGIN_LAST;
  assign responder_idle = ~fabric_request_sync & ~fabric_flush_acknowledge;

  always_ff @(posedge clk) begin
    fabric_flush_acknowledge <= fabric_acknowledge_next;
    if (!fabric_flush_acknowledge) begin
      fabric_hold_count <= '0;
    end else if (!fabric_hold_done) begin
      fabric_hold_count <= fabric_hold_count + 1'b1;
    end
  end

  // read the write pointer only outside both handshakes
  assign reading_allowed = requester_idle & responder_idle;
  assign queue_visible = reading_allowed & (write_gray_sync != queue_read_gray);
  assign read_count_next = read_count + 3'd1;

  // The read pointer and the tile count keep their values through the core
  // reset, because hclk may still be reading them. Only a flush handshake
  // clears them.
  always_ff @(posedge clk) begin
    if (core_clear || fabric_clear) begin
      read_count <= 3'd0;
      queue_read_gray <= 3'd0;
    end else if (take) begin
      read_count <= read_count_next;
      queue_read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // capture the oldest descriptor
  assign head_load = queue_visible & ~head_valid;

  // Drop the captured descriptor a cycle ahead of the core reset, so that
  // none is taken while the reset arrives and the reset stays off the take path.
  always_ff @(posedge clk) begin
    if (!reset_stage || core_reset || fabric_clear) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~take);
    end
  end

  // Cut the first segment as the descriptor is captured, to keep the
  // subtraction off the path from the segment handshakes.
  assign head_entry = queue_entries[read_count[1:0]];

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_rows <= head_entry.rows;
      head_a_format <= head_entry.a_format;
      head_b_format <= head_entry.b_format;
      head_last_chunk <= head_entry.chunks[LAST_CHUNK_BITS-1:0] - 1'b1;
      head_more <= head_entry.chunks > CHUNKS_BITS'(SEGMENT_CHUNKS);
      head_rest <= head_entry.chunks - CHUNKS_BITS'(SEGMENT_CHUNKS);
    end
  end

  // Raise busy well before the read pointer moves and drop it well after
  // the tile count moves, so a status read never sees LEVEL 0 and BUSY 0
  // around a tile that has not been counted.
  assign busy_active = queue_visible | head_valid | (outstanding != 3'd0);
  assign lead_done = lead_count == MARGIN_LAST;
  assign quiet_done = quiet_count == MARGIN_LAST;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_busy <= 1'b0;
      lead_count <= '0;
      quiet_count <= MARGIN_LAST;
    end else begin
      core_busy <= busy_active | ~quiet_done;
      if (!core_busy) begin
        lead_count <= '0;
      end else if (!lead_done) begin
        lead_count <= lead_count + 1'b1;
      end
      if (busy_active) begin
        quiet_count <= '0;
      end else if (!quiet_done) begin
        quiet_count <= quiet_count + 1'b1;
      end
    end
  end

  // count tiles taken and not yet sent
  always_ff @(posedge clk) begin
    if (core_reset) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + 3'(take) - 3'(slot_release);
    end
  end

  // count completed tiles
  assign done_count_next = done_count + 16'd1;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      done_count <= 16'd0;
      done_count_gray <= 16'd0;
    end else if (slot_release) begin
      done_count <= done_count_next;
      done_count_gray <= done_count_next ^ (done_count_next >> 1);
    end
  end

  // Assign the next segment in the cycle the last one completes, so that the
  // fill port pauses for only two cycles between segments.
  assign fill_target = fill_segment_done ? ~fill_pair : fill_pair;
  assign same_pair_free = ~pair_full[fill_pair] | (compute_segment_done & (compute_segment_bank == fill_pair));
  assign other_pair_free = ~pair_full[~fill_pair] | (compute_segment_done & (compute_segment_bank != fill_pair));
  assign fill_open = fill_segment_done ? other_pair_free : (~fill_segment_valid & same_pair_free);

  // take a descriptor when its first segment can be filled
  assign take = ~fill_tile_valid & head_valid & lead_done & reading_allowed & fill_open;
  assign assign_segment = (take | fill_tile_valid) & fill_open;

  // cut the next segment of up to a full bank of chunks
  assign fill_more = fill_chunks > CHUNKS_BITS'(SEGMENT_CHUNKS);
  assign fill_rest = fill_chunks - CHUNKS_BITS'(SEGMENT_CHUNKS);
  assign source_more = take ? head_more : fill_more;
  assign source_last_chunk = source_more ? LAST_CHUNK_BITS'(SEGMENT_CHUNKS - 1)
                           : (take ? head_last_chunk : fill_chunks[LAST_CHUNK_BITS-1:0] - 1'b1);

  assign new_segment.last_step = {source_last_chunk, CHUNK_BITS'(CHUNK_STEPS - 1)};
  assign new_segment.rows = take ? head_rows : fill_rows;
  assign new_segment.a_format = take ? head_a_format : fill_a_format;
  assign new_segment.b_format = take ? head_b_format : fill_b_format;
  assign new_segment.slot = take ? next_slot : fill_slot;
  assign new_segment.tile_first = take;
  assign new_segment.tile_last = ~source_more;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_tile_valid <= 1'b0;
      fill_segment_valid <= 1'b0;
      fill_pair <= 1'b0;
      pair_full <= 2'b00;
      next_slot <= 1'b0;
    end else begin
      if (assign_segment) begin
        fill_tile_valid <= source_more;
      end
      if (take) begin
        next_slot <= ~next_slot;
      end
      if (assign_segment) begin
        fill_segment_valid <= 1'b1;
      end else if (fill_segment_done) begin
        fill_segment_valid <= 1'b0;
      end
      if (fill_segment_done) begin
        fill_pair <= ~fill_pair;
      end
      for (int pair = 0; pair < 2; pair++) begin
        if (fill_segment_done && fill_pair == 1'(pair)) begin
          pair_full[pair] <= 1'b1;
        end else if (compute_segment_done && compute_segment_bank == 1'(pair)) begin
          pair_full[pair] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      fill_rows <= head_rows;
      fill_a_format <= head_a_format;
      fill_b_format <= head_b_format;
      fill_slot <= next_slot;
    end
    if (assign_segment) begin
      fill_chunks <= take ? head_rest : fill_rest;
      fill_segment_bank <= fill_target;
      fill_segment_last_beat <= 8'({new_segment.last_step, {(B_WORDS - 1){1'b1}}});
      fill_segment_rows <= new_segment.rows;
      pair_segment[fill_target] <= new_segment;
    end
  end

  // start the next segment as soon as its bank is full, a tile only on a free slot
  assign next_segment = pair_segment[compute_pair];
  assign compute_pair_ready = pair_full[compute_pair] | (fill_segment_done & (fill_pair == compute_pair));
  assign compute_slot_free = ~next_segment.tile_first | ~slot_active[next_segment.slot];
  assign compute_wake = compute_pair_ready & compute_slot_free;
  assign compute_start = compute_wake & (~compute_active | compute_segment_done);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      compute_segment_start <= 1'b0;
      compute_active <= 1'b0;
      compute_pair <= 1'b0;
      slot_active <= 2'b00;
      slot_rows <= '0;
    end else begin
      compute_segment_start <= compute_start;
      if (compute_start) begin
        compute_pair <= ~compute_pair;
        compute_active <= 1'b1;
      end else if (compute_segment_done) begin
        compute_active <= 1'b0;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (compute_start && next_segment.tile_first && next_segment.slot == 1'(slot)) begin
          slot_active[slot] <= 1'b1;
          slot_rows[slot] <= next_segment.rows;
        end else if (slot_release && release_slot == 1'(slot)) begin
          slot_active[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compute_start) begin
      compute_segment_bank <= compute_pair;
      compute_segment_last_step <= next_segment.last_step;
      compute_rows <= next_segment.rows;
      compute_a_format <= next_segment.a_format;
      compute_b_format <= next_segment.b_format;
      compute_slot <= next_segment.slot;
      compute_tile_first <= next_segment.tile_first;
      compute_tile_last <= next_segment.tile_last;
    end
  end

  // Compute every enable a cycle ahead, and force every one on while the
  // reset is on its way so that every gated register sees it.
  assign row_enable = row_busy | row_wake;

  always_comb begin
    gate_enable_next[GATE_ROW0 +: ROWS] = row_enable | {ROWS{~port_reset_n}};
    gate_enable_next[GATE_RMW0] = ~port_reset_n | rmw_busy[0] | drain_wants_rmw[0] | (|row_enable[3:0]);
    gate_enable_next[GATE_RMW1] = ~port_reset_n | rmw_busy[1] | drain_wants_rmw[1] | (|row_enable[7:4]);
    gate_enable_next[GATE_FILL] = ~port_reset_n | fill_segment_valid | fill_busy;
    gate_enable_next[GATE_COMPUTE] = ~port_reset_n | compute_busy | compute_wake | compute_segment_start;
    gate_enable_next[GATE_DRAIN] = ~port_reset_n | drain_busy | drain_wake;
  end

  always_ff @(posedge clk) begin
    gate_enable <= gate_enable_next;
  end

  // check busy leads the read pointer and trails the tile count
  busy_before_take: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    take |-> core_busy && $past(core_busy, 1) && $past(core_busy, 2) && $past(core_busy, 3)
             && $past(core_busy, 4));
  busy_after_done: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    $fell(core_busy) && $past(core_reset_n) |-> done_count_gray == $past(done_count_gray, MARGIN_CYCLES));

  // check the tile count is cleared only after hclk has acknowledged
  done_clear_acknowledged: assert property (@(posedge clk)
    (done_count != $past(done_count)) && (done_count != $past(done_count) + 16'd1)
      |-> $past(core_flush_request) && $past(core_acknowledge_sync));

  // check each handshake releases only settled pointers
  request_after_clear: assert property (@(posedge clk)
    $fell(core_flush_request) |-> done_count_gray == $past(done_count_gray, MARGIN_CYCLES)
                                  && queue_read_gray == $past(queue_read_gray, MARGIN_CYCLES));
  // A core reset clears the acknowledge one edge after it, while the core's
  // own request keeps the queue hidden from hclk, so that fall is left out.
  acknowledge_after_clear: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    $fell(fabric_flush_acknowledge) && $past(core_reset_n)
      |-> queue_read_gray == $past(queue_read_gray, MARGIN_CYCLES));

  // check no bank pair is filled and read at once
  pair_exclusive: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    fill_segment_valid && compute_active |-> fill_segment_bank != compute_segment_bank);

  // check slot releases and the tile count
  release_active_slot: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    slot_release |-> slot_active[release_slot]);
  outstanding_range: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    outstanding <= 3'd4);

endmodule
