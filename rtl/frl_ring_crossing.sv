// Core end of a ring node's crossing into clk_core.
//
// The ring end holds a request level with its address and data. We
// synchronise it, copy the held fields into our own registers, perform one
// register access and answer with an acknowledge level and held read data
// until the request falls. The core side is only open once the ring end has
// seen it closed, so that the ring end never misses a short core reset.

module frl_ring_crossing (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        core_open,

  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  input  logic        closed_seen,
  input  logic        ring_reset,
  output logic        acknowledge,
  output logic [31:0] acknowledge_data,
  output logic        core_ready,

  output logic        reg_request,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data
);

  logic request_core;
  logic closed_seen_core;
  logic ring_reset_core;

  frl_sync #(.WIDTH(3)) u_sync_core (
    .clock  (clk_core),
    .data   ({request, closed_seen, ring_reset}),
    .synced ({request_core, closed_seen_core, ring_reset_core})
  );

  // Open state
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_open & (core_ready | closed_seen_core);
    end
  end

  // Access handshake
  logic waiting;
  logic cancelled;
  logic start;
  logic finish;

  assign start = request_core & core_ready & ~ring_reset_core & ~waiting & ~acknowledge;
  assign finish = waiting & reg_done & ~cancelled & ~ring_reset_core;

  // A ring reset cannot withdraw an access that the register block has
  // taken, so we wait for its reg_done and then discard the answer.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      reg_request <= 1'b0;
      waiting <= 1'b0;
      cancelled <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      reg_request <= start;

      if (start) begin
        waiting <= 1'b1;
      end else if (reg_done) begin
        waiting <= 1'b0;
      end

      if (start) begin
        cancelled <= 1'b0;
      end else if (waiting && ring_reset_core) begin
        cancelled <= 1'b1;
      end

      if (finish) begin
        acknowledge <= 1'b1;
      end else if (!request_core || ring_reset_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Held access fields
  always_ff @(posedge clk_core) begin
    if (start) begin
      reg_write <= request_write;
      reg_address <= request_address;
      reg_write_data <= request_data;
    end
  end

  // Held read data
  always_ff @(posedge clk_core) begin
    if (waiting && reg_done) begin
      acknowledge_data <= reg_write ? 32'd0 : reg_read_data;
    end
  end

endmodule
