// Verdict merge and tarpit job hand-off.
//
// We pop the verdict queue head into the verdict output register. A tarpit
// response with a job attached sends its job to the ACK partition only when
// CONTROL bit 0 is set and a header slot credit is left, and then the verdict
// asks for the header. Otherwise the verdict leaves with reason 3 and the
// denial is counted.

module frl_merge (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [10:0]  flow_index,
  input  logic [15:0]  length,
  input  logic [31:0]  arrival_time,
  input  logic [31:0]  sequence_number,
  input  logic [31:0]  acknowledgment_number,
  input  logic [84:0]  response,
  output logic         pop,

  input  logic         jobs_enabled,
  output logic [6:0]   header_credits,
  output logic         job_denied,

  output logic         verdict_valid,
  input  logic         verdict_ready,
  output logic [63:0]  verdict_data,

  output logic         job_valid,
  output logic [143:0] job_data,
  input  logic         free_valid
);

  localparam logic [1:0] VERDICT_TARPIT = 2'd2;
  localparam logic [1:0] REASON_NO_ACK = 2'd3;

  logic [1:0]  verdict;
  logic [1:0]  reason;
  logic        job_attached;
  logic        job_send;
  logic        ack_requested;
  logic [1:0]  reason_out;

  assign verdict = response[1:0];
  assign reason = response[3:2];
  assign job_attached = (verdict == VERDICT_TARPIT) & response[4];

  assign pop = head_valid & verdict_ready;
  assign job_send = pop & job_attached & jobs_enabled & (header_credits != 7'd0);
  assign job_denied = pop & job_attached & ~job_send;
  assign ack_requested = job_attached & jobs_enabled & (header_credits != 7'd0);
  assign reason_out = (job_attached & ~ack_requested) ? REASON_NO_ACK : reason;

  assign verdict_valid = head_valid;
  assign verdict_data = {arrival_time, length, flow_index, reason_out, ack_requested, verdict};

  // Header slot credits
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      header_credits <= 7'd64;
    end else if (job_send && !free_valid) begin
      header_credits <= header_credits - 7'd1;
    end else if (free_valid && !job_send) begin
      header_credits <= header_credits + 7'd1;
    end
  end

  // Job register
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= job_send;
    end
  end

  logic job_clock;

  frl_clock_gate u_job_gate (
    .clock       (clk_core),
    .enable      (job_send),
    .scan_en     (scan_en),
    .gated_clock (job_clock)
  );

  always_ff @(posedge job_clock) begin
    job_data <= {response[84:69], response[68:37], response[36:5], acknowledgment_number, sequence_number};
  end

endmodule
