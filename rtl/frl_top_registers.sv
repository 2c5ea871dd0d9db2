// Top ring node registers: CONTROL, traffic counters and header credits

module frl_top_registers (
  input  logic        clk_core,
  input  logic        core_reset,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  // CONTROL is the only writable register and has one bit
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_done,
  output logic [31:0] reg_read_data,

  input  logic        descriptor_taken,
  input  logic        verdict_sent,
  input  logic        ack_request_sent,
  input  logic        job_denied,
  input  logic [6:0]  header_credits,
  output logic        jobs_enabled
);

  localparam logic [15:0] ADDRESS_CONTROL = 16'h0000;
  localparam logic [15:0] ADDRESS_DESC_COUNT = 16'h0001;
  localparam logic [15:0] ADDRESS_VERDICT_COUNT = 16'h0002;
  localparam logic [15:0] ADDRESS_ACK_REQUEST_COUNT = 16'h0003;
  localparam logic [15:0] ADDRESS_ACK_DENIED_COUNT = 16'h0004;
  localparam logic [15:0] ADDRESS_HEADER_CREDITS = 16'h0005;

  logic [31:0] descriptor_count;
  logic [31:0] verdict_count;
  logic [31:0] ack_request_count;
  logic [31:0] ack_denied_count;

  // Every access finishes in the cycle it is requested
  assign reg_done = reg_request;

  // CONTROL
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      jobs_enabled <= 1'b1;
    end else if (reg_request && reg_write && reg_address == ADDRESS_CONTROL) begin
      jobs_enabled <= reg_write_data[0];
    end
  end

  // Counters
  frl_event_counter u_descriptor_count (
    .clock     (clk_core),
    .reset     (core_reset),
    .increment (descriptor_taken),
    .count     (descriptor_count)
  );

  frl_event_counter u_verdict_count (
    .clock     (clk_core),
    .reset     (core_reset),
    .increment (verdict_sent),
    .count     (verdict_count)
  );

  frl_event_counter u_ack_request_count (
    .clock     (clk_core),
    .reset     (core_reset),
    .increment (ack_request_sent),
    .count     (ack_request_count)
  );

  frl_event_counter u_ack_denied_count (
    .clock     (clk_core),
    .reset     (core_reset),
    .increment (job_denied),
    .count     (ack_denied_count)
  );

  // Read data
  always_comb begin
    case (reg_address)
      ADDRESS_CONTROL: reg_read_data = {31'd0, jobs_enabled};
      ADDRESS_DESC_COUNT: reg_read_data = descriptor_count;
      ADDRESS_VERDICT_COUNT: reg_read_data = verdict_count;
      ADDRESS_ACK_REQUEST_COUNT: reg_read_data = ack_request_count;
      ADDRESS_ACK_DENIED_COUNT: reg_read_data = ack_denied_count;
      ADDRESS_HEADER_CREDITS: reg_read_data = {25'd0, header_credits};
      default: reg_read_data = 32'd0;
    endcase
  end

endmodule
