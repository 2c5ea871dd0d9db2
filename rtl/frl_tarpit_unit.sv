// Tarpit unit of a flow bank
//
// The unit keeps one tarpit entry for each slot in a single-port memory and
// updates one at a time: read in the first cycle, compute in the second,
// write in the third. Updates come from packets at B8, which the lane only
// sends when can_take was 1 a cycle earlier, from the ageing walk, which
// uses the cycles that no packet needs, and from end requests, which a ring
// bucket write that clears a set flag hands over at B8 and which go ahead of
// both. A slot that ends is invalidated here and handed to the lane through
// the release queue.

module frl_tarpit_unit (
  input  logic         clock,
  input  logic         core_reset,
  input  logic         scan_en,

  // Configuration
  input  logic [15:0]  tarpit_window,
  input  logic [7:0]   retry_limit,
  input  logic [15:0]  age_tick,
  input  logic [7:0]   age_limit,
  input  logic         prescale_tick,

  // Lane scheduling
  output logic         can_take,
  input  logic         packet_wants,

  // Packet at B8
  input  logic         start,
  input  logic         new_slot,
  input  logic [7:0]   slot,
  input  logic [8:0]   bucket,
  input  logic [31:0]  sequence_number,
  input  logic [31:0]  acknowledgment_number,
  input  logic         syn,
  input  logic         rst,

  // End request at B8, for the bucket and slot above
  input  logic         end_request,
  output logic         end_waiting,

  // Outcome at B9 and job at B10
  output logic         update_ack,
  output logic [79:0]  job,

  // Free map, for the walk
  input  logic [255:0] free_map,

  // Release queue head
  output logic         release_valid,
  output logic [8:0]   release_bucket,
  output logic [7:0]   release_slot,
  input  logic         release_pop,

  // Tarpit memory
  output logic         memory_enable,
  output logic         memory_write,
  output logic [7:0]   memory_address,
  output logic [105:0] memory_write_data,
  input  logic [105:0] memory_read_data
);

  // Entry fields
  localparam int VALID = 0;
  localparam int EXPECTED = 1;
  localparam int OWN = 33;
  localparam int WINDOW = 65;
  localparam int RETRY = 81;
  localparam int AGE = 89;
  localparam int BUCKET = 97;

  // Release queue
  // A push is decided late in the compute cycle, from the memory's read
  // data, so it only sets a flag there. The count and the tail take the push
  // a cycle later, and until then the flag is added back in.
  logic [16:0]      queue_entry [4];
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_count;
  logic             pushed;
  logic [1:0]       tail_now;
  logic [2:0]       count_now;
  logic             queue_full;
  logic             queue_push;
  logic [16:0]      queue_push_entry;

  assign tail_now = queue_tail + 2'(pushed);
  assign count_now = queue_count + 3'(pushed);
  assign queue_full = count_now[2];
  assign release_valid = |count_now;
  assign {release_bucket, release_slot} = queue_entry[queue_head];

  always_ff @(posedge clock) begin
    if (core_reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      pushed <= 1'b0;
    end else begin
      if (release_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_tail <= tail_now;
      queue_count <= count_now - 3'(release_pop);
      pushed <= queue_push;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : queue_slot
    logic        entry_clock;
    logic [16:0] entry;

    frl_clock_gate u_gate (
      .clock       (clock),
      .enable      (queue_push && tail_now == 2'(index)),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= queue_push_entry;
    end

    assign queue_entry[index] = entry;
  end

  // Occupancy: an update holds the unit for three cycles
  logic       walk_read;
  logic       end_read;
  logic [7:0] read_slot;
  logic       compute_valid;
  logic       unit_free_next;

  assign unit_free_next = ~start & ~walk_read & ~end_read & ~compute_valid;

  // End request
  // One register holds it until the unit is free and the release queue has
  // room; then it is read like a walk step. The arbiter issues no ring bucket
  // command while the register is full, so no request can find it full.
  logic       end_start;
  logic [8:0] end_bucket;
  logic [7:0] end_slot;

  assign end_start = end_waiting & unit_free_next & ~queue_full;

  always_ff @(posedge clock) begin
    if (core_reset) begin
      end_waiting <= 1'b0;
      end_read <= 1'b0;
    end else begin
      end_waiting <= end_request | (end_waiting & ~end_start);
      end_read <= end_start;
    end
  end

  always_ff @(posedge clock) begin
    if (end_request) begin
      end_bucket <= bucket;
      end_slot <= slot;
    end
  end

  // Checked from the first core reset on, since the state before it is
  // unknown
  always @(posedge clock) begin
    if (!core_reset) begin
      assert (!(end_request && end_waiting));
    end
  end

  // Ageing tick
  // The count includes the prescaler tick in hand, which keeps an adder out
  // of the compare.
  logic [15:0] tick_count;
  logic        tick_due;
  logic        age_pulse;

  assign tick_due = tick_count >= age_tick;
  assign age_pulse = prescale_tick & (|age_tick) & tick_due;

  always_ff @(posedge clock) begin
    if (core_reset || !(|age_tick)) begin
      tick_count <= 16'd1;
    end else if (prescale_tick) begin
      tick_count <= tick_due ? 16'd1 : tick_count + 16'd1;
    end
  end

  // Ageing walk over the slots in use
  logic       walk_active;
  logic       walk_pending;
  logic [7:0] walk_pointer;
  logic [5:0] walk_wait;
  logic       walk_forced;
  logic       walk_wants;
  logic       walk_start;
  logic       walk_step;
  logic       walk_done;

  assign walk_forced = &walk_wait;
  assign walk_wants = walk_active & ~free_map[walk_pointer];
  assign walk_start = walk_wants & unit_free_next & ~queue_full & ~end_waiting & (walk_forced | ~packet_wants);
  assign walk_step = walk_active & (~walk_wants | walk_start);
  assign walk_done = walk_step & (&walk_pointer);

  assign can_take = unit_free_next & ~queue_full & ~walk_forced & ~end_waiting;

  always_ff @(posedge clock) begin
    if (core_reset) begin
      walk_active <= 1'b0;
      walk_pending <= 1'b0;
      walk_pointer <= '0;
      walk_wait <= '0;
      walk_read <= 1'b0;
    end else begin
      if (walk_done || !walk_active) begin
        walk_active <= walk_pending | age_pulse;
        walk_pending <= 1'b0;
      end else if (age_pulse) begin
        walk_pending <= 1'b1;
      end
      if (walk_step) begin
        walk_pointer <= walk_pointer + 8'd1;
      end
      if (walk_wants && !walk_start) begin
        walk_wait <= walk_forced ? walk_wait : walk_wait + 6'd1;
      end else begin
        walk_wait <= '0;
      end
      walk_read <= walk_start;
    end
  end

  // The slot that a walk step or an end request reads, a cycle after its
  // start
  always_ff @(posedge clock) begin
    read_slot <= end_start ? end_slot : walk_pointer;
  end

  // Compute stage registers
  logic        compute_walk;
  logic        compute_end;
  logic        compute_new_slot;
  logic [7:0]  compute_slot;
  logic [8:0]  compute_bucket;
  logic [31:0] compute_sequence;
  logic [31:0] compute_acknowledgment;
  logic        compute_syn;
  logic        compute_rst;

  always_ff @(posedge clock) begin
    if (core_reset) begin
      compute_valid <= 1'b0;
    end else begin
      compute_valid <= start | walk_read | end_read;
    end
  end

  always_ff @(posedge clock) begin
    compute_walk <= walk_read;
    compute_end <= end_read;
    compute_new_slot <= new_slot;
    compute_slot <= (walk_read | end_read) ? read_slot : slot;
    compute_bucket <= end_read ? end_bucket : bucket;
    compute_sequence <= sequence_number;
    compute_acknowledgment <= acknowledgment_number;
    compute_syn <= syn;
    compute_rst <= rst;
  end

  // Stored entry
  logic        stored_valid;
  logic [31:0] stored_expected;
  logic [7:0]  stored_retry;
  logic [7:0]  stored_age;
  logic [8:0]  stored_bucket;

  assign stored_valid = memory_read_data[VALID];
  assign stored_expected = memory_read_data[OWN-1:EXPECTED];
  assign stored_retry = memory_read_data[AGE-1:RETRY];
  assign stored_bucket = memory_read_data[105:BUCKET];
  assign stored_age = memory_read_data[BUCKET-1:AGE];

  // Window after a retransmission
  logic [15:0] retransmit_window;

  assign retransmit_window = 16'd0;

  // Outcome of the update
  logic sequence_match;
  logic starts_fresh;
  logic packet_update;
  logic walk_update;
  logic end_update;
  logic retransmission;
  logic retry_exceeded;
  logic age_expired;
  logic retry_step;
  logic age_step;
  logic release_next;
  logic write_next;
  logic ack_next;

  // Limits, compared with the stored values. An AGE_LIMIT of 0 acts as 1.
  logic [7:0] age_threshold;

  assign age_threshold = (|age_limit) ? age_limit - 8'd1 : 8'd0;
  assign retry_exceeded = stored_retry >= retry_limit;
  assign age_expired = stored_age >= age_threshold;
  assign sequence_match = stored_expected == compute_sequence;

  assign starts_fresh = ~compute_walk & ~compute_end & (compute_new_slot | (stored_valid & compute_syn & ~compute_rst));
  assign packet_update = ~compute_walk & ~compute_end & ~starts_fresh & stored_valid;
  assign walk_update = compute_walk & stored_valid;
  assign end_update = compute_end & stored_valid & (stored_bucket == compute_bucket);
  assign retransmission = packet_update & ~compute_rst & sequence_match;
  assign retry_step = retransmission & ~retry_exceeded;
  assign age_step = walk_update & ~age_expired;

  assign release_next = (walk_update & age_expired) | (packet_update & compute_rst) | (retransmission & retry_exceeded) | end_update;
  assign write_next = starts_fresh | packet_update | walk_update | end_update;
  assign ack_next = starts_fresh | (packet_update & ~compute_rst & ~(sequence_match & retry_exceeded));

  // Next entry
  // The retry count and the age are stepped in the write cycle, from the
  // stored values and the two decisions here, because the memory's read
  // data leaves too little of this cycle for an increment after the
  // compares.
  logic [105:0] entry_next;

  always_comb begin
    entry_next = memory_read_data;
    entry_next[VALID] = starts_fresh | (stored_valid & ~release_next);
    if (starts_fresh) begin
      entry_next[OWN-1:EXPECTED] = compute_sequence;
      entry_next[WINDOW-1:OWN] = compute_acknowledgment;
      entry_next[RETRY-1:WINDOW] = tarpit_window;
      entry_next[AGE-1:RETRY] = 8'd0;
      entry_next[105:BUCKET] = compute_bucket;
    end else if (retry_step) begin
      entry_next[RETRY-1:WINDOW] = retransmit_window;
    end
    if (starts_fresh || packet_update) begin
      entry_next[BUCKET-1:AGE] = 8'd0;
    end
  end

  assign update_ack = compute_valid & ~compute_walk & ack_next;

  assign queue_push = compute_valid & release_next;
  assign queue_push_entry = {memory_read_data[105:BUCKET], compute_slot};

  // Write stage
  logic         write_valid;
  logic [7:0]   write_slot;
  logic [105:0] write_entry;
  logic         write_retry_step;
  logic         write_age_step;

  always_ff @(posedge clock) begin
    if (core_reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= compute_valid & write_next;
    end
  end

  always_ff @(posedge clock) begin
    write_slot <= compute_slot;
    write_entry <= entry_next;
    write_retry_step <= retry_step;
    write_age_step <= age_step;
  end

  assign job = {write_entry[RETRY-1:WINDOW], write_entry[WINDOW-1:OWN], write_entry[OWN-1:EXPECTED]};

  // Tarpit memory port
  assign memory_enable = start | walk_read | end_read | write_valid;
  assign memory_write = write_valid;
  assign memory_write_data = {
    write_entry[105:BUCKET],
    write_entry[BUCKET-1:AGE] + 8'(write_age_step),
    write_entry[AGE-1:RETRY] + 8'(write_retry_step),
    write_entry[RETRY-1:0]
  };

  always_comb begin
    if (write_valid) begin
      memory_address = write_slot;
    end else if (walk_read || end_read) begin
      memory_address = read_slot;
    end else begin
      memory_address = slot;
    end
  end

endmodule
