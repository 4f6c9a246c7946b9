// AHB-Lite register file and descriptor queue

module comal_regs
  import comal_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // descriptor queue, write side
  output logic [QUEUE_DEPTH-1:0][DESCRIPTOR_BITS-1:0] queue_entries,
  output logic [2:0]  queue_write_gray,
  input  logic [2:0]  queue_read_gray,

  // core status
  input  logic        core_busy,
  input  logic [15:0] done_count_gray,

  // queue flush handshakes
  input  logic        core_flush_request,
  output logic        core_flush_acknowledge,
  output logic        fabric_flush_request,
  input  logic        fabric_flush_acknowledge
);

  // A cleared pointer leads the handshake edge that releases it by two hclk
  // cycles (4 ns), which covers 1 ns of crossing skew and two clk periods.
  localparam int SETTLE_CYCLES = 2;
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES);
  localparam logic [31:0] ID_VALUE = {16'h434D, 8'h01, 8'(COLS)};

  // register word offsets
  localparam logic [1:0] OFFSET_ID = 2'd0;
  localparam logic [1:0] OFFSET_DESC = 2'd1;
  localparam logic [1:0] OFFSET_STATUS = 2'd2;
  localparam logic [1:0] OFFSET_DONE = 2'd3;

  // synchronized core state
  logic [2:0]  read_gray_sync;
  logic        busy_sync;
  logic [15:0] done_gray_sync;
  logic        core_request_sync;
  logic        fabric_acknowledge_sync;

  // address phase
  logic        transfer;
  logic        size_ok;
  logic        address_listed;
  logic        error_start;
  logic        desc_start;
  logic        status_write_start;
  logic        read_start;
  logic [31:0] read_value;

  // data phase
  logic        desc_pending;
  logic        status_write_pending;
  logic        rows_ok;
  logic        chunks_ok;
  logic        desc_ok;
  logic        desc_accept;
  logic        desc_error;
  logic        error_second;

  // queue write side
  logic [2:0]  write_count;
  logic [2:0]  write_count_next;
  logic [2:0]  read_count_sync;
  logic [2:0]  level;
  logic        queue_full;
  logic        queue_clear;

  // status
  logic [15:0] done_count;
  logic        dropped;
  logic        dropped_set;
  logic        dropped_clear;
  logic        dropped_next;
  logic        flushing;
  logic        done_hidden;

  // fabric flush request
  logic        fabric_reset;
  logic        fabric_start;
  logic        fabric_acknowledged;
  logic        fabric_pending;
  logic        fabric_clear;
  logic [SETTLE_BITS-1:0] fabric_settle_count;
  logic        fabric_settle_done;
  logic        fabric_idle;

  // core flush acknowledge
  logic        core_acknowledge_next;
  logic        core_clear;
  logic [SETTLE_BITS-1:0] core_hold_count;
  logic        core_hold_done;

  comal_sync #(.WIDTH(3)) u_read_sync (
    .clk      (hclk),
    .data_in  (queue_read_gray),
    .data_out (read_gray_sync)
  );

  comal_sync #(.WIDTH(1)) u_busy_sync (
    .clk      (hclk),
    .data_in  (core_busy),
    .data_out (busy_sync)
  );

  comal_sync #(.WIDTH(16)) u_done_sync (
    .clk      (hclk),
    .data_in  (done_count_gray),
    .data_out (done_gray_sync)
  );

  comal_sync #(.WIDTH(1)) u_core_request_sync (
    .clk      (hclk),
    .data_in  (core_flush_request),
    .data_out (core_request_sync)
  );

  comal_sync #(.WIDTH(1)) u_fabric_acknowledge_sync (
    .clk      (hclk),
    .data_in  (fabric_flush_acknowledge),
    .data_out (fabric_acknowledge_sync)
  );

  // decode the address phase
  assign transfer = hsel & hready & htrans[1];
  assign size_ok = hsize == 3'd2;
  assign address_listed = haddr[11:4] == 8'd0;
  assign error_start = transfer & ~size_ok;
  assign desc_start = transfer & size_ok & hwrite & address_listed & (haddr[3:2] == OFFSET_DESC);
  assign status_write_start = transfer & size_ok & hwrite & address_listed & (haddr[3:2] == OFFSET_STATUS);
  assign read_start = transfer & size_ok & ~hwrite;

  // check the descriptor in its data phase
  assign rows_ok = (hwdata[3:0] != 4'd0) & (hwdata[3:0] <= 4'd8);
  assign chunks_ok = (hwdata[27:16] != 12'd0) & (~hwdata[27] | (hwdata[26:16] == 11'd0));
  assign desc_ok = rows_ok & chunks_ok & ~queue_full & ~flushing;
  assign desc_accept = desc_pending & desc_ok & hresetn;
  assign desc_error = desc_pending & ~desc_ok;
  assign error_second = ~hreadyout & hresp;

  // A descriptor write waits one cycle, because its data arrive too late
  // in the data phase to choose between OKAY and ERROR.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      desc_pending <= 1'b0;
      status_write_pending <= 1'b0;
    end else begin
      hreadyout <= ~(error_start | desc_start | desc_error);
      hresp <= error_start | desc_error | error_second;
      desc_pending <= desc_start;
      status_write_pending <= status_write_start;
    end
  end

  // select the read data
  always_comb begin
    read_value = 32'd0;
    if (address_listed) begin
      case (haddr[3:2])
        OFFSET_ID: read_value = ID_VALUE;
        OFFSET_STATUS: read_value = {23'd0, dropped_next, 2'd0, flushing, busy_sync, 1'b0, level};
        OFFSET_DONE: read_value = {16'd0, done_count};
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (read_start) begin
      hrdata <= read_value;
    end
  end

  // convert the synchronized counts
  always_comb begin
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      read_count_sync[bit_index] = ^(read_gray_sync >> bit_index);
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      done_count[bit_index] = ~done_hidden & (^(done_gray_sync >> bit_index));
    end
  end

  // count queued descriptors
  assign level = flushing ? 3'd0 : write_count - read_count_sync;
  assign queue_full = (write_count - read_count_sync) == 3'd4;
  assign write_count_next = write_count + 3'd1;
  assign queue_clear = fabric_clear | core_clear;

  // The pointer and the entries keep their values through hresetn, because
  // the core may still be reading them. Only a flush handshake clears the
  // pointer, and no descriptor is queued at an edge that samples hresetn low.
  always_ff @(posedge hclk) begin
    if (queue_clear) begin
      write_count <= 3'd0;
      queue_write_gray <= 3'd0;
    end else if (desc_accept) begin
      write_count <= write_count_next;
      queue_write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  always_ff @(posedge hclk) begin
    if (desc_accept) begin
      queue_entries[write_count[1:0]] <= {hwdata[29], hwdata[28], hwdata[27:16], hwdata[3:0]};
    end
  end

  // record a core reset that empties a non-empty queue
  assign dropped_set = core_clear & fabric_idle & (queue_write_gray != read_gray_sync);
  assign dropped_clear = status_write_pending & hwdata[8];

  // A status read right behind the clearing write already sees the clear.
  assign dropped_next = dropped_set | (dropped & ~dropped_clear);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      dropped <= 1'b0;
    end else begin
      dropped <= dropped_next;
    end
  end

  // A fabric reset raises the request and holds it until the core has
  // acknowledged and the cleared pointer has settled. A new request waits
  // for the previous acknowledge to fall. A reset while the request is being
  // released needs none, because the queue has stayed empty since the clear.
  assign fabric_reset = ~hresetn;
  assign fabric_start = (fabric_reset & ~fabric_acknowledged) | fabric_pending;
  assign fabric_clear = fabric_flush_request & ~fabric_acknowledged & fabric_acknowledge_sync;
  assign fabric_settle_done = fabric_settle_count == SETTLE_BITS'(SETTLE_CYCLES - 1);
  assign fabric_idle = ~fabric_flush_request & ~fabric_acknowledged & ~fabric_pending;

  always_ff @(posedge hclk) begin
    fabric_flush_request <= (fabric_start & ~fabric_acknowledge_sync)
                          | (fabric_flush_request & ~(fabric_acknowledged & fabric_settle_done & ~fabric_reset));
    if (fabric_reset) begin
      fabric_acknowledged <= ~fabric_flush_request & fabric_acknowledged & fabric_acknowledge_sync;
    end else if (fabric_flush_request) begin
      fabric_acknowledged <= fabric_acknowledged | fabric_acknowledge_sync;
    end else begin
      fabric_acknowledged <= fabric_acknowledged & fabric_acknowledge_sync;
    end
    fabric_pending <= ~fabric_flush_request & fabric_acknowledge_sync & fabric_start;
  end

  always_ff @(posedge hclk) begin
    if (!(fabric_flush_request && fabric_acknowledged)) begin
      fabric_settle_count <= '0;
    end else if (!fabric_settle_done) begin
      fabric_settle_count <= fabric_settle_count + 1'b1;
    end
  end

  // acknowledge a core request and hold it while the cleared pointer settles
  assign core_acknowledge_next = hresetn & (core_request_sync | (core_flush_acknowledge & ~core_hold_done));
  assign core_clear = core_acknowledge_next & ~core_flush_acknowledge;
  assign core_hold_done = core_hold_count == SETTLE_BITS'(SETTLE_CYCLES - 1);

  always_ff @(posedge hclk) begin
    core_flush_acknowledge <= core_acknowledge_next;
    if (!core_flush_acknowledge) begin
      core_hold_count <= '0;
    end else if (!core_hold_done) begin
      core_hold_count <= core_hold_count + 1'b1;
    end
  end

  // hide the queue and the tile count during a flush
  assign flushing = ~fabric_idle | core_request_sync | core_flush_acknowledge;
  assign done_hidden = core_request_sync | core_flush_acknowledge;

  // check the queue never overflows
  queue_overflow: assert property (@(posedge hclk) disable iff (hresetn !== 1'b1)
    desc_accept |-> level < 3'd4);

  // check a two-cycle error response
  error_response: assert property (@(posedge hclk) disable iff (hresetn !== 1'b1)
    (!hreadyout && hresp) |=> (hreadyout && hresp));

endmodule
