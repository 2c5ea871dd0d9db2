// ACK partition.
//
// Tarpit jobs from the merge wait here for their packets' headers. A header
// that matches a waiting job is stored in two fakeram7_64x256 macros, one
// beat in each, and the lanes turn stored headers into ACK frames, which
// leave in job order on the egress bus.

module frl_ack #(
  parameter int ACK_LANES = 1
) (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  input  logic         job_valid,
  input  logic [143:0] job_data,
  output logic         free_valid,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [255:0] hdr_data,
  input  logic         hdr_last,

  output logic         ack_valid,
  input  logic         ack_ready,
  output logic [255:0] ack_data,
  output logic         ack_last,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  // The flow stitches the chains after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  assign scan_out = '0;

  // Resets
  logic core_reset;
  logic ring_reset;

  frl_reset_sync u_core_reset (
    .clock   (clk_core),
    .reset_n (rst_core_n),
    .reset   (core_reset)
  );

  frl_reset_sync u_ring_reset (
    .clock   (clk_ring),
    .reset_n (rst_ring_n),
    .reset   (ring_reset)
  );

  // Start-up
  // We keep the header port and the ring closed for the 128 cycles that the
  // banks spend on their initialisation sweep, so that every level opens
  // together after a core reset.
  logic [6:0] startup_count;
  logic       open;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      startup_count <= '0;
      open <= 1'b0;
    end else if (!open) begin
      startup_count <= startup_count + 7'd1;
      open <= startup_count == 7'd127;
    end
  end

  // Ring node and registers
  logic        reg_request;
  logic        reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_done;
  logic [31:0] reg_read_data;
  logic [15:0] job_timeout;
  logic        frame_sent;
  logic        header_mismatch;
  logic        job_timed_out;
  logic        header_paired;
  logic [5:0]  jobs_passed;

  frl_ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .core_open      (open),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data)
  );

  frl_ack_registers #(
    .LANES (ACK_LANES)
  ) u_registers (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_done        (reg_done),
    .reg_read_data   (reg_read_data),
    .job_timeout     (job_timeout),
    .ack_sent        (frame_sent),
    .header_mismatch (header_mismatch),
    .job_timed_out   (job_timed_out),
    .header_paired   (header_paired),
    .jobs_passed     (jobs_passed)
  );

  // Jobs and header pairing
  logic         read_request;
  logic         read_grant;
  logic         memory_enable;
  logic         memory_write;
  logic [5:0]   memory_address;
  logic [255:0] first_write_data;
  logic [255:0] second_write_data;
  logic [255:0] first_read_data;
  logic [255:0] second_read_data;

  frl_ack_jobs u_jobs (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .open              (open),
    .job_valid         (job_valid),
    .job_data          (job_data),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (hdr_ready),
    .hdr_data          (hdr_data),
    .hdr_last          (hdr_last),
    .job_timeout       (job_timeout),
    .read_request      (read_request),
    .read_grant        (read_grant),
    .frame_sent        (frame_sent),
    .free_valid        (free_valid),
    .memory_enable     (memory_enable),
    .memory_write      (memory_write),
    .memory_address    (memory_address),
    .first_write_data  (first_write_data),
    .second_write_data (second_write_data),
    .header_mismatch   (header_mismatch),
    .job_timed_out     (job_timed_out),
    .header_paired     (header_paired),
    .jobs_passed       (jobs_passed)
  );

  // Header store
  frl_mem_header u_first_memory (
    .clock      (clk_core),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (first_write_data),
    .read_data  (first_read_data)
  );

  frl_mem_header u_second_memory (
    .clock      (clk_core),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (second_write_data),
    .read_data  (second_read_data)
  );

  // Lanes
  logic [ACK_LANES-1:0]        lane_start;
  logic [ACK_LANES-1:0]        lane_take_first;
  logic [ACK_LANES-1:0]        lane_take_second;
  logic [ACK_LANES-1:0]        lane_may_read;
  logic [ACK_LANES-1:0]        lane_holds_read;
  logic [ACK_LANES-1:0]        lane_first_ready;
  logic [ACK_LANES-1:0]        lane_second_ready;
  logic [ACK_LANES-1:0][255:0] lane_first_beat;
  logic [ACK_LANES-1:0][255:0] lane_second_beat;

  for (genvar lane = 0; lane < ACK_LANES; lane++) begin : ack_lane
    frl_ack_lane u_lane (
      .clk_core     (clk_core),
      .core_reset   (core_reset),
      .scan_en      (scan_en),
      .start        (lane_start[lane]),
      .first_data   (first_read_data),
      .second_data  (second_read_data),
      .take_first   (lane_take_first[lane]),
      .take_second  (lane_take_second[lane]),
      .may_read     (lane_may_read[lane]),
      .holds_read   (lane_holds_read[lane]),
      .first_ready  (lane_first_ready[lane]),
      .second_ready (lane_second_ready[lane]),
      .first_beat   (lane_first_beat[lane]),
      .second_beat  (lane_second_beat[lane])
    );
  end

  // Egress
  frl_ack_egress #(
    .LANES (ACK_LANES)
  ) u_egress (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .lane_may_read     (lane_may_read),
    .lane_holds_read   (lane_holds_read),
    .lane_first_ready  (lane_first_ready),
    .lane_second_ready (lane_second_ready),
    .lane_first_beat   (lane_first_beat),
    .lane_second_beat  (lane_second_beat),
    .lane_start        (lane_start),
    .lane_take_first   (lane_take_first),
    .lane_take_second  (lane_take_second),
    .read_request      (read_request),
    .read_grant        (read_grant),
    .ack_valid         (ack_valid),
    .ack_ready         (ack_ready),
    .ack_data          (ack_data),
    .ack_last          (ack_last),
    .frame_sent        (frame_sent)
  );

endmodule
