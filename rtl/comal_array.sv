// PE array

module comal_array
  import comal_pkg::*;
(
  input  logic [ROWS-1:0]                  row_clk,
  input  logic                             rst_n,
`ifdef COMAL_LOW_POWER
  input  logic                             scan_en,
`endif

  // A lanes, one per row
  input  logic [ROWS-1:0][7:0]             a_data,
  input  logic [ROWS-1:0]                  a_valid,
  input  logic [ROWS-1:0]                  a_format,
  input  logic [ROWS-1:0]                  a_chunk_first,
  input  logic [ROWS-1:0]                  a_chunk_last,
  input  logic [ROWS-1:0]                  a_slot,
  input  logic [ROWS-1:0]                  a_tile_first,
  input  logic [ROWS-1:0]                  a_tile_last,

  // B lanes, one per column
  input  logic [COLS-1:0][7:0]             b_data,
  input  logic [COLS-1:0]                  b_phase,
  input  logic [COLS-1:0]                  b_format,

  // chunk sums, one port per row
  output logic [ROWS-1:0]                  sum_valid,
  input  logic [ROWS-1:0]                  sum_ready,
  output logic [ROWS-1:0][15:0]            sum_value,
  output logic [ROWS-1:0]                  sum_nan,
  output logic [ROWS-1:0][COLUMN_BITS-1:0] sum_column,
  output logic [ROWS-1:0]                  sum_slot,
  output logic [ROWS-1:0]                  sum_tile_first,
  output logic [ROWS-1:0]                  sum_tile_last,

  output logic [ROWS-1:0]                  row_busy
);

  // A lane into each PE
  logic [ROWS-1:0][COLS:0][7:0] lane_a_data;
  logic [ROWS-1:0][COLS:0]      lane_a_valid;
  logic [ROWS-1:0][COLS:0]      lane_a_format;
  logic [ROWS-1:0][COLS:0]      lane_a_chunk_first;
  logic [ROWS-1:0][COLS:0]      lane_a_chunk_last;
  logic [ROWS-1:0][COLS:0]      lane_a_slot;
  logic [ROWS-1:0][COLS:0]      lane_a_tile_first;
  logic [ROWS-1:0][COLS:0]      lane_a_tile_last;

  // B lane into each PE
  logic [COLS-1:0][ROWS:0][7:0] lane_b_data;
  logic [COLS-1:0][ROWS:0]      lane_b_phase;
  logic [COLS-1:0][ROWS:0]      lane_b_format;

  // drain chain into each PE
  logic [ROWS-1:0][COLS:0]                  chain_valid;
  logic [ROWS-1:0][COLS:0]                  chain_ready;
  logic [ROWS-1:0][COLS:0][15:0]            chain_value;
  logic [ROWS-1:0][COLS:0]                  chain_nan;
  logic [ROWS-1:0][COLS:0][COLUMN_BITS-1:0] chain_column;
  logic [ROWS-1:0][COLS:0]                  chain_slot;
  logic [ROWS-1:0][COLS:0]                  chain_tile_first;
  logic [ROWS-1:0][COLS:0]                  chain_tile_last;

  logic [ROWS-1:0][COLS-1:0] pe_busy;

  // enter B lanes at the top
  for (genvar column = 0; column < COLS; column++) begin : g_top
    assign lane_b_data[column][0] = b_data[column];
    assign lane_b_phase[column][0] = b_phase[column];
    assign lane_b_format[column][0] = b_format[column];
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row

    // enter A lane at the west edge
    assign lane_a_data[row][0] = a_data[row];
    assign lane_a_valid[row][0] = a_valid[row];
    assign lane_a_format[row][0] = a_format[row];
    assign lane_a_chunk_first[row][0] = a_chunk_first[row];
    assign lane_a_chunk_last[row][0] = a_chunk_last[row];
    assign lane_a_slot[row][0] = a_slot[row];
    assign lane_a_tile_first[row][0] = a_tile_first[row];
    assign lane_a_tile_last[row][0] = a_tile_last[row];

    // The chain starts empty at the west edge.
    assign chain_valid[row][0] = 1'b0;
    assign chain_value[row][0] = '0;
    assign chain_nan[row][0] = 1'b0;
    assign chain_column[row][0] = '0;
    assign chain_slot[row][0] = 1'b0;
    assign chain_tile_first[row][0] = 1'b0;
    assign chain_tile_last[row][0] = 1'b0;

    for (genvar column = 0; column < COLS; column++) begin : g_column
      comal_pe #(
        .COLUMN (column)
      ) u_pe (
        .clk                  (row_clk[row]),
        .rst_n                (rst_n),
`ifdef COMAL_LOW_POWER
        .scan_en              (scan_en),
`endif
        .west_data            (lane_a_data[row][column]),
        .west_valid           (lane_a_valid[row][column]),
        .west_format          (lane_a_format[row][column]),
        .west_chunk_first     (lane_a_chunk_first[row][column]),
        .west_chunk_last      (lane_a_chunk_last[row][column]),
        .west_slot            (lane_a_slot[row][column]),
        .west_tile_first      (lane_a_tile_first[row][column]),
        .west_tile_last       (lane_a_tile_last[row][column]),
        .east_data            (lane_a_data[row][column+1]),
        .east_valid           (lane_a_valid[row][column+1]),
        .east_format          (lane_a_format[row][column+1]),
        .east_chunk_first     (lane_a_chunk_first[row][column+1]),
        .east_chunk_last      (lane_a_chunk_last[row][column+1]),
        .east_slot            (lane_a_slot[row][column+1]),
        .east_tile_first      (lane_a_tile_first[row][column+1]),
        .east_tile_last       (lane_a_tile_last[row][column+1]),
        .north_data           (lane_b_data[column][row]),
        .north_phase          (lane_b_phase[column][row]),
        .north_format         (lane_b_format[column][row]),
        .south_data           (lane_b_data[column][row+1]),
        .south_phase          (lane_b_phase[column][row+1]),
        .south_format         (lane_b_format[column][row+1]),
        .chain_in_valid       (chain_valid[row][column]),
        .chain_in_ready       (chain_ready[row][column]),
        .chain_in_value       (chain_value[row][column]),
        .chain_in_nan         (chain_nan[row][column]),
        .chain_in_column      (chain_column[row][column]),
        .chain_in_slot        (chain_slot[row][column]),
        .chain_in_tile_first  (chain_tile_first[row][column]),
        .chain_in_tile_last   (chain_tile_last[row][column]),
        .chain_out_valid      (chain_valid[row][column+1]),
        .chain_out_ready      (chain_ready[row][column+1]),
        .chain_out_value      (chain_value[row][column+1]),
        .chain_out_nan        (chain_nan[row][column+1]),
        .chain_out_column     (chain_column[row][column+1]),
        .chain_out_slot       (chain_slot[row][column+1]),
        .chain_out_tile_first (chain_tile_first[row][column+1]),
        .chain_out_tile_last  (chain_tile_last[row][column+1]),
        .busy                 (pe_busy[row][column])
      );
    end

    // leave the chain at the east edge
    assign chain_ready[row][COLS] = sum_ready[row];
    assign sum_valid[row] = chain_valid[row][COLS];
    assign sum_value[row] = chain_value[row][COLS];
    assign sum_nan[row] = chain_nan[row][COLS];
    assign sum_column[row] = chain_column[row][COLS];
    assign sum_slot[row] = chain_slot[row][COLS];
    assign sum_tile_first[row] = chain_tile_first[row][COLS];
    assign sum_tile_last[row] = chain_tile_last[row][COLS];

    assign row_busy[row] = |pe_busy[row];
  end

endmodule
