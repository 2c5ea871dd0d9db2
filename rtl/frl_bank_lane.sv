// Read-modify-write lane of a flow bank
//
// Every operation (packet, sweep, slot release, ring bucket or profile
// command) takes one lane cycle, reads its bucket at B2, refills it over B5 to
// B7 and writes it back at B8, so the lane never stalls. An operation up to
// six cycles behind an older one on the same bucket takes the older one's
// results instead of the memory's: profile and last update time at B3,
// tokens, flag and slot at B7. Only the operation directly ahead is still in
// B7 when its result is needed, so B7's new entry also feeds B7's own entry
// register.

module frl_bank_lane (
  input  logic             clock,
  input  logic             core_reset,

  // Request and response ports
  input  logic             req_valid,
  input  logic             req_ready,
  input  logic [90:0]      req_data,
  output logic             rsp_valid,
  output logic [84:0]      rsp_data,

  // Internal operation granted by the arbiter
  output logic             packet_waiting,
  input  logic             internal_valid,
  input  logic [2:0]       internal_kind,
  input  logic [8:0]       internal_bucket,
  input  logic [7:0]       internal_slot,

  // Memory initialisation
  input  logic             init_active,
  input  logic [6:0]       init_row,

  // Ring commands. A bucket write ignores the slot field, bits 63:56.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      command_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]       command_profile,
  output logic             bucket_done,
  output logic             bucket_read_done,
  output logic [63:0]      bucket_read_entry,
  output logic             profile_done,
  output logic [41:0]      profile_read_entry,

  // Ageing prescaler, one pulse every 1,024 cycles
  output logic             prescale_tick,

  // Token memories
  output logic [3:0]       token_read_enable,
  output logic [6:0]       token_read_address,
  input  logic [3:0][63:0] token_read_data,
  output logic [3:0]       token_write_enable,
  output logic [6:0]       token_write_address,
  output logic [63:0]      token_write_data,

  // Profile memory read port
  output logic             profile_read_enable,
  output logic [4:0]       profile_read_address,
  input  logic [41:0]      profile_read_data,

  // Free map
  input  logic             offer_valid,
  input  logic [7:0]       offer_slot,
  output logic             slot_take,
  output logic [7:0]       slot_take_number,
  output logic             slot_return,
  output logic [7:0]       slot_return_number,

  // Tarpit unit
  input  logic             unit_can_take,
  output logic             unit_wanted,
  output logic             unit_start,
  output logic             unit_new_slot,
  output logic [7:0]       unit_slot,
  output logic [8:0]       unit_bucket,
  output logic [31:0]      unit_sequence,
  output logic [31:0]      unit_acknowledgment,
  output logic             unit_syn,
  output logic             unit_rst,
  output logic             unit_end,
  input  logic             unit_update_ack,
  input  logic [79:0]      unit_job
);

  localparam logic [2:0] KIND_PACKET = 3'd0;
  localparam logic [2:0] KIND_SWEEP = 3'd1;
  localparam logic [2:0] KIND_RELEASE = 3'd2;
  localparam logic [2:0] KIND_BUCKET_READ = 3'd3;
  localparam logic [2:0] KIND_BUCKET_WRITE = 3'd4;
  localparam logic [2:0] KIND_PROFILE_READ = 3'd5;

  localparam logic [1:0] VERDICT_PASS = 2'd0;
  localparam logic [1:0] VERDICT_DROP = 2'd1;
  localparam logic [1:0] VERDICT_TARPIT = 2'd2;

  localparam logic [1:0] ACTION_PASS = 2'd0;
  localparam logic [1:0] ACTION_DROP = 2'd1;
  localparam logic [1:0] ACTION_TARPIT = 2'd2;
  localparam logic [1:0] ACTION_DROP_ALL = 2'd3;

  // Operations that write their bucket back and so can be forwarded from
  function automatic logic writes_entry(input logic [2:0] kind);
    writes_entry = (kind == KIND_PACKET) || (kind == KIND_SWEEP) || (kind == KIND_RELEASE) || (kind == KIND_BUCKET_WRITE);
  endfunction

  // Cycle counter
  logic [25:0] cycle_count;

  always_ff @(posedge clock) begin
    if (core_reset) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 26'd1;
    end
  end

  assign prescale_tick = &cycle_count[9:0];

  // Pipeline registers, indexed by stage
  logic              b1_valid;
  logic [90:0]       b1_request;
  logic [9:2]        stage_valid;
  logic [9:2][2:0]   stage_kind;
  logic [8:2][8:0]   stage_bucket;
  logic [9:2][7:0]   stage_release_slot;
  logic [8:2][65:0]  stage_packet;
  logic [4:2][15:0]  stage_length;
  logic [6:3][6:1]   stage_forward;
  logic [25:0]       issue_time;
  logic [9:4][25:0]  stage_time;
  logic [9:4][4:0]   stage_profile;
  logic [3:0]        stored_select;
  logic [25:0]       settled_time_b4;
  logic [25:0]       elapsed;
  logic [6:4][32:0]  stage_stored;
  logic [7:5][23:0]  stage_burst;
  logic [7:5][1:0]   stage_action;
  logic [6:5][25:0]  stage_need;
  logic [7:6]        stage_fits_capped;
  logic [7:6][23:0]  stage_capped_remainder;

  // Request register (B1)
  always_ff @(posedge clock) begin
    if (core_reset) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= req_valid & req_ready;
    end
  end

  always_ff @(posedge clock) begin
    b1_request <= req_data;
  end

  assign packet_waiting = b1_valid;

  // Issue register (B2)
  always_ff @(posedge clock) begin
    if (core_reset) begin
      stage_valid[2] <= 1'b0;
    end else begin
      stage_valid[2] <= b1_valid | internal_valid;
    end
  end

  always_ff @(posedge clock) begin
    stage_kind[2] <= b1_valid ? KIND_PACKET : internal_kind;
    stage_bucket[2] <= b1_valid ? b1_request[8:0] : internal_bucket;
    stage_length[2] <= b1_request[24:9] & {16{b1_valid}};
    stage_release_slot[2] <= internal_slot;
    stage_packet[2] <= b1_request[90:25];
  end

  // Token memory read
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      token_read_enable[macro] = stage_valid[2] && (stage_bucket[2][1:0] == macro[1:0]);
    end
  end

  assign token_read_address = stage_bucket[2][8:2];

  // Forwarding distance to the youngest older writer of the same bucket
  logic [6:1] forward_next;

  always_comb begin
    forward_next = '0;
    for (int distance = 6; distance >= 1; distance--) begin
      if (stage_valid[2 + distance] && writes_entry(stage_kind[2 + distance]) && (stage_bucket[2 + distance] == stage_bucket[2])) begin
        forward_next = '0;
        forward_next[distance] = 1'b1;
      end
    end
  end

  // The memory's entry is used only when nothing is forwarded, so the macro
  // select and the forward select form one flat AND-OR at B3.
  always_ff @(posedge clock) begin
    for (int macro = 0; macro < 4; macro++) begin
      stored_select[macro] <= (stage_bucket[2][1:0] == macro[1:0]) && (forward_next == '0);
    end
  end

  // Stages B3 to B9 shift their common fields
  always_ff @(posedge clock) begin
    if (core_reset) begin
      stage_valid[9:3] <= '0;
    end else begin
      stage_valid[9:3] <= stage_valid[8:2];
    end
  end

  always_ff @(posedge clock) begin
    stage_kind[9:3] <= stage_kind[8:2];
    stage_bucket[8:3] <= stage_bucket[7:2];
    stage_release_slot[9:3] <= stage_release_slot[8:2];
    stage_packet[8:3] <= stage_packet[7:2];
    stage_length[4:3] <= stage_length[3:2];
    stage_forward[3] <= forward_next;
    stage_forward[6:4] <= stage_forward[5:3];
    issue_time <= cycle_count;
    stage_time[9:5] <= stage_time[8:4];
    stage_profile[9:5] <= stage_profile[8:4];
    stage_stored[6:5] <= stage_stored[5:4];
    stage_burst[7:6] <= stage_burst[6:5];
    stage_action[7:6] <= stage_action[6:5];
    stage_need[6] <= stage_need[5];
    stage_fits_capped[7] <= stage_fits_capped[6];
    stage_capped_remainder[7] <= stage_capped_remainder[6];
  end

  // B3: settle the profile and last update time
  logic [63:0] stored_entry;
  logic [25:0] settled_time;
  logic [4:0]  settled_profile;

  always_comb begin
    stored_entry = '0;
    for (int macro = 0; macro < 4; macro++) begin
      stored_entry = stored_entry | (token_read_data[macro] & {64{stored_select[macro]}});
    end
    settled_time = stored_entry[49:24];
    settled_profile = stored_entry[54:50];
    for (int distance = 1; distance <= 6; distance++) begin
      settled_time = settled_time | (stage_time[3 + distance] & {26{stage_forward[3][distance]}});
      settled_profile = settled_profile | (stage_profile[3 + distance] & {5{stage_forward[3][distance]}});
    end
  end

  assign profile_read_enable = stage_valid[3];
  assign profile_read_address = (stage_kind[3] == KIND_PROFILE_READ) ? command_profile : settled_profile;

  // A ring write sets the values that younger operations forward; a ring
  // read keeps what it found so that it can return it.
  always_ff @(posedge clock) begin
    settled_time_b4 <= settled_time;
    stage_stored[4] <= {stored_entry[63:55], stored_entry[23:0]};
    case (stage_kind[3])
      KIND_BUCKET_WRITE: begin
        stage_time[4] <= command_entry[49:24];
        stage_profile[4] <= command_entry[54:50];
      end
      KIND_BUCKET_READ: begin
        stage_time[4] <= settled_time;
        stage_profile[4] <= settled_profile;
      end
      default: begin
        stage_time[4] <= issue_time;
        stage_profile[4] <= settled_profile;
      end
    endcase
  end

  // B4: elapsed time and profile data. Ring operations use no refill, so
  // their time field may stand in for the issue time.
  always_ff @(posedge clock) begin
    elapsed <= stage_time[4] - settled_time_b4;
  end

  logic [25:0] need_b4;

  assign need_b4 = {stage_length[4], 10'd0};

  logic [15:0] stage_rate;

  always_ff @(posedge clock) begin
    stage_rate <= profile_read_data[15:0];
    stage_burst[5] <= profile_read_data[39:16];
    stage_action[5] <= profile_read_data[41:40];
    stage_need[5] <= need_b4;
  end

  assign profile_done = stage_valid[5] && (stage_kind[5] == KIND_PROFILE_READ);
  assign profile_read_entry = {stage_action[5], stage_burst[5], stage_rate};

  // B5: the capped outcome. It is taken from the registered burst, since
  // the profile macro's data comes too late in B4 for a sum.
  always_ff @(posedge clock) begin
    stage_fits_capped[6] <= {2'd0, stage_burst[5]} >= stage_need[5];
    stage_capped_remainder[6] <= stage_burst[5] - stage_need[5][23:0];
  end

  // B5: rate times elapsed in three partial products. The high product
  // counts only while it is below 64, and its low six bits depend on the low
  // six bits of each factor alone, so we multiply those and test the rest.
  logic [24:0] product_low;
  logic [24:0] product_middle;
  logic [11:0] product_high;
  logic        product_high_large;

  always_ff @(posedge clock) begin
    product_low <= stage_rate * elapsed[8:0];
    product_middle <= stage_rate * elapsed[17:9];
    product_high <= stage_rate[5:0] * elapsed[23:18];
    product_high_large <= ((|stage_rate[15:6]) && (|elapsed[25:18])) || ((|elapsed[25:24]) && (|stage_rate));
  end

  // B6: refill and the terms that do not depend on the forwarded tokens.
  // Each term adds the partial products directly, so that it costs a
  // carry-save tree and one carry chain. Below saturation every product fits
  // in its low bits, and a saturated refill caps every bucket, so the terms
  // are only needed when they are exact. A need of 2^24 or more never fits
  // an uncapped bucket, which holds less than its burst.
  logic [23:0] refill_low;
  logic [23:0] refill_middle;
  logic [23:0] refill_high;
  logic [25:0] refill_sum;
  logic        refill_saturated;
  logic [24:0] burst_minus_refill;
  logic        need_large;
  logic [24:0] need_minus_refill;
  logic [23:0] refill_minus_need_b6;

  assign refill_low = product_low[23:0];
  assign refill_middle = {product_middle[14:0], 9'd0};
  assign refill_high = {product_high[5:0], 18'd0};
  assign refill_sum = {2'd0, refill_low} + {2'd0, refill_middle} + {2'd0, refill_high};
  assign refill_saturated = (|refill_sum[25:24]) | product_low[24] | (|product_middle[24:15]) | (|product_high[11:6]) | product_high_large;
  assign burst_minus_refill = {1'b0, stage_burst[6]} - {1'b0, refill_low} - {1'b0, refill_middle} - {1'b0, refill_high};
  assign need_large = |stage_need[6][25:24];
  assign need_minus_refill = {1'b0, stage_need[6][23:0]} - {1'b0, refill_low} - {1'b0, refill_middle} - {1'b0, refill_high};
  assign refill_minus_need_b6 = refill_low + refill_middle + refill_high - stage_need[6][23:0];

  logic        capped_always;
  logic [23:0] capped_threshold;
  logic        fits_always;
  logic        fits_never;
  logic [23:0] fits_threshold;
  logic [23:0] refill_minus_need;
  logic [23:0] refill_b7;

  always_ff @(posedge clock) begin
    capped_always <= refill_saturated | burst_minus_refill[24];
    capped_threshold <= burst_minus_refill[23:0];
    fits_always <= ~need_large & need_minus_refill[24];
    fits_never <= need_large;
    fits_threshold <= need_minus_refill[23:0];
    refill_minus_need <= refill_minus_need_b6;
    refill_b7 <= refill_sum[23:0];
  end

  // B6: entry as it stands without the operation directly ahead. A ring
  // write brings its own tokens here and forwards none, so that B7 treats
  // them like a ring read's. Its flag and slot are forwarded like any other
  // operation's, and B7 can only clear the flag.
  logic [32:0] result_b7;
  logic [32:0] result_b8;
  logic [12:9][32:0] result_history;
  logic [32:0] other_next;
  logic        written_b6;
  logic        forward_none_b6;
  logic [32:0] entry_b7;

  assign written_b6 = stage_kind[6] == KIND_BUCKET_WRITE;
  assign forward_none_b6 = ~|stage_forward[6];

  always_comb begin
    other_next = stage_stored[6] & {33{forward_none_b6}};
    other_next = other_next | (result_b8 & {33{stage_forward[6][2]}});
    for (int distance = 3; distance <= 6; distance++) begin
      other_next = other_next | (result_history[6 + distance] & {33{stage_forward[6][distance]}});
    end
    if (written_b6) begin
      other_next[23:0] = command_entry[23:0];
    end
  end

  // The operation directly ahead finishes its B7 at the same edge, so its
  // result is selected into the entry register there. The selects are known
  // a cycle early, which keeps their fanout out of the loop.
  always_ff @(posedge clock) begin
    entry_b7[23:0] <= (stage_forward[6][1] && !written_b6) ? result_b7[23:0] : other_next[23:0];
    entry_b7[32:24] <= stage_forward[6][1] ? result_b7[32:24] : other_next[32:24];
  end

  // B7: the loop
  logic [23:0] tokens;
  logic        flag;
  logic [7:0]  slot;

  assign tokens = entry_b7[23:0];
  assign flag = entry_b7[24];
  assign slot = entry_b7[32:25];

  // The two tests and the two sums run side by side, each one carry chain.
  logic        capped;
  logic        fits_uncapped;
  logic        fits;
  logic [23:0] refilled;
  logic [23:0] refilled_remainder;

  assign capped = capped_always | (tokens >= capped_threshold);
  assign fits_uncapped = fits_always | (~fits_never & (tokens >= fits_threshold));
  assign fits = capped ? stage_fits_capped[7] : fits_uncapped;
  assign refilled = tokens + refill_b7;
  assign refilled_remainder = tokens + refill_minus_need;

  // B7: verdict and tarpit decision for a packet
  logic       is_packet_b7;
  logic       rst_b7;
  logic [1:0] verdict;
  logic [1:0] reason;
  logic       new_slot;
  logic       take;

  assign is_packet_b7 = stage_valid[7] && (stage_kind[7] == KIND_PACKET);
  assign rst_b7 = stage_packet[7][65];

  always_comb begin
    verdict = VERDICT_PASS;
    reason = 2'd0;
    new_slot = 1'b0;
    take = 1'b0;
    if (flag) begin
      verdict = VERDICT_TARPIT;
      reason = 2'd1;
      take = unit_can_take;
    end else if (stage_action[7] == ACTION_DROP_ALL) begin
      verdict = VERDICT_DROP;
      reason = 2'd1;
    end else if (fits) begin
      verdict = VERDICT_PASS;
    end else if (stage_action[7] == ACTION_PASS) begin
      verdict = VERDICT_PASS;
      reason = 2'd1;
    end else if ((stage_action[7] == ACTION_DROP) || rst_b7) begin
      verdict = VERDICT_DROP;
    end else begin
      verdict = VERDICT_TARPIT;
      if (!unit_can_take) begin
        reason = 2'd1;
      end else if (!offer_valid) begin
        reason = 2'd2;
      end else begin
        new_slot = 1'b1;
        take = 1'b1;
      end
    end
  end

  // The walk yields to any packet that may need the unit, which keeps the
  // limit test's carry chain out of the walk's arbitration.
  assign unit_wanted = is_packet_b7 & (flag | ((stage_action[7] == ACTION_TARPIT) & ~rst_b7));

  // B7: new entry. The token select is flat, with every term but the two
  // test results known early in the cycle.
  logic        normal_b7;
  logic        keeps_available;
  logic        select_burst;
  logic        select_capped_remainder;
  logic        select_refilled;
  logic        select_remainder;
  logic        select_found;
  logic [23:0] tokens_next;
  logic        flag_next;
  logic [7:0]  slot_next;

  assign normal_b7 = (stage_kind[7] != KIND_BUCKET_WRITE) && (stage_kind[7] != KIND_BUCKET_READ);
  assign keeps_available = flag | (stage_action[7] == ACTION_DROP_ALL);
  assign select_burst = capped & normal_b7 & (keeps_available | ~stage_fits_capped[7]);
  assign select_capped_remainder = capped & normal_b7 & ~keeps_available & stage_fits_capped[7];
  assign select_refilled = ~capped & normal_b7 & (keeps_available | ~fits_uncapped);
  assign select_remainder = ~capped & normal_b7 & ~keeps_available & fits_uncapped;
  assign select_found = ~normal_b7;

  assign tokens_next = (stage_burst[7] & {24{select_burst}})
                     | (stage_capped_remainder[7] & {24{select_capped_remainder}})
                     | (refilled & {24{select_refilled}})
                     | (refilled_remainder & {24{select_remainder}})
                     | (tokens & {24{select_found}});

  // A ring write can clear the flag but never set it, and keeps the slot.
  always_comb begin
    flag_next = flag;
    slot_next = slot;
    case (stage_kind[7])
      KIND_RELEASE: begin
        flag_next = flag & (slot != stage_release_slot[7]);
      end
      KIND_BUCKET_WRITE: begin
        flag_next = flag & command_entry[55];
      end
      KIND_PACKET: begin
        if (new_slot) begin
          flag_next = 1'b1;
          slot_next = offer_slot;
        end
      end
      default: begin
      end
    endcase
  end

  assign result_b7 = {slot_next, flag_next, tokens_next};

  // A ring write that clears a set flag ends the bucket's tarpit connection
  logic ends_b7;

  assign ends_b7 = (stage_kind[7] == KIND_BUCKET_WRITE) & flag & ~command_entry[55];

  // B8: write back
  logic [1:0] verdict_b8;
  logic [1:0] reason_b8;
  logic       take_b8;
  logic       new_slot_b8;
  logic       ends_b8;

  always_ff @(posedge clock) begin
    result_b8 <= result_b7;
    verdict_b8 <= verdict;
    reason_b8 <= reason;
    take_b8 <= is_packet_b7 & take;
    new_slot_b8 <= is_packet_b7 & new_slot;
    ends_b8 <= ends_b7;
  end

  logic [63:0] entry_b8;

  assign entry_b8 = {result_b8[32:25], result_b8[24], stage_profile[8], stage_time[8], result_b8[23:0]};

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      token_write_enable[macro] = init_active || (stage_valid[8] && writes_entry(stage_kind[8]) && (stage_bucket[8][1:0] == macro[1:0]));
    end
  end

  assign token_write_address = init_active ? init_row : stage_bucket[8][8:2];
  assign token_write_data = entry_b8 & {64{~init_active}};

  assign bucket_done = stage_valid[8] && ((stage_kind[8] == KIND_BUCKET_READ) || (stage_kind[8] == KIND_BUCKET_WRITE));
  assign bucket_read_done = stage_valid[8] && (stage_kind[8] == KIND_BUCKET_READ);
  assign bucket_read_entry = entry_b8;

  // B8: a new slot leaves the free map, and the tarpit unit takes the packet
  // or the end of a connection, whose slot the write has kept
  assign slot_take = stage_valid[8] & new_slot_b8;
  assign slot_take_number = result_b8[32:25];

  assign unit_start = stage_valid[8] & take_b8;
  assign unit_new_slot = new_slot_b8;
  assign unit_slot = result_b8[32:25];
  assign unit_bucket = stage_bucket[8];
  assign unit_sequence = stage_packet[8][31:0];
  assign unit_acknowledgment = stage_packet[8][63:32];
  assign unit_syn = stage_packet[8][64];
  assign unit_rst = stage_packet[8][65];
  assign unit_end = stage_valid[8] & ends_b8;

  // Result history for forwarding at distances 3 to 6
  always_ff @(posedge clock) begin
    result_history[9] <= result_b8;
    result_history[12:10] <= result_history[11:9];
  end

  // B9: the slot of a release goes back to the free map as it enters B10
  logic [1:0] verdict_b9;
  logic [1:0] reason_b9;
  logic       take_b9;

  always_ff @(posedge clock) begin
    verdict_b9 <= verdict_b8;
    reason_b9 <= reason_b8;
    take_b9 <= take_b8;
  end

  always_ff @(posedge clock) begin
    if (core_reset) begin
      slot_return <= 1'b0;
    end else begin
      slot_return <= stage_valid[8] && (stage_kind[8] == KIND_RELEASE);
    end
  end

  assign slot_return_number = stage_release_slot[9];

  // B10: response register
  logic [1:0] verdict_b10;
  logic [1:0] reason_b10;
  logic       job_valid_b10;

  always_ff @(posedge clock) begin
    if (core_reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= stage_valid[9] && (stage_kind[9] == KIND_PACKET);
    end
  end

  always_ff @(posedge clock) begin
    verdict_b10 <= verdict_b9;
    job_valid_b10 <= take_b9 & unit_update_ack;
    if (take_b9) begin
      reason_b10 <= unit_update_ack ? 2'd0 : 2'd3;
    end else begin
      reason_b10 <= reason_b9;
    end
  end

  assign rsp_data = {unit_job, job_valid_b10, reason_b10, verdict_b10};

endmodule
