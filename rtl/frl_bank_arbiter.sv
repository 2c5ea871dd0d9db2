// Lane arbitration, forced cycles, refill sweeper and memory initialisation
//
// A packet in B1 always takes the lane. Cycles without one go to a slot
// release, a ring command or the sweeper, in that order. Each of these counts
// the cycles it has waited, and when one reaches its limit we lower req_ready
// for a single cycle, which leaves B1 empty for it. A ring bucket command is
// held while the tarpit unit's end request register is full, since a write
// may make another end request. After a core reset the arbiter first runs
// the 128-cycle memory initialisation with req_ready low.

module frl_bank_arbiter (
  input  logic       clock,
  input  logic       core_reset,

  // Lane
  input  logic       packet_waiting,
  output logic       internal_valid,
  output logic [2:0] internal_kind,
  output logic [8:0] internal_bucket,
  output logic [7:0] internal_slot,
  output logic       req_ready,

  // Release queue head
  input  logic       release_valid,
  input  logic [8:0] release_bucket,
  input  logic [7:0] release_slot,
  output logic       release_pop,

  // Ring command
  input  logic       command_valid,
  input  logic [2:0] command_kind,
  input  logic [8:0] command_bucket,
  output logic       command_issued,

  // Tarpit unit's end request register is full
  input  logic       end_waiting,

  // Memory initialisation
  output logic       init_active,
  output logic [6:0] init_row
);

  localparam logic [2:0] KIND_SWEEP = 3'd1;
  localparam logic [2:0] KIND_RELEASE = 3'd2;
  localparam logic [2:0] KIND_PROFILE_READ = 3'd5;

  // We lower req_ready two cycles before an operation reaches its limit,
  // since the bubble reaches B1 one cycle after req_ready falls. An
  // operation that is forced alone then takes the lane after waiting exactly
  // 16, 64 or 65,536 cycles.
  localparam logic [4:0] RELEASE_FORCE = 5'd14;
  localparam logic [6:0] COMMAND_FORCE = 7'd62;
  localparam logic [15:0] SWEEP_FORCE = 16'd65534;

  // Memory initialisation
  always_ff @(posedge clock) begin
    if (core_reset) begin
      init_active <= 1'b1;
      init_row <= '0;
    end else if (init_active) begin
      init_row <= init_row + 7'd1;
      init_active <= ~&init_row;
    end
  end

  // A held command neither takes the lane nor counts as waiting.
  logic command_open;

  assign command_open = command_valid & ~(end_waiting & (command_kind != KIND_PROFILE_READ));

  // Grants
  logic lane_free;
  logic grant_release;
  logic grant_command;
  logic grant_sweep;
  logic [8:0] sweep_bucket;

  assign lane_free = ~packet_waiting & ~init_active;
  assign grant_release = lane_free & release_valid;
  assign grant_command = lane_free & ~release_valid & command_open;
  assign grant_sweep = lane_free & ~release_valid & ~command_open;

  assign internal_valid = lane_free;
  assign internal_slot = release_slot;
  assign release_pop = grant_release;
  assign command_issued = grant_command;

  always_comb begin
    if (release_valid) begin
      internal_kind = KIND_RELEASE;
      internal_bucket = release_bucket;
    end else if (command_open) begin
      internal_kind = command_kind;
      internal_bucket = command_bucket;
    end else begin
      internal_kind = KIND_SWEEP;
      internal_bucket = sweep_bucket;
    end
  end

  // Sweeper
  always_ff @(posedge clock) begin
    if (core_reset) begin
      sweep_bucket <= '0;
    end else if (grant_sweep) begin
      sweep_bucket <= sweep_bucket + 9'd1;
    end
  end

  // Wait counts
  logic [4:0]  release_wait;
  logic [6:0]  command_wait;
  logic [15:0] sweep_wait;

  always_ff @(posedge clock) begin
    if (core_reset) begin
      release_wait <= '0;
      command_wait <= '0;
      sweep_wait <= '0;
    end else begin
      if (!release_valid || grant_release) begin
        release_wait <= '0;
      end else if (!(&release_wait)) begin
        release_wait <= release_wait + 5'd1;
      end
      if (!command_open || grant_command) begin
        command_wait <= '0;
      end else if (!(&command_wait)) begin
        command_wait <= command_wait + 7'd1;
      end
      if (init_active || grant_sweep) begin
        sweep_wait <= '0;
      end else if (!(&sweep_wait)) begin
        sweep_wait <= sweep_wait + 16'd1;
      end
    end
  end

  // Forced cycles
  logic force_cycle;

  assign force_cycle = (release_valid & ~grant_release & (release_wait >= RELEASE_FORCE))
                     | (command_open & ~grant_command & (command_wait >= COMMAND_FORCE))
                     | (~init_active & ~grant_sweep & (sweep_wait >= SWEEP_FORCE));

  always_ff @(posedge clock) begin
    if (core_reset) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ~init_active & ~(force_cycle & req_ready);
    end
  end

endmodule
