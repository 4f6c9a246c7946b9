// Second-level read-modify-write unit

module comal_rmw
  import comal_pkg::*;
(
  input  logic                        clk,
  input  logic                        gated_clk,
  input  logic                        rst_n,
  input  logic                        scan_mode,
`ifdef COMAL_LOW_POWER
  input  logic                        scan_en,
`endif

  // chunk sums from four rows
  input  logic [3:0]                  sum_valid,
  output logic [3:0]                  sum_ready,
  input  logic [3:0][15:0]            sum_value,
  input  logic [3:0]                  sum_nan,
  input  logic [3:0][COLUMN_BITS-1:0] sum_column,
  input  logic [3:0]                  sum_slot,
  input  logic [3:0]                  sum_tile_first,
  input  logic [3:0]                  sum_tile_last,

  // row completion, bit 4 x slot + row
  output logic [7:0]                  row_complete,

  // drain reads
  input  logic                        drain_read_request,
  input  logic [SUM_ADDRESS_BITS-1:0] drain_read_address,
  output logic                        drain_read_grant,
  output logic                        drain_read_valid,
  output logic [SUM_BITS-1:0]         drain_read_sum,
  output logic                        drain_read_nan,

  // slot release from the drain
  input  logic                        slot_release,
  input  logic                        release_slot,

  output logic                        busy
);

  localparam int UNIT_ROWS = 4;
  // 10-bit significand shifted by up to 62
  localparam int ADDEND_BITS = 72;
  localparam int HIGH_BITS = SUM_BITS - 64;
  localparam int COUNT_BITS = $clog2(OUTS + 1);

  // The sum address takes a leading 0 on the SRAM pins below five columns.
  localparam int SRAM_ADDRESS_BITS = 7;

  typedef struct packed {
    logic [15:0]            value;
    logic                   nan;
    logic [COLUMN_BITS-1:0] column;
    logic                   slot;
    logic                   tile_first;
    logic                   tile_last;
  } chunk_sum_t;

  // row buffers
  chunk_sum_t [UNIT_ROWS-1:0]      incoming;
  chunk_sum_t [UNIT_ROWS-1:0][1:0] entry;
  logic [UNIT_ROWS-1:0][1:0]       entry_valid;
  logic [UNIT_ROWS-1:0]            write_pointer;
  logic [UNIT_ROWS-1:0]            read_pointer;
  chunk_sum_t [UNIT_ROWS-1:0]      head;
  logic [UNIT_ROWS-1:0]            head_valid;
  logic [UNIT_ROWS-1:0]            push;
  logic [UNIT_ROWS-1:0]            pop;

  // arbiter
  logic [1:0]                 last_row;
  logic                       pick_found;
  logic [1:0]                 pick_row;
  chunk_sum_t                 picked;
  logic                       pick_reads;
  logic [SUM_ADDRESS_BITS-1:0] read_request_address;
  logic [1:0]                 drain_read_row;

  // pick stage
  logic                       pick_valid;
  chunk_sum_t                 pick_sum;
  logic [1:0]                 pick_sum_row;

  // conversion stage, beside the SRAM read
  logic                       shift_valid;
  chunk_sum_t                 shift_sum;
  logic [1:0]                 shift_row;
  logic [ADDEND_BITS-1:0]     converted;
  logic                       converted_negative;

  // add stage
  logic                       add_valid;
  logic [ADDEND_BITS-1:0]     add_operand;
  logic                       add_negative;
  logic                       add_nan;
  logic                       add_tile_first;
  logic                       add_tile_last;
  logic [SUM_ADDRESS_BITS-1:0] add_address;
  logic [SUM_BITS-1:0]        addend;
  logic [SUM_BITS-1:0]        stored;
  logic [SUM_BITS-1:0]        updated_sum;
  logic                       updated_nan;

  // SRAM read port registers
  logic                       read_enable;
  logic                       read_for_drain;
  logic [SUM_ADDRESS_BITS-1:0] read_address;
  logic                       read_pending;
  logic                       drain_pending;
  logic [63:0]                low_read_data;
  logic [63:0]                high_read_data;
  logic [SUM_BITS-1:0]        stored_sum;
  logic                       stored_nan;

  // SRAM write port registers
  logic                       write_enable;
  logic [SUM_ADDRESS_BITS-1:0] write_address;
  logic [SUM_BITS-1:0]        write_sum;
  logic                       write_nan;
  logic                       write_tile_last;

  // completion counts
  logic [1:0][UNIT_ROWS-1:0][COUNT_BITS-1:0] complete_count;
`ifdef COMAL_LOW_POWER
  logic [1:0][UNIT_ROWS-1:0]                 count_load;
  logic                                      count_clk;
`endif

  // row buffers, two entries each, written only by the row
  for (genvar row = 0; row < UNIT_ROWS; row++) begin : g_row
    logic [1:0] filled;
    logic [1:0] emptied;
    logic [1:0] next_valid;

    assign incoming[row].value = sum_value[row];
    assign incoming[row].nan = sum_nan[row];
    assign incoming[row].column = sum_column[row];
    assign incoming[row].slot = sum_slot[row];
    assign incoming[row].tile_first = sum_tile_first[row];
    assign incoming[row].tile_last = sum_tile_last[row];

    assign push[row] = sum_valid[row] & sum_ready[row];
    assign pop[row] = pick_found & (pick_row == 2'(row));
    assign head[row] = entry[row][read_pointer[row]];
    assign head_valid[row] = |entry_valid[row];

    // track the entries, ready while one will be free
    assign filled = push[row] ? (write_pointer[row] ? 2'b10 : 2'b01) : 2'b00;
    assign emptied = pop[row] ? (read_pointer[row] ? 2'b10 : 2'b01) : 2'b00;
    assign next_valid = (entry_valid[row] & ~emptied) | filled;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        entry_valid[row] <= 2'b00;
        write_pointer[row] <= 1'b0;
        read_pointer[row] <= 1'b0;
        sum_ready[row] <= 1'b1;
      end else begin
        entry_valid[row] <= next_valid;
        write_pointer[row] <= write_pointer[row] ^ push[row];
        read_pointer[row] <= read_pointer[row] ^ pop[row];
        sum_ready[row] <= ~&next_valid;
      end
    end

`ifdef COMAL_LOW_POWER
    // Each entry has its own gate, open on a push into it. The gates also open while rst_n is low, like the
    // group gates, so that the gated clocks are known from the first reset edge.
    for (genvar index = 0; index < 2; index++) begin : g_entry
      logic entry_clk;

      comal_clock_gate u_entry_gate (
        .clk         (gated_clk),
        .enable      ((push[row] & (write_pointer[row] == 1'(index))) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry[row][index] <= incoming[row];
      end
    end
`else
    always_ff @(posedge gated_clk) begin
      if (push[row]) begin
        entry[row][write_pointer[row]] <= incoming[row];
      end
    end
`endif

    // check the buffer never overflows
    buffer_overflow: assert property (@(posedge gated_clk) disable iff (rst_n !== 1'b1)
      !(push[row] && (&entry_valid[row])));
  end

  // pick the next waiting row after the last one served
  always_comb begin
    pick_found = 1'b0;
    pick_row = 2'd0;
    for (int step = 1; step <= UNIT_ROWS; step++) begin
      if (!pick_found && head_valid[2'(last_row + 2'(step))]) begin
        pick_found = 1'b1;
        pick_row = 2'(last_row + 2'(step));
      end
    end
  end

  assign picked = head[pick_row];
  assign pick_reads = pick_found & ~picked.tile_first;

  // give the read port to the drain when no sum needs it
  assign drain_read_row = drain_read_address[COLUMN_BITS +: 2];
  assign drain_read_grant = drain_read_request & ~pick_reads;
  assign read_request_address = pick_reads ? {picked.slot, pick_row, picked.column} : drain_read_address;

  // pick stage and read request
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      last_row <= 2'd0;
      pick_valid <= 1'b0;
      read_enable <= 1'b0;
      read_for_drain <= 1'b0;
    end else begin
      if (pick_found) begin
        last_row <= pick_row;
      end
      pick_valid <= pick_found;
      read_enable <= pick_reads | drain_read_grant;
      read_for_drain <= drain_read_grant;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pick_found) begin
      pick_sum <= picked;
      pick_sum_row <= pick_row;
    end
    if (pick_reads || drain_read_grant) begin
      read_address <= read_request_address;
    end
  end

  // conversion stage, while the SRAMs read
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      read_pending <= 1'b0;
      drain_pending <= 1'b0;
    end else begin
      shift_valid <= pick_valid;
      read_pending <= read_enable;
      drain_pending <= read_for_drain;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pick_valid) begin
      shift_sum <= pick_sum;
      shift_row <= pick_sum_row;
    end
  end

  comal_fp16_to_fixed u_convert (
    .value           (shift_sum.value),
    .ones_complement (converted),
    .negative        (converted_negative)
  );

  // add stage operands, read data beside the SRAM pins
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      drain_read_valid <= 1'b0;
    end else begin
      add_valid <= shift_valid;
      drain_read_valid <= drain_pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (shift_valid) begin
      add_operand <= converted;
      add_negative <= converted_negative;
      add_nan <= shift_sum.nan;
      add_tile_first <= shift_sum.tile_first;
      add_tile_last <= shift_sum.tile_last;
      add_address <= {shift_sum.slot, shift_row, shift_sum.column};
    end
    if (read_pending) begin
      stored_sum <= {high_read_data[HIGH_BITS-1:0], low_read_data};
      stored_nan <= high_read_data[HIGH_BITS];
    end
  end

  assign drain_read_sum = stored_sum;
  assign drain_read_nan = stored_nan;

  // add the chunk sum, a first chunk replaces the stored sum
  assign addend = {{(SUM_BITS - ADDEND_BITS){add_negative}}, add_operand};
  assign stored = add_tile_first ? '0 : stored_sum;
  assign updated_sum = stored + addend + SUM_BITS'(add_negative);
  assign updated_nan = add_nan | (stored_nan & ~add_tile_first);

  // write stage
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= add_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (add_valid) begin
      write_address <= add_address;
      write_sum <= updated_sum;
      write_nan <= updated_nan;
      write_tile_last <= add_tile_last;
    end
  end

  // sum bits 63:0
  comal_sram_1r1w128x64 u_low (
    .clk           (clk),
    .scan_mode     (scan_mode),
`ifdef COMAL_LOW_POWER
    .scan_en       (scan_en),
`endif
    .read_enable   (read_enable),
    .read_address  (SRAM_ADDRESS_BITS'(read_address)),
    .read_data     (low_read_data),
    .write_enable  (write_enable),
    .write_address (SRAM_ADDRESS_BITS'(write_address)),
    .write_data    (write_sum[63:0])
  );

  // sum bits 95:64 and the NaN flag
  comal_sram_1r1w128x64 u_high (
    .clk           (clk),
    .scan_mode     (scan_mode),
`ifdef COMAL_LOW_POWER
    .scan_en       (scan_en),
`endif
    .read_enable   (read_enable),
    .read_address  (SRAM_ADDRESS_BITS'(read_address)),
    .read_data     (high_read_data),
    .write_enable  (write_enable),
    .write_address (SRAM_ADDRESS_BITS'(write_address)),
    .write_data    ({{(63 - HIGH_BITS){1'b0}}, write_nan, write_sum[SUM_BITS-1:64]})
  );

`ifdef COMAL_LOW_POWER
  // Gate all counts together, and open the gate while rst_n is low too, because a core reset must clear them
  // in mid-tile and from an unknown start, when no count is written or released.
  comal_clock_gate u_count_gate (
    .clk         (gated_clk),
    .enable      ((|count_load) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

`endif
  // count tile-last sums written, per slot and row
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar row = 0; row < UNIT_ROWS; row++) begin : g_count
      logic count_written;
      logic count_clear;

      assign count_written = write_enable & write_tile_last & (write_address[SUM_ADDRESS_BITS-1] == 1'(slot))
                           & (write_address[COLUMN_BITS +: 2] == 2'(row));
      assign count_clear = slot_release & (release_slot == 1'(slot));

`ifdef COMAL_LOW_POWER
      assign count_load[slot][row] = count_written | count_clear;

      always_ff @(posedge count_clk) begin
        if (!rst_n || count_clear) begin
          complete_count[slot][row] <= '0;
        end else if (count_written) begin
          complete_count[slot][row] <= complete_count[slot][row] + 1'b1;
        end
      end
`else
      always_ff @(posedge gated_clk) begin
        if (!rst_n || count_clear) begin
          complete_count[slot][row] <= '0;
        end else if (count_written) begin
          complete_count[slot][row] <= complete_count[slot][row] + 1'b1;
        end
      end
`endif

      // a row is complete once every column is counted
      assign row_complete[UNIT_ROWS * slot + row] = (complete_count[slot][row] == COUNT_BITS'(OUTS));

      // check no column is counted twice and no release meets a write
      count_overflow: assert property (@(posedge gated_clk) disable iff (rst_n !== 1'b1)
        !(count_written && row_complete[UNIT_ROWS * slot + row]));
      release_during_write: assert property (@(posedge gated_clk) disable iff (rst_n !== 1'b1)
        !(count_written && count_clear));
    end
  end

  // hold the clock while any sum or read is in flight
  assign busy = (|head_valid) | pick_valid | shift_valid | add_valid | write_enable | read_enable
              | read_pending | drain_pending | drain_read_valid;

  // check no read overtakes a pending write of its address
  read_after_write: assert property (@(posedge gated_clk) disable iff (rst_n !== 1'b1)
    (pick_reads || drain_read_grant) |->
      !(pick_valid && {pick_sum.slot, pick_sum_row, pick_sum.column} == read_request_address)
      && !(shift_valid && {shift_sum.slot, shift_row, shift_sum.column} == read_request_address)
      && !(add_valid && add_address == read_request_address));

  // check the drain reads only complete rows with no sum left to add
  drain_read_complete: assert property (@(posedge gated_clk) disable iff (rst_n !== 1'b1)
    drain_read_grant |-> row_complete[drain_read_address[SUM_ADDRESS_BITS-1:COLUMN_BITS]]);
  drain_read_waiting: assert property (@(posedge gated_clk) disable iff (rst_n !== 1'b1)
    drain_read_grant |->
      !(entry_valid[drain_read_row][0] && entry[drain_read_row][0].slot == drain_read_address[SUM_ADDRESS_BITS-1])
      && !(entry_valid[drain_read_row][1] && entry[drain_read_row][1].slot == drain_read_address[SUM_ADDRESS_BITS-1]));

endmodule
