// Testbench arithmetic model

package comal_tb_pkg;

  typedef logic signed [127:0] wide_t;

  // sizes; ID bits 7:0 give the PE columns, and each PE owns two outputs of a row
  localparam int ROWS = 8;
  localparam int PE_COLUMNS = 5;
  localparam int COLUMNS = 2 * PE_COLUMNS;
  localparam int STEP_BEATS = (COLUMNS + 7) / 8;
  localparam int SEGMENT_BEATS = 256;
  localparam int MAX_RESULT_BEATS = (ROWS * COLUMNS + 3) / 4;

  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;
  localparam logic [31:0] ID_VALUE = {16'h434D, 8'h01, 8'(PE_COLUMNS)};

  // (2 - 2^-9) x 2^31 and 2^-30, in units of 2^-39
  localparam wide_t FP16_LARGEST = wide_t'(1023) <<< 61;
  localparam wide_t FP16_SMALLEST = wide_t'(512);

  // NaN or infinity
  function automatic logic fp8_special(logic [7:0] code, logic format);
    if (format == 1'b0) begin
      return code[6:0] == 7'h7F;
    end
    return code[6:2] == 5'h1F;
  endfunction

  // operand value in units of 2^-16
  function automatic wide_t fp8_units(logic [7:0] code, logic format);
    int exponent;
    int mantissa;
    wide_t magnitude;
    if (format == 1'b0) begin
      exponent = int'(code[6:3]);
      mantissa = int'(code[2:0]);
      if (exponent == 0) begin
        magnitude = wide_t'(mantissa) <<< 7;
      end else begin
        magnitude = wide_t'(mantissa) + 8;
        magnitude = magnitude <<< (exponent + 6);
      end
    end else begin
      exponent = int'(code[6:2]);
      mantissa = int'(code[1:0]);
      if (exponent == 0) begin
        magnitude = wide_t'(mantissa);
      end else begin
        magnitude = wide_t'(mantissa) + 4;
        magnitude = magnitude <<< (exponent - 1);
      end
    end
    return code[7] ? -magnitude : magnitude;
  endfunction

  // position of the highest set bit of a positive value
  function automatic int leading_bit(wide_t value);
    int position;
    position = 0;
    for (int step = 64; step > 0; step = step / 2) begin
      if ((value >> (position + step)) != 0) begin
        position = position + step;
      end
    end
    return position;
  endfunction

  // round a positive value to the given significant bits, ties to even
  function automatic wide_t round_bits(wide_t magnitude, int bits);
    int shift;
    wide_t quotient;
    wide_t remainder;
    wide_t half;
    shift = leading_bit(magnitude) - bits + 1;
    if (shift <= 0) begin
      return magnitude;
    end
    quotient = magnitude >> shift;
    remainder = magnitude - (quotient << shift);
    half = wide_t'(1) << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient << shift;
  endfunction

  // chunk rounding: 10 significant bits, then saturation, then flush
  function automatic wide_t fp16_round(wide_t value);
    wide_t magnitude;
    magnitude = value < 0 ? -value : value;
    if (magnitude < FP16_SMALLEST) begin
      return 0;
    end
    magnitude = round_bits(magnitude, 10);
    if (magnitude > FP16_LARGEST) begin
      magnitude = FP16_LARGEST;
    end
    return value < 0 ? -magnitude : magnitude;
  endfunction

  // FP32 bits of a sum in units of 2^-39
  function automatic logic [31:0] fp32_bits(wide_t total);
    wide_t magnitude;
    wide_t rounded;
    int top;
    logic [31:0] bits;
    magnitude = total < 0 ? -total : total;
    if (magnitude == 0) begin
      return 32'h0;
    end
    rounded = round_bits(magnitude, 24);
    top = leading_bit(rounded);
    if (top >= 23) begin
      rounded = rounded >> (top - 23);
    end else begin
      rounded = rounded << (23 - top);
    end
    bits[31] = total < 0;
    bits[30:23] = 8'(top - 39 + 127);
    bits[22:0] = rounded[22:0];
    return bits;
  endfunction

  // result beats of a tile with M rows
  function automatic int result_beats(int rows);
    return (rows * COLUMNS + 3) / 4;
  endfunction

  // fill beat and bit of B[k][column], counted from the step's first beat
  function automatic int b_beat(int column);
    return column / 8;
  endfunction

  function automatic int b_bit(int column);
    return 64 + 8 * (column % 8);
  endfunction

  // xorshift step of a random stream
  function automatic logic [63:0] next_random(logic [63:0] state);
    logic [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

endpackage
