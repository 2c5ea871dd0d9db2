// Register block of a flow bank
//
// Plain registers answer the ring node one cycle after its request. Bucket
// commands and a profile read are handed to the arbiter as one lane
// operation and answered when the lane has done them. A profile write goes
// straight to the profile memory's write port, which is otherwise used only
// by the initialisation sweep.

module frl_bank_registers (
  input  logic        clock,
  input  logic        core_reset,
  input  logic        scan_en,

  // Ring node access
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic [31:0] reg_read_data,

  // Configuration
  output logic [15:0] tarpit_window,
  output logic [7:0]  retry_limit,
  output logic [15:0] age_tick,
  output logic [7:0]  age_limit,

  // Lane commands
  output logic        command_valid,
  output logic [2:0]  command_kind,
  output logic [8:0]  command_bucket,
  output logic [63:0] command_entry,
  output logic [4:0]  command_profile,
  input  logic        command_issued,
  input  logic        bucket_done,
  input  logic        bucket_read_done,
  input  logic [63:0] bucket_read_entry,
  input  logic        profile_done,
  input  logic [41:0] profile_read_entry,

  // Profile memory write port
  input  logic        init_active,
  input  logic [6:0]  init_row,
  output logic        profile_write_enable,
  output logic [4:0]  profile_write_address,
  output logic [45:0] profile_write_data,

  // Counting
  input  logic        rsp_valid,
  input  logic [3:0]  rsp_verdict_reason,
  input  logic [8:0]  free_count
);

  localparam logic [2:0] KIND_BUCKET_READ = 3'd3;
  localparam logic [2:0] KIND_BUCKET_WRITE = 3'd4;
  localparam logic [2:0] KIND_PROFILE_READ = 3'd5;

  localparam logic [15:0] ADDRESS_TARPIT_WINDOW = 16'h0000;
  localparam logic [15:0] ADDRESS_RETRY_LIMIT = 16'h0001;
  localparam logic [15:0] ADDRESS_AGE_TICK = 16'h0002;
  localparam logic [15:0] ADDRESS_AGE_LIMIT = 16'h0003;
  localparam logic [15:0] ADDRESS_FREE_SLOTS = 16'h0004;
  localparam logic [15:0] ADDRESS_PASS_COUNT = 16'h0005;
  localparam logic [15:0] ADDRESS_DROP_COUNT = 16'h0006;
  localparam logic [15:0] ADDRESS_TARPIT_COUNT = 16'h0007;
  localparam logic [15:0] ADDRESS_SKIP_COUNT = 16'h0008;
  localparam logic [15:0] ADDRESS_BUCKET_INDEX = 16'h0010;
  localparam logic [15:0] ADDRESS_BUCKET_LOW = 16'h0011;
  localparam logic [15:0] ADDRESS_BUCKET_HIGH = 16'h0012;
  localparam logic [15:0] ADDRESS_BUCKET_COMMAND = 16'h0013;
  localparam logic [15:0] ADDRESS_PROFILE_INDEX = 16'h0018;
  localparam logic [15:0] ADDRESS_PROFILE_RATE = 16'h0019;
  localparam logic [15:0] ADDRESS_PROFILE_BURST = 16'h001A;
  localparam logic [15:0] ADDRESS_PROFILE_ACTION = 16'h001B;
  localparam logic [15:0] ADDRESS_PROFILE_COMMAND = 16'h001C;

  // Access decode
  logic write_access;
  logic read_access;
  logic command_zero;
  logic command_one;
  logic bucket_command;
  logic profile_command;
  logic lane_command;
  logic profile_write_request;

  assign write_access = reg_request & reg_write;
  assign read_access = reg_request & ~reg_write;
  assign command_zero = reg_write_data == 32'd0;
  assign command_one = reg_write_data == 32'd1;
  assign bucket_command = write_access && (reg_address == ADDRESS_BUCKET_COMMAND) && (command_zero || command_one);
  assign profile_command = write_access && (reg_address == ADDRESS_PROFILE_COMMAND) && command_zero;
  assign profile_write_request = write_access && (reg_address == ADDRESS_PROFILE_COMMAND) && command_one;
  assign lane_command = bucket_command | profile_command;

  // Configuration registers
  logic [8:0] bucket_index;
  logic [4:0] profile_index;

  always_ff @(posedge clock) begin
    if (core_reset) begin
      tarpit_window <= 16'h0400;
      retry_limit <= 8'd3;
      age_tick <= '0;
      age_limit <= 8'd4;
      bucket_index <= '0;
      profile_index <= '0;
    end else if (write_access) begin
      case (reg_address)
        ADDRESS_TARPIT_WINDOW: tarpit_window <= reg_write_data[15:0];
        ADDRESS_RETRY_LIMIT: retry_limit <= reg_write_data[7:0];
        ADDRESS_AGE_TICK: age_tick <= reg_write_data[15:0];
        ADDRESS_AGE_LIMIT: age_limit <= reg_write_data[7:0];
        ADDRESS_BUCKET_INDEX: bucket_index <= reg_write_data[8:0];
        ADDRESS_PROFILE_INDEX: profile_index <= reg_write_data[4:0];
        default: begin
        end
      endcase
    end
  end

  assign command_bucket = bucket_index;
  assign command_profile = profile_index;

  // Bucket data, written by the ring or by a bucket read
  logic        bucket_low_write;
  logic        bucket_high_write;
  logic        bucket_low_clock;
  logic        bucket_high_clock;
  logic [31:0] bucket_low;
  logic [31:0] bucket_high;

  assign bucket_low_write = write_access && (reg_address == ADDRESS_BUCKET_LOW);
  assign bucket_high_write = write_access && (reg_address == ADDRESS_BUCKET_HIGH);

  frl_clock_gate u_bucket_low_gate (
    .clock       (clock),
    .enable      (core_reset | bucket_low_write | bucket_read_done),
    .scan_en     (scan_en),
    .gated_clock (bucket_low_clock)
  );

  frl_clock_gate u_bucket_high_gate (
    .clock       (clock),
    .enable      (core_reset | bucket_high_write | bucket_read_done),
    .scan_en     (scan_en),
    .gated_clock (bucket_high_clock)
  );

  always_ff @(posedge bucket_low_clock) begin
    if (core_reset) begin
      bucket_low <= '0;
    end else begin
      bucket_low <= bucket_read_done ? bucket_read_entry[31:0] : reg_write_data;
    end
  end

  always_ff @(posedge bucket_high_clock) begin
    if (core_reset) begin
      bucket_high <= '0;
    end else begin
      bucket_high <= bucket_read_done ? bucket_read_entry[63:32] : reg_write_data;
    end
  end

  assign command_entry = {bucket_high, bucket_low};

  // Profile data, written by the ring or by a profile read
  logic        rate_write;
  logic        burst_write;
  logic        action_write;
  logic        rate_clock;
  logic        burst_clock;
  logic [15:0] profile_rate;
  logic [23:0] profile_burst;
  logic [1:0]  profile_action;

  assign rate_write = write_access && (reg_address == ADDRESS_PROFILE_RATE);
  assign burst_write = write_access && (reg_address == ADDRESS_PROFILE_BURST);
  assign action_write = write_access && (reg_address == ADDRESS_PROFILE_ACTION);

  frl_clock_gate u_rate_gate (
    .clock       (clock),
    .enable      (core_reset | rate_write | profile_done),
    .scan_en     (scan_en),
    .gated_clock (rate_clock)
  );

  frl_clock_gate u_burst_gate (
    .clock       (clock),
    .enable      (core_reset | burst_write | profile_done),
    .scan_en     (scan_en),
    .gated_clock (burst_clock)
  );

  always_ff @(posedge rate_clock) begin
    if (core_reset) begin
      profile_rate <= '0;
    end else begin
      profile_rate <= profile_done ? profile_read_entry[15:0] : reg_write_data[15:0];
    end
  end

  always_ff @(posedge burst_clock) begin
    if (core_reset) begin
      profile_burst <= '0;
    end else begin
      profile_burst <= profile_done ? profile_read_entry[39:16] : reg_write_data[23:0];
    end
  end

  always_ff @(posedge clock) begin
    if (core_reset) begin
      profile_action <= '0;
    end else if (profile_done) begin
      profile_action <= profile_read_entry[41:40];
    end else if (action_write) begin
      profile_action <= reg_write_data[1:0];
    end
  end

  // Lane command, held until the arbiter issues it
  always_ff @(posedge clock) begin
    if (core_reset) begin
      command_valid <= 1'b0;
      command_kind <= KIND_BUCKET_READ;
    end else if (lane_command) begin
      command_valid <= 1'b1;
      if (profile_command) begin
        command_kind <= KIND_PROFILE_READ;
      end else begin
        command_kind <= command_one ? KIND_BUCKET_WRITE : KIND_BUCKET_READ;
      end
    end else if (command_issued) begin
      command_valid <= 1'b0;
    end
  end

  // Profile memory write port
  logic profile_write_pending;

  always_ff @(posedge clock) begin
    if (core_reset) begin
      profile_write_pending <= 1'b0;
    end else begin
      profile_write_pending <= profile_write_request;
    end
  end

  assign profile_write_enable = (init_active & ~init_row[6] & ~init_row[5]) | profile_write_pending;
  assign profile_write_address = init_active ? init_row[4:0] : profile_index;
  assign profile_write_data = {4'd0, profile_action, profile_burst, profile_rate} & {46{~init_active}};

  // Counters
  logic [31:0] pass_count;
  logic [31:0] drop_count;
  logic [31:0] tarpit_count;
  logic [31:0] skip_count;
  logic [1:0]  verdict;
  logic [1:0]  reason;

  assign verdict = rsp_verdict_reason[1:0];
  assign reason = rsp_verdict_reason[3:2];

  frl_event_counter u_pass_count (
    .clock     (clock),
    .reset     (core_reset),
    .increment (rsp_valid && verdict == 2'd0),
    .count     (pass_count)
  );

  frl_event_counter u_drop_count (
    .clock     (clock),
    .reset     (core_reset),
    .increment (rsp_valid && verdict == 2'd1),
    .count     (drop_count)
  );

  frl_event_counter u_tarpit_count (
    .clock     (clock),
    .reset     (core_reset),
    .increment (rsp_valid && verdict == 2'd2),
    .count     (tarpit_count)
  );

  frl_event_counter u_skip_count (
    .clock     (clock),
    .reset     (core_reset),
    .increment (rsp_valid && verdict == 2'd2 && (reason == 2'd1 || reason == 2'd2)),
    .count     (skip_count)
  );

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (reg_address)
      ADDRESS_TARPIT_WINDOW: read_value = {16'd0, tarpit_window};
      ADDRESS_RETRY_LIMIT: read_value = {24'd0, retry_limit};
      ADDRESS_AGE_TICK: read_value = {16'd0, age_tick};
      ADDRESS_AGE_LIMIT: read_value = {24'd0, age_limit};
      ADDRESS_FREE_SLOTS: read_value = {23'd0, free_count};
      ADDRESS_PASS_COUNT: read_value = pass_count;
      ADDRESS_DROP_COUNT: read_value = drop_count;
      ADDRESS_TARPIT_COUNT: read_value = tarpit_count;
      ADDRESS_SKIP_COUNT: read_value = skip_count;
      ADDRESS_BUCKET_INDEX: read_value = {23'd0, bucket_index};
      ADDRESS_BUCKET_LOW: read_value = bucket_low;
      ADDRESS_BUCKET_HIGH: read_value = bucket_high;
      ADDRESS_PROFILE_INDEX: read_value = {27'd0, profile_index};
      ADDRESS_PROFILE_RATE: read_value = {16'd0, profile_rate};
      ADDRESS_PROFILE_BURST: read_value = {8'd0, profile_burst};
      ADDRESS_PROFILE_ACTION: read_value = {30'd0, profile_action};
      default: read_value = '0;
    endcase
  end

  // Answer
  always_ff @(posedge clock) begin
    if (core_reset) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= (reg_request & ~lane_command) | bucket_done | profile_done;
    end
  end

  always_ff @(posedge clock) begin
    reg_read_data <= read_access ? read_value : 32'd0;
  end

endmodule
