// Comal-MXU top

module comal_mxu
  import comal_pkg::*;
(
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // operand fill port
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,

  // result port
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  // AHB-Lite slave
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // core reset and clock groups
  logic             core_reset_n;
  logic             port_reset_n;
  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gate_open;
  logic [GATES-1:0] gated_clock;

  // descriptor queue crossing
  logic [QUEUE_DEPTH-1:0][DESCRIPTOR_BITS-1:0] queue_entries;
  logic [2:0]       queue_write_gray;
  logic [2:0]       queue_read_gray;
  logic             core_busy;
  logic [15:0]      done_count_gray;
  logic             core_flush_request;
  logic             core_flush_acknowledge;
  logic             fabric_flush_request;
  logic             fabric_flush_acknowledge;

  // feeder control
  logic             fill_segment_valid;
  logic             fill_segment_bank;
  logic [7:0]       fill_segment_last_beat;
  logic [ROWS_BITS-1:0] fill_segment_rows;
  logic             fill_segment_done;
  logic             compute_segment_start;
  logic             compute_segment_bank;
  logic [$clog2(SEGMENT_STEPS)-1:0] compute_segment_last_step;
  logic [ROWS_BITS-1:0] compute_rows;
  logic             compute_a_format;
  logic             compute_b_format;
  logic             compute_slot;
  logic             compute_tile_first;
  logic             compute_tile_last;
  logic             compute_segment_done;
  logic             compute_busy;
  logic             fill_busy;

  // operands into the array
  logic [ROWS-1:0][7:0] a_data;
  logic [ROWS-1:0]  a_valid;
  logic [ROWS-1:0]  a_format;
  logic [ROWS-1:0]  a_chunk_first;
  logic [ROWS-1:0]  a_chunk_last;
  logic [ROWS-1:0]  a_slot;
  logic [ROWS-1:0]  a_tile_first;
  logic [ROWS-1:0]  a_tile_last;
  logic [COLS-1:0][7:0] b_data;
  logic [COLS-1:0]  b_phase;
  logic [COLS-1:0]  b_format;
  logic [ROWS-1:0]  row_wake;

  // chunk sums out of the array
  logic [ROWS-1:0]  sum_valid;
  logic [ROWS-1:0]  sum_ready;
  logic [ROWS-1:0][15:0] sum_value;
  logic [ROWS-1:0]  sum_nan;
  logic [ROWS-1:0][COLUMN_BITS-1:0] sum_column;
  logic [ROWS-1:0]  sum_slot;
  logic [ROWS-1:0]  sum_tile_first;
  logic [ROWS-1:0]  sum_tile_last;
  logic [ROWS-1:0]  row_busy;

  // second-level units and drain
  logic [1:0]       rmw_busy;
  logic [1:0][7:0]  row_complete;
  logic [1:0]       drain_read_request;
  logic [1:0][SUM_ADDRESS_BITS-1:0] drain_read_address;
  logic [1:0]       drain_read_grant;
  logic [1:0]       drain_read_valid;
  logic [1:0][SUM_BITS-1:0] drain_read_sum;
  logic [1:0]       drain_read_nan;
  logic [1:0]       slot_active;
  logic [1:0][ROWS_BITS-1:0] slot_rows;
  logic             slot_release;
  logic             release_slot;
  logic             drain_busy;
  logic             drain_wake;
  logic [1:0]       drain_wants_rmw;

  comal_regs u_regs (
    .hclk                     (hclk),
    .hresetn                  (hresetn),
    .hsel                     (hsel),
    .haddr                    (haddr),
    .htrans                   (htrans),
    .hwrite                   (hwrite),
    .hsize                    (hsize),
    .hwdata                   (hwdata),
    .hready                   (hready),
    .hrdata                   (hrdata),
    .hreadyout                (hreadyout),
    .hresp                    (hresp),
    .queue_entries            (queue_entries),
    .queue_write_gray         (queue_write_gray),
    .queue_read_gray          (queue_read_gray),
    .core_busy                (core_busy),
    .done_count_gray          (done_count_gray),
    .core_flush_request       (core_flush_request),
    .core_flush_acknowledge   (core_flush_acknowledge),
    .fabric_flush_request     (fabric_flush_request),
    .fabric_flush_acknowledge (fabric_flush_acknowledge)
  );

  comal_seq u_seq (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .core_reset_n              (core_reset_n),
    .port_reset_n              (port_reset_n),
    .queue_entries             (queue_entries),
    .queue_write_gray          (queue_write_gray),
    .queue_read_gray           (queue_read_gray),
    .core_busy                 (core_busy),
    .done_count_gray           (done_count_gray),
    .core_flush_request        (core_flush_request),
    .core_flush_acknowledge    (core_flush_acknowledge),
    .fabric_flush_request      (fabric_flush_request),
    .fabric_flush_acknowledge  (fabric_flush_acknowledge),
    .fill_segment_valid        (fill_segment_valid),
    .fill_segment_bank         (fill_segment_bank),
    .fill_segment_last_beat    (fill_segment_last_beat),
    .fill_segment_rows         (fill_segment_rows),
    .fill_segment_done         (fill_segment_done),
    .fill_busy                 (fill_busy),
    .compute_segment_start     (compute_segment_start),
    .compute_segment_bank      (compute_segment_bank),
    .compute_segment_last_step (compute_segment_last_step),
    .compute_rows              (compute_rows),
    .compute_a_format          (compute_a_format),
    .compute_b_format          (compute_b_format),
    .compute_slot              (compute_slot),
    .compute_tile_first        (compute_tile_first),
    .compute_tile_last         (compute_tile_last),
    .compute_segment_done      (compute_segment_done),
    .compute_busy              (compute_busy),
    .row_wake                  (row_wake),
    .row_busy                  (row_busy),
    .rmw_busy                  (rmw_busy),
    .drain_busy                (drain_busy),
    .drain_wake                (drain_wake),
    .drain_wants_rmw           (drain_wants_rmw),
    .slot_active               (slot_active),
    .slot_rows                 (slot_rows),
    .slot_release              (slot_release),
    .release_slot              (release_slot),
    .gate_enable               (gate_enable)
  );

  // Open every gate with the raw reset as well. The enable registers take the
  // reset one edge late, and the port registers must clear at the first edge
  // that samples rst_n low, from whatever the enables powered up to.
  assign gate_open = gate_enable | {GATES{~rst_n}};

  // clock gates, one per group
  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    comal_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_open[gate]),
      .test_enable (scan_en),
      .gated_clk   (gated_clock[gate])
    );
  end

  comal_feed u_feed (
    .clk                       (clk),
    .fill_clk                  (gated_clock[GATE_FILL]),
    .compute_clk               (gated_clock[GATE_COMPUTE]),
    .rst_n                     (core_reset_n),
    .port_reset_n              (port_reset_n),
    .scan_mode                 (scan_mode),
`ifdef COMAL_LOW_POWER
    .scan_en                   (scan_en),
`endif
    .fill_valid                (fill_valid),
    .fill_ready                (fill_ready),
    .fill_data                 (fill_data),
    .fill_segment_valid        (fill_segment_valid),
    .fill_segment_bank         (fill_segment_bank),
    .fill_segment_last_beat    (fill_segment_last_beat),
    .fill_segment_rows         (fill_segment_rows),
    .fill_segment_done         (fill_segment_done),
    .fill_busy                 (fill_busy),
    .compute_segment_start     (compute_segment_start),
    .compute_segment_bank      (compute_segment_bank),
    .compute_segment_last_step (compute_segment_last_step),
    .compute_rows              (compute_rows),
    .compute_a_format          (compute_a_format),
    .compute_b_format          (compute_b_format),
    .compute_slot              (compute_slot),
    .compute_tile_first        (compute_tile_first),
    .compute_tile_last         (compute_tile_last),
    .compute_segment_done      (compute_segment_done),
    .compute_busy              (compute_busy),
    .a_data                    (a_data),
    .a_valid                   (a_valid),
    .a_format                  (a_format),
    .a_chunk_first             (a_chunk_first),
    .a_chunk_last              (a_chunk_last),
    .a_slot                    (a_slot),
    .a_tile_first              (a_tile_first),
    .a_tile_last               (a_tile_last),
    .b_data                    (b_data),
    .b_phase                   (b_phase),
    .b_format                  (b_format),
    .row_wake                  (row_wake)
  );

  comal_array u_array (
    .row_clk        (gated_clock[GATE_ROW0 +: ROWS]),
    .rst_n          (core_reset_n),
`ifdef COMAL_LOW_POWER
    .scan_en        (scan_en),
`endif
    .a_data         (a_data),
    .a_valid        (a_valid),
    .a_format       (a_format),
    .a_chunk_first  (a_chunk_first),
    .a_chunk_last   (a_chunk_last),
    .a_slot         (a_slot),
    .a_tile_first   (a_tile_first),
    .a_tile_last    (a_tile_last),
    .b_data         (b_data),
    .b_phase        (b_phase),
    .b_format       (b_format),
    .sum_valid      (sum_valid),
    .sum_ready      (sum_ready),
    .sum_value      (sum_value),
    .sum_nan        (sum_nan),
    .sum_column     (sum_column),
    .sum_slot       (sum_slot),
    .sum_tile_first (sum_tile_first),
    .sum_tile_last  (sum_tile_last),
    .row_busy       (row_busy)
  );

  // rows 0 to 3 drain into unit 0, rows 4 to 7 into unit 1
  for (genvar unit = 0; unit < 2; unit++) begin : g_rmw
    comal_rmw u_rmw (
      .clk                (clk),
      .gated_clk          (gated_clock[GATE_RMW0 + unit]),
      .rst_n              (core_reset_n),
      .scan_mode          (scan_mode),
`ifdef COMAL_LOW_POWER
      .scan_en            (scan_en),
`endif
      .sum_valid          (sum_valid[4*unit +: 4]),
      .sum_ready          (sum_ready[4*unit +: 4]),
      .sum_value          (sum_value[4*unit +: 4]),
      .sum_nan            (sum_nan[4*unit +: 4]),
      .sum_column         (sum_column[4*unit +: 4]),
      .sum_slot           (sum_slot[4*unit +: 4]),
      .sum_tile_first     (sum_tile_first[4*unit +: 4]),
      .sum_tile_last      (sum_tile_last[4*unit +: 4]),
      .row_complete       (row_complete[unit]),
      .drain_read_request (drain_read_request[unit]),
      .drain_read_address (drain_read_address[unit]),
      .drain_read_grant   (drain_read_grant[unit]),
      .drain_read_valid   (drain_read_valid[unit]),
      .drain_read_sum     (drain_read_sum[unit]),
      .drain_read_nan     (drain_read_nan[unit]),
      .slot_release       (slot_release),
      .release_slot       (release_slot),
      .busy               (rmw_busy[unit])
    );
  end

  comal_drain u_drain (
    .clk                (gated_clock[GATE_DRAIN]),
    .rst_n              (core_reset_n),
    .port_reset_n       (port_reset_n),
    .slot_active        (slot_active),
    .slot_rows          (slot_rows),
    .row_complete       (row_complete),
    .drain_read_request (drain_read_request),
    .drain_read_address (drain_read_address),
    .drain_read_grant   (drain_read_grant),
    .drain_read_valid   (drain_read_valid),
    .drain_read_sum     (drain_read_sum),
    .drain_read_nan     (drain_read_nan),
    .slot_release       (slot_release),
    .release_slot       (release_slot),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .busy               (drain_busy),
    .wake               (drain_wake),
    .wants_rmw          (drain_wants_rmw)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
