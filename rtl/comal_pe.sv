// Processing element

module comal_pe
  import comal_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
`ifdef COMAL_LOW_POWER
  input  logic                   scan_en,
`endif

  // A lane from the west
  input  logic [7:0]             west_data,
  input  logic                   west_valid,
  input  logic                   west_format,
  input  logic                   west_chunk_first,
  input  logic                   west_chunk_last,
  input  logic                   west_slot,
  input  logic                   west_tile_first,
  input  logic                   west_tile_last,

  // A lane to the east
  output logic [7:0]             east_data,
  output logic                   east_valid,
  output logic                   east_format,
  output logic                   east_chunk_first,
  output logic                   east_chunk_last,
  output logic                   east_slot,
  output logic                   east_tile_first,
  output logic                   east_tile_last,

  // B lane from the north
  input  logic [7:0]             north_data,
  input  logic                   north_phase,
  input  logic                   north_format,

  // B lane to the south
  output logic [7:0]             south_data,
  output logic                   south_phase,
  output logic                   south_format,

  // drain chain from the west
  input  logic                   chain_in_valid,
  output logic                   chain_in_ready,
  input  logic [15:0]            chain_in_value,
  input  logic                   chain_in_nan,
  input  logic [COLUMN_BITS-1:0] chain_in_column,
  input  logic                   chain_in_slot,
  input  logic                   chain_in_tile_first,
  input  logic                   chain_in_tile_last,

  // drain chain to the east
  output logic                   chain_out_valid,
  input  logic                   chain_out_ready,
  output logic [15:0]            chain_out_value,
  output logic                   chain_out_nan,
  output logic [COLUMN_BITS-1:0] chain_out_column,
  output logic                   chain_out_slot,
  output logic                   chain_out_tile_first,
  output logic                   chain_out_tile_last,

  output logic                   busy
);

  // multiplier outputs
  logic       multiplier_sign;
  logic       multiplier_nonzero;
  logic       multiplier_special;
  logic [6:0] multiplier_exponent;
  logic [6:0] multiplier_fraction;

  // product register
  logic       product_valid;
  logic       product_first;
  logic       product_last;
  logic       product_special;
  logic       product_phase;
  logic       product_sign;
  logic       product_nonzero;
  logic [6:0] product_exponent;
  logic [6:0] product_fraction;

  // adder stage 1 output and register
  logic        add_sign;
  logic [6:0]  add_exponent;
  logic [13:0] add_magnitude;
  logic        stage1_open;
  logic        stage1_finish;
  logic        stage1_phase;
  logic        stage1_nan;
  logic        stage1_sign;
  logic [6:0]  stage1_exponent;
  logic [13:0] stage1_magnitude;

  // adder stage 2 output and register
  logic        normal_sign;
  logic        normal_nonzero;
  logic [5:0]  normal_exponent;
  logic [8:0]  normal_fraction;
  logic        stage2_open;
  logic        stage2_finish;
  logic        stage2_phase;
  logic        stage2_nan;
  logic        stage2_sign;
  logic        stage2_nonzero;
  logic [5:0]  stage2_exponent;
  logic [8:0]  stage2_fraction;

  // chunk tags
  logic        tag_slot;
  logic        tag_tile_first;
  logic        tag_tile_last;

  // shadow registers for outputs 2c and 2c+1
  logic                   even_full;
  logic [15:0]            even_value;
  logic                   even_nan;
  logic [COLUMN_BITS-1:0] even_column;
  logic                   even_slot;
  logic                   even_tile_first;
  logic                   even_tile_last;
  logic                   odd_full;
  logic [15:0]            odd_value;
  logic                   odd_nan;
  logic [COLUMN_BITS-1:0] odd_column;
  logic                   odd_slot;
  logic                   odd_tile_first;
  logic                   odd_tile_last;
  logic                   even_load;
  logic                   odd_load;
  logic                   move_in;
  logic                   move_across;
  logic                   move_out;
`ifdef COMAL_LOW_POWER
  logic                   even_clk;
  logic                   odd_clk;
`endif

  // The operand registers are also the lane outputs, so each direction has one register per PE.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= west_valid;
    end
  end

  // Operands load only with a valid step, so the multiplier inputs hold through gaps. B follows the same
  // valid, which reaches the PE below one cycle later with the same step.
  always_ff @(posedge clk) begin
    if (west_valid) begin
      east_data <= west_data;
      east_format <= west_format;
      east_chunk_first <= west_chunk_first;
      east_chunk_last <= west_chunk_last;
      east_slot <= west_slot;
      east_tile_first <= west_tile_first;
      east_tile_last <= west_tile_last;
      south_data <= north_data;
      south_phase <= north_phase;
      south_format <= north_format;
    end
  end

  comal_fp8_multiplier u_multiplier (
    .a_operand        (east_data),
    .a_format         (east_format),
    .b_operand        (south_data),
    .b_format         (south_format),
    .product_sign     (multiplier_sign),
    .product_nonzero  (multiplier_nonzero),
    .product_special  (multiplier_special),
    .product_exponent (multiplier_exponent),
    .product_fraction (multiplier_fraction)
  );

  // register product controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_special <= 1'b0;
    end else begin
      product_valid <= east_valid;
      product_first <= east_valid & east_chunk_first;
      product_last <= east_valid & east_chunk_last;
      product_special <= east_valid & multiplier_special;
    end
  end

  // An invalid step registers a zero product, which passes the running sum unchanged.
  always_ff @(posedge clk) begin
    product_phase <= south_phase;
    product_sign <= multiplier_sign;
    product_nonzero <= east_valid & multiplier_nonzero;
    product_exponent <= multiplier_exponent | {7{~east_valid}};
    product_fraction <= multiplier_fraction & {7{east_valid}};
  end

  // Stage 2 holds the other output's running sum, so each output closes a two-cycle loop.
  comal_fp16_align_add u_align_add (
    .restart          (product_first),
    .sum_sign         (stage2_sign),
    .sum_nonzero      (stage2_nonzero),
    .sum_exponent     (stage2_exponent),
    .sum_fraction     (stage2_fraction),
    .product_sign     (product_sign),
    .product_nonzero  (product_nonzero),
    .product_exponent (product_exponent),
    .product_fraction (product_fraction),
    .result_sign      (add_sign),
    .result_exponent  (add_exponent),
    .result_magnitude (add_magnitude)
  );

  // track open chunks and chunk ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_open <= 1'b0;
      stage1_finish <= 1'b0;
    end else begin
      stage1_open <= product_valid ? ~product_last : stage2_open;
      stage1_finish <= product_last;
    end
  end

  // register stage 1, the phase passing with the sum through invalid steps
  always_ff @(posedge clk) begin
    stage1_phase <= product_valid ? product_phase : stage2_phase;
    stage1_nan <= (stage2_nan & ~product_first) | product_special;
    stage1_sign <= add_sign;
    stage1_exponent <= add_exponent;
    stage1_magnitude <= add_magnitude;
  end

  comal_fp16_normalize u_normalize (
    .sign         (stage1_sign),
    .exponent     (stage1_exponent),
    .magnitude    (stage1_magnitude),
    .sum_sign     (normal_sign),
    .sum_nonzero  (normal_nonzero),
    .sum_exponent (normal_exponent),
    .sum_fraction (normal_fraction)
  );

  // register stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_open <= 1'b0;
      stage2_finish <= 1'b0;
    end else begin
      stage2_open <= stage1_open;
      stage2_finish <= stage1_finish;
    end
  end

  always_ff @(posedge clk) begin
    stage2_phase <= stage1_phase;
    stage2_nan <= stage1_nan;
    stage2_sign <= normal_sign;
    stage2_nonzero <= normal_nonzero;
    stage2_exponent <= normal_exponent;
    stage2_fraction <= normal_fraction;
  end

  // Tags of the last step stay until both sums reach their shadow registers.
  always_ff @(posedge clk) begin
    if (east_valid & east_chunk_last) begin
      tag_slot <= east_slot;
      tag_tile_first <= east_tile_first;
      tag_tile_last <= east_tile_last;
    end
  end

  // decide shadow moves
  assign even_load = stage2_finish & ~stage2_phase;
  assign odd_load = stage2_finish & stage2_phase;
  assign chain_in_ready = ~even_full & ~even_load;
  assign move_in = chain_in_valid & chain_in_ready;
  assign move_across = even_full & ~odd_full & ~odd_load;
  assign move_out = odd_full & chain_out_ready;

  // track shadow occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_full <= 1'b0;
      odd_full <= 1'b0;
    end else begin
      even_full <= even_load | move_in | (even_full & ~move_across);
      odd_full <= odd_load | move_across | (odd_full & ~move_out);
    end
  end

`ifdef COMAL_LOW_POWER
  // Each shadow has its own gate, open only on a load or a move. The gates also open while rst_n is low, like
  // the group gates, so that the gated clocks are known from the first reset edge.
  comal_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_load | move_in | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  comal_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (odd_load | move_across | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  // load or shift the even shadow
  always_ff @(posedge even_clk) begin
    if (even_load) begin
      even_value <= {stage2_sign, stage2_exponent, stage2_fraction};
      even_nan <= stage2_nan;
      even_column <= COLUMN_BITS'(2 * COLUMN);
      even_slot <= tag_slot;
      even_tile_first <= tag_tile_first;
      even_tile_last <= tag_tile_last;
    end else begin
      even_value <= chain_in_value;
      even_nan <= chain_in_nan;
      even_column <= chain_in_column;
      even_slot <= chain_in_slot;
      even_tile_first <= chain_in_tile_first;
      even_tile_last <= chain_in_tile_last;
    end
  end

  // load or shift the odd shadow
  always_ff @(posedge odd_clk) begin
    if (odd_load) begin
      odd_value <= {stage2_sign, stage2_exponent, stage2_fraction};
      odd_nan <= stage2_nan;
      odd_column <= COLUMN_BITS'(2 * COLUMN + 1);
      odd_slot <= tag_slot;
      odd_tile_first <= tag_tile_first;
      odd_tile_last <= tag_tile_last;
    end else begin
      odd_value <= even_value;
      odd_nan <= even_nan;
      odd_column <= even_column;
      odd_slot <= even_slot;
      odd_tile_first <= even_tile_first;
      odd_tile_last <= even_tile_last;
    end
  end
`else
  // load or shift the even shadow
  always_ff @(posedge clk) begin
    if (even_load) begin
      even_value <= {stage2_sign, stage2_exponent, stage2_fraction};
      even_nan <= stage2_nan;
      even_column <= COLUMN_BITS'(2 * COLUMN);
      even_slot <= tag_slot;
      even_tile_first <= tag_tile_first;
      even_tile_last <= tag_tile_last;
    end else if (move_in) begin
      even_value <= chain_in_value;
      even_nan <= chain_in_nan;
      even_column <= chain_in_column;
      even_slot <= chain_in_slot;
      even_tile_first <= chain_in_tile_first;
      even_tile_last <= chain_in_tile_last;
    end
  end

  // load or shift the odd shadow
  always_ff @(posedge clk) begin
    if (odd_load) begin
      odd_value <= {stage2_sign, stage2_exponent, stage2_fraction};
      odd_nan <= stage2_nan;
      odd_column <= COLUMN_BITS'(2 * COLUMN + 1);
      odd_slot <= tag_slot;
      odd_tile_first <= tag_tile_first;
      odd_tile_last <= tag_tile_last;
    end else if (move_across) begin
      odd_value <= even_value;
      odd_nan <= even_nan;
      odd_column <= even_column;
      odd_slot <= even_slot;
      odd_tile_first <= even_tile_first;
      odd_tile_last <= even_tile_last;
    end
  end
`endif

  assign chain_out_valid = odd_full;
  assign chain_out_value = odd_value;
  assign chain_out_nan = odd_nan;
  assign chain_out_column = odd_column;
  assign chain_out_slot = odd_slot;
  assign chain_out_tile_first = odd_tile_first;
  assign chain_out_tile_last = odd_tile_last;

  // Work is pending while a step, an open chunk or a shadow entry is held.
  assign busy = east_valid | product_valid | stage1_open | stage1_finish | stage2_open | stage2_finish
              | even_full | odd_full;

  // check that a product meets its own output's running sum
  // This holds because a k-step fills two cycles and gaps inside a chunk are whole steps.
  output_alignment : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    product_valid & ~product_first |-> product_phase == stage2_phase);

  // check that a shadow register never loads while full
  // A row drains all its sums in well under the 64 cycles between chunk ends, unless its output is held.
  even_shadow_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) even_load |-> ~even_full);
  odd_shadow_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) odd_load |-> ~odd_full);

endmodule
