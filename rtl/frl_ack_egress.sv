// Lane order and ACK egress.
//
// Jobs go to the lanes in turn and frames leave from the lanes in the same
// turn, so frames leave in job order. The output register takes the next
// frame's first beat and then its second, and holds each under ack_ready.

module frl_ack_egress #(
  parameter int LANES = 1
) (
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       lane_may_read,
  input  logic [LANES-1:0]       lane_holds_read,
  input  logic [LANES-1:0]       lane_first_ready,
  input  logic [LANES-1:0]       lane_second_ready,
  input  logic [LANES-1:0][255:0] lane_first_beat,
  input  logic [LANES-1:0][255:0] lane_second_beat,
  output logic [LANES-1:0]       lane_start,
  output logic [LANES-1:0]       lane_take_first,
  output logic [LANES-1:0]       lane_take_second,

  output logic                   read_request,
  input  logic                   read_grant,

  output logic                   ack_valid,
  input  logic                   ack_ready,
  output logic [255:0]           ack_data,
  output logic                   ack_last,
  output logic                   frame_sent
);

  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  function automatic logic [LANE_BITS-1:0] next_lane(input logic [LANE_BITS-1:0] lane);
    return lane == LAST_LANE ? '0 : lane + 1'b1;
  endfunction

  // Job turn
  logic [LANE_BITS-1:0] job_lane;

  assign read_request = lane_may_read[job_lane] && lane_holds_read == '0;

  always_comb begin
    lane_start = '0;
    lane_start[job_lane] = read_grant;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      job_lane <= '0;
    end else if (read_grant) begin
      job_lane <= next_lane(job_lane);
    end
  end

  // Frame turn
  logic [LANE_BITS-1:0] frame_lane;
  logic                 output_free;
  logic                 take_first;
  logic                 take_second;
  logic                 output_load;
  logic                 output_clock;

  assign output_free = !ack_valid || ack_ready;
  assign take_first = output_free && lane_first_ready[frame_lane];
  assign take_second = output_free && lane_second_ready[frame_lane];
  assign output_load = take_first || take_second;
  assign frame_sent = ack_valid && ack_ready && ack_last;

  always_comb begin
    lane_take_first = '0;
    lane_take_second = '0;
    lane_take_first[frame_lane] = take_first;
    lane_take_second[frame_lane] = take_second;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      frame_lane <= '0;
      ack_valid <= 1'b0;
      ack_last <= 1'b0;
    end else begin
      if (take_second) begin
        frame_lane <= next_lane(frame_lane);
      end

      if (output_load) begin
        ack_valid <= 1'b1;
        ack_last <= take_second;
      end else if (ack_ready) begin
        ack_valid <= 1'b0;
      end
    end
  end

  frl_clock_gate u_output_gate (
    .clock       (clk_core),
    .enable      (output_load),
    .scan_en     (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    ack_data <= take_second ? lane_second_beat[frame_lane] : lane_first_beat[frame_lane];
  end

endmodule
