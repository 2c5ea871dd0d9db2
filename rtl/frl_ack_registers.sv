// ACK node registers

module frl_ack_registers #(
  parameter int LANES = 1
) (
  input  logic        clk_core,
  input  logic        core_reset,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  // Only JOB_TIMEOUT is written, and it has 16 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_done,
  output logic [31:0] reg_read_data,

  output logic [15:0] job_timeout,
  input  logic        ack_sent,
  input  logic        header_mismatch,
  input  logic        job_timed_out,
  input  logic        header_paired,
  input  logic [5:0]  jobs_passed
);

  localparam logic [15:0] ADDRESS_LANES = 16'h0000;
  localparam logic [15:0] ADDRESS_JOB_TIMEOUT = 16'h0001;
  localparam logic [15:0] ADDRESS_ACK_COUNT = 16'h0002;
  localparam logic [15:0] ADDRESS_MISMATCH_COUNT = 16'h0003;
  localparam logic [15:0] ADDRESS_TIMEOUT_COUNT = 16'h0004;
  localparam logic [15:0] ADDRESS_PASSED_COUNT = 16'h0005;

  logic [31:0] ack_count;
  logic [31:0] mismatch_count;
  logic [31:0] timeout_count;
  logic [5:0]  passed_last;
  logic [15:0] passed_low;
  logic [15:0] passed_low_seen;
  logic        passed_carry;
  logic [15:0] passed_high;

  // Configuration
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      job_timeout <= 16'd64;
    end else if (reg_request && reg_write && reg_address == ADDRESS_JOB_TIMEOUT) begin
      job_timeout <= reg_write_data[15:0];
    end
  end

  // Counters
  frl_event_counter u_ack_count (
    .clock     (clk_core),
    .reset     (core_reset),
    .increment (ack_sent),
    .count     (ack_count)
  );

  frl_event_counter u_mismatch_count (
    .clock     (clk_core),
    .reset     (core_reset),
    .increment (header_mismatch),
    .count     (mismatch_count)
  );

  frl_event_counter u_timeout_count (
    .clock     (clk_core),
    .reset     (core_reset),
    .increment (job_timed_out),
    .count     (timeout_count)
  );

  // The jobs passed by a match are added a cycle later, off the compare. The
  // upper half takes the lower half's carry a cycle after that, and a read
  // sees a copy of the lower half that waits for it, so that the two halves
  // always belong to one count.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      passed_last <= '0;
      passed_low <= '0;
      passed_low_seen <= '0;
      passed_carry <= 1'b0;
      passed_high <= '0;
    end else begin
      passed_last <= header_paired ? jobs_passed : 6'd0;
      {passed_carry, passed_low} <= {1'b0, passed_low} + 17'(passed_last);
      passed_low_seen <= passed_low;
      passed_high <= passed_high + 16'(passed_carry);
    end
  end

  // Every access finishes in the cycle it is asked for.
  assign reg_done = reg_request;

  always_comb begin
    reg_read_data = '0;
    if (!reg_write) begin
      case (reg_address)
        ADDRESS_LANES: reg_read_data = 32'(LANES);
        ADDRESS_JOB_TIMEOUT: reg_read_data = {16'd0, job_timeout};
        ADDRESS_ACK_COUNT: reg_read_data = ack_count;
        ADDRESS_MISMATCH_COUNT: reg_read_data = mismatch_count;
        ADDRESS_TIMEOUT_COUNT: reg_read_data = timeout_count;
        ADDRESS_PASSED_COUNT: reg_read_data = {passed_high, passed_low_seen};
        default: reg_read_data = '0;
      endcase
    end
  end

endmodule
