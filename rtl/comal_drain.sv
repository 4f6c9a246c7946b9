// FP32 result drain

module comal_drain
  import comal_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             port_reset_n,

  // slots from the sequencer
  input  logic [1:0]                       slot_active,
  input  logic [1:0][ROWS_BITS-1:0]        slot_rows,

  // completion and reads from both units
  input  logic [1:0][7:0]                  row_complete,
  output logic [1:0]                       drain_read_request,
  output logic [1:0][SUM_ADDRESS_BITS-1:0] drain_read_address,
  input  logic [1:0]                       drain_read_grant,
  input  logic [1:0]                       drain_read_valid,
  input  logic [1:0][SUM_BITS-1:0]         drain_read_sum,
  input  logic [1:0]                       drain_read_nan,

  // slot release
  output logic                             slot_release,
  output logic                             release_slot,

  // result port
  output logic                             res_valid,
  input  logic                             res_ready,
  output logic [127:0]                     res_data,

  // clock group control
  output logic                             busy,
  output logic                             wake,
  output logic [1:0]                       wants_rmw
);

  localparam int UNIT_ROWS = ROWS / 2;
  localparam int LANES = 4;
  localparam int VALUE_BITS = $clog2(ROWS * OUTS + 1);
  localparam logic [COLUMN_BITS-1:0] LAST_COLUMN = COLUMN_BITS'(OUTS - 1);

  // beats held in the lanes, the skid register and the port register
  localparam int BEATS_HELD = 3;

  // slot selection
  logic                        serve_slot;
  logic                        active;
  logic [ROWS-1:0]             rows_complete;
  logic [ROWS-1:0]             rows_needed;
  logic                        slot_ready;
  logic [2:0]                  final_row;
  logic                        upper_rows;

  // read issue
  logic [2:0]                  read_row;
  logic [COLUMN_BITS-1:0]      read_column;
  logic [1:0]                  read_lane;
  logic                        reads_done;
  logic                        granted;
  logic                        request_free;
  logic                        new_beat;
  logic                        issue;
  logic [SUM_ADDRESS_BITS-1:0] read_address;
  logic [1:0]                  beats_in_flight;
  logic                        beat_landed;
  logic [2:0]                  beats_held;
  logic                        slot_sent;

  // conversion
  logic                        convert_valid;
  logic [SUM_BITS-1:0]         convert_sum;
  logic                        convert_nan;
  logic                        value_valid;
  logic [31:0]                 value;
  logic [VALUE_BITS-1:0]       values_left;
  logic                        last_value;

  // beat assembly and skid buffer
  logic [LANES-1:0][31:0]      lanes;
  logic [1:0]                  lane;
  logic                        upper_clear;
  logic                        lanes_full;
  logic                        push;
  logic                        skid_valid;
  logic [127:0]                skid_data;
  logic                        port_load;

  // gather the completion of the served slot, rows 0 to 3 from unit 0
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    assign rows_complete[row] = row_complete[row / UNIT_ROWS][UNIT_ROWS * serve_slot + row % UNIT_ROWS];
    assign rows_needed[row] = slot_rows[serve_slot] > ROWS_BITS'(row);
  end

  assign slot_ready = slot_active[serve_slot] & ((rows_complete | ~rows_needed) == '1);
  assign wake = ~active & slot_ready;

  // keep the units clocked until the release has reached them
  assign wants_rmw[0] = wake | active | slot_release;

  // unit 1 is read from row 4 on, long after the start
  assign wants_rmw[1] = (active | slot_release) & upper_rows;

  assign busy = active | slot_release;

  // count beats from their first read until they leave the port, the last beat of a tile may be short
  assign last_value = (values_left == VALUE_BITS'(1));
  assign beat_landed = value_valid & ((lane == 2'(LANES - 1)) | last_value);
  assign beats_held = 3'(beats_in_flight) + 3'(lanes_full) + 3'(skid_valid) + 3'(res_valid);

  // issue one read a cycle, a new beat only while the lanes and buffers can hold it
  assign granted = |(drain_read_request & drain_read_grant);
  assign request_free = ~|drain_read_request | granted;
  assign new_beat = (read_lane == 2'd0);
  assign issue = active & ~reads_done & request_free & (~new_beat | (beats_held != 3'(BEATS_HELD)));

  // finish the slot once its last beat has left the port
  assign slot_sent = active & reads_done & (beats_held == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_slot <= 1'b0;
      active <= 1'b0;
      slot_release <= 1'b0;
      release_slot <= 1'b0;
      drain_read_request <= '0;
      beats_in_flight <= 2'd0;
    end else begin
      slot_release <= slot_sent;

      // start a complete slot
      if (wake) begin
        active <= 1'b1;
      end

      // release the slot after its last beat
      if (slot_sent) begin
        active <= 1'b0;
        serve_slot <= ~serve_slot;
        release_slot <= serve_slot;
      end

      // hold a request until it is granted
      if (issue) begin
        drain_read_request <= {read_row[2], ~read_row[2]};
      end else if (request_free) begin
        drain_read_request <= '0;
      end

      beats_in_flight <= beats_in_flight + 2'(issue & new_beat) - 2'(beat_landed);
    end
  end

  // step through the slot in row-major order, packing across rows
  always_ff @(posedge clk) begin
    if (wake) begin
      final_row <= 3'(slot_rows[serve_slot] - 1'b1);
      upper_rows <= rows_needed[UNIT_ROWS];
      read_row <= 3'd0;
      read_column <= '0;
      read_lane <= 2'd0;
      reads_done <= 1'b0;
    end else if (issue) begin
      read_lane <= read_lane + 2'd1;
      if (read_column == LAST_COLUMN) begin
        read_column <= '0;
        read_row <= read_row + 3'd1;
        reads_done <= (read_row == final_row);
      end else begin
        read_column <= read_column + 1'b1;
      end
    end
  end

  // count the values still to land
  always_ff @(posedge clk) begin
    if (wake) begin
      values_left <= VALUE_BITS'(slot_rows[serve_slot]) * VALUE_BITS'(OUTS);
    end else if (value_valid) begin
      values_left <= values_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= {serve_slot, read_row[1:0], read_column};
    end
  end

  assign drain_read_address[0] = read_address;
  assign drain_read_address[1] = read_address;

  // register the returned sum from either unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_valid <= 1'b0;
    end else begin
      convert_valid <= |drain_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read_valid[1]) begin
      convert_sum <= drain_read_sum[1];
      convert_nan <= drain_read_nan[1];
    end else if (drain_read_valid[0]) begin
      convert_sum <= drain_read_sum[0];
      convert_nan <= drain_read_nan[0];
    end
  end

  comal_fixed_to_fp32 u_convert (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (convert_valid),
    .in_sum    (convert_sum),
    .in_nan    (convert_nan),
    .out_valid (value_valid),
    .out_value (value)
  );

  // fill the lanes in order, the next tile starts in lane 0
  assign push = lanes_full & ~skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= 2'd0;
      lanes_full <= 1'b0;
    end else begin
      if (beat_landed) begin
        lane <= 2'd0;
      end else if (value_valid) begin
        lane <= lane + 2'd1;
      end
      if (beat_landed) begin
        lanes_full <= 1'b1;
      end else if (push) begin
        lanes_full <= 1'b0;
      end
    end
  end

  // Zero the upper half of a beat whose last value lands in lane 1. N is even, so every tile
  // has an even number of values and its last one lands in lane 1 or lane 3.
  assign upper_clear = value_valid & last_value & (lane == 2'd1);

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    logic lane_write;
    logic lane_clear;

    assign lane_write = value_valid & (lane == 2'(index));
    assign lane_clear = (index >= LANES / 2) & upper_clear;

    always_ff @(posedge clk) begin
      if (lane_write) begin
        lanes[index] <= value;
      end else if (lane_clear) begin
        lanes[index] <= '0;
      end
    end
  end

  // skid buffer, res_ready only enables registers
  assign port_load = ~res_valid | res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (port_load) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // Clear res_valid at the first edge of a core reset, two cycles before the reset
  // reaches the rest of the drain, so that no beat is offered while rst_n is low.
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      res_valid <= 1'b0;
    end else if (port_load) begin
      res_valid <= skid_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load && skid_valid) begin
      res_data <= skid_data;
    end else if (port_load && push) begin
      res_data <= lanes;
    end
    if (!port_load && push) begin
      skid_data <= lanes;
    end
  end

  // check the credits keep every beat in a register
  lanes_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(value_valid && lanes_full && !push));
  last_value_odd_lane: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    value_valid && last_value |-> lane[0]);
  value_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    value_valid |-> values_left != '0);
  one_unit_returns: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(drain_read_valid[0] && drain_read_valid[1]));
  idle_is_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !active |-> !(|drain_read_request) && !convert_valid && !value_valid && lane == 2'd0 && !lanes_full
                && !skid_valid && !res_valid);

endmodule
