// Register ring node, the same in every level.
//
// Bytes pass through with one clk_ring cycle of delay. We count them in
// frames of eight, decrement the hop count, and take a frame whose hop count
// is 0: its status goes into byte 1, a write or read is held and handed to
// clk_core through a four-phase request and acknowledge crossing, and a
// result frame carries back the outcome and data of the last access. Either
// reset, or a core side that is not open, clears the crossing and makes the
// next result report failed.

module frl_ring_node (
  input  logic        clk_ring,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        core_open,
  output logic        reg_request,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data
);

  localparam logic [1:0] COMMAND_NONE = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;
  localparam logic [1:0] COMMAND_RESULT = 2'd3;

  localparam logic [3:0] STATUS_ACCEPTED = 4'd1;
  localparam logic [3:0] STATUS_BUSY = 4'd2;
  localparam logic [3:0] STATUS_DONE = 4'd3;
  localparam logic [3:0] STATUS_FAILED = 4'd4;
  localparam logic [3:0] STATUS_PENDING = 4'd5;

  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        closed_seen;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic        core_ready;

  logic acknowledge_ring;
  logic core_ready_ring;

  frl_sync #(.WIDTH(2)) u_sync_ring (
    .clock  (clk_ring),
    .data   ({acknowledge, core_ready}),
    .synced ({acknowledge_ring, core_ready_ring})
  );

  // Byte alignment
  logic       aligned;
  logic [2:0] position;
  logic       byte_valid;

  assign byte_valid = ring_in_valid & aligned;

  // After a ring reset we drop bytes until valid has been 0 once, so that
  // we never start counting in the middle of a frame.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      aligned <= 1'b0;
      position <= 3'd0;
    end else begin
      aligned <= aligned | ~ring_in_valid;
      position <= byte_valid ? position + 3'd1 : 3'd0;
    end
  end

  // Frame decode
  logic [1:0] command;
  logic       crossing_free;
  logic [3:0] status;
  logic       taken;
  logic       capture;
  logic       reply;
  logic       reply_done;
  logic       done;
  logic       accept;
  logic       launch;

  assign command = ring_in_data[1:0];
  assign crossing_free = core_ready_ring & ~request & ~acknowledge_ring;
  assign accept = byte_valid & (position == 3'd1) & taken & crossing_free & (command == COMMAND_WRITE || command == COMMAND_READ);
  assign launch = capture & byte_valid & (position == 3'd7) & crossing_free;

  always_comb begin
    case (command)
      COMMAND_NONE: status = STATUS_ACCEPTED;
      COMMAND_RESULT: status = request ? STATUS_PENDING : (done ? STATUS_DONE : STATUS_FAILED);
      default: status = crossing_free ? STATUS_ACCEPTED : STATUS_BUSY;
    endcase
  end

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      taken <= 1'b0;
      reply <= 1'b0;
    end else if (byte_valid && position == 3'd0) begin
      taken <= (ring_in_data == 8'd0);
      reply <= 1'b0;
    end else if (byte_valid && position == 3'd1) begin
      reply <= taken & (command == COMMAND_RESULT);
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_reset || !core_ready_ring) begin
      capture <= 1'b0;
    end else if (byte_valid && position == 3'd0) begin
      capture <= 1'b0;
    end else if (byte_valid && position == 3'd1) begin
      capture <= accept;
    end
  end

  // Captured access
  always_ff @(posedge clk_ring) begin
    if (byte_valid && position == 3'd1) begin
      reply_done <= done;
    end

    if (accept) begin
      request_write <= (command == COMMAND_WRITE);
    end

    if (capture && byte_valid) begin
      case (position)
        3'd2: request_address[15:8] <= ring_in_data;
        3'd3: request_address[7:0] <= ring_in_data;
        3'd4: request_data[31:24] <= ring_in_data;
        3'd5: request_data[23:16] <= ring_in_data;
        3'd6: request_data[15:8] <= ring_in_data;
        3'd7: request_data[7:0] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Crossing, ring end
  always_ff @(posedge clk_ring) begin
    if (ring_reset || !core_ready_ring) begin
      request <= 1'b0;
      done <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
      done <= 1'b0;
    end else if (request && acknowledge_ring) begin
      request <= 1'b0;
      done <= 1'b1;
    end
  end

  // Raise closed_seen only once the request is down, so that the core end
  // never sees it open again ahead of the falling request.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      closed_seen <= 1'b0;
    end else begin
      closed_seen <= ~core_ready_ring & ~request;
    end
  end

  logic [31:0] result_data;

  always_ff @(posedge clk_ring) begin
    if (request && acknowledge_ring) begin
      result_data <= acknowledge_data;
    end
  end

  frl_ring_crossing u_crossing (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .core_open        (core_open),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .closed_seen      (closed_seen),
    .ring_reset       (ring_reset),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .core_ready       (core_ready),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_done         (reg_done),
    .reg_read_data    (reg_read_data)
  );

  // Outgoing byte
  logic [7:0] reply_byte;
  logic [7:0] out_byte;

  always_comb begin
    case (position[1:0])
      2'd0: reply_byte = result_data[31:24];
      2'd1: reply_byte = result_data[23:16];
      2'd2: reply_byte = result_data[15:8];
      default: reply_byte = result_data[7:0];
    endcase

    if (position == 3'd0) begin
      out_byte = ring_in_data - 8'd1;
    end else if (position == 3'd1 && taken) begin
      out_byte = {status, ring_in_data[3:0]};
    end else if (position[2] && reply) begin
      out_byte = reply_done ? reply_byte : 8'd0;
    end else begin
      out_byte = ring_in_data;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= byte_valid;
      ring_out_data <= out_byte;
    end
  end

endmodule
