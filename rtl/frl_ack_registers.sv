// ACK node registers

module frl_ack_registers #(
  parameter int LANES = 2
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
  logic [31:0] passed_count;
  logic [5:0]  passed_last;

  // Configuration and counters
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      job_timeout <= 16'd64;
      passed_last <= '0;
      ack_count <= '0;
      mismatch_count <= '0;
      timeout_count <= '0;
      passed_count <= '0;
    end else begin
      if (reg_request && reg_write && reg_address == ADDRESS_JOB_TIMEOUT) begin
        job_timeout <= reg_write_data[15:0];
      end

      if (ack_sent) begin
        ack_count <= ack_count + 32'd1;
      end

      if (header_mismatch) begin
        mismatch_count <= mismatch_count + 32'd1;
      end

      if (job_timed_out) begin
        timeout_count <= timeout_count + 32'd1;
      end

      // The jobs passed by a match are added a cycle later, off the compare.
      passed_last <= header_paired ? jobs_passed : 6'd0;
      passed_count <= passed_count + 32'(passed_last);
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
        ADDRESS_PASSED_COUNT: reg_read_data = passed_count;
        default: reg_read_data = '0;
      endcase
    end
  end

endmodule
