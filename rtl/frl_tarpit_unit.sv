// Tarpit unit of a flow bank
//
// The unit keeps one tarpit entry for each slot in a single-port memory and
// updates one at a time: read in the first cycle, compute in the second,
// write in the third. Updates come from packets at B8, which the lane only
// sends when can_take was 1 a cycle earlier, and from the ageing walk, which
// uses the cycles that no packet needs. A slot that ends is invalidated here
// and handed to the lane through the release queue.

module frl_tarpit_unit (
  input  logic         clock,
  input  logic         core_reset,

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
  logic [3:0][16:0] queue_entry;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_count;
  logic             queue_full;
  logic             queue_push;
  logic [16:0]      queue_push_entry;

  assign queue_full = queue_count[2];
  assign release_valid = |queue_count;
  assign {release_bucket, release_slot} = queue_entry[queue_head];

  always_ff @(posedge clock) begin
    if (core_reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (release_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, release_pop};
    end
  end

  always_ff @(posedge clock) begin
    if (queue_push) begin
      queue_entry[queue_tail] <= queue_push_entry;
    end
  end

  // Occupancy: an update holds the unit for three cycles
  logic walk_read;
  logic compute_valid;
  logic unit_free_next;

  assign unit_free_next = ~start & ~walk_read & ~compute_valid;

  // Ageing tick
  logic [15:0] tick_count;
  logic        tick_due;
  logic        age_pulse;

  assign tick_due = ({1'b0, tick_count} + 17'd1) >= {1'b0, age_tick};
  assign age_pulse = prescale_tick & (|age_tick) & tick_due;

  always_ff @(posedge clock) begin
    if (core_reset || !(|age_tick)) begin
      tick_count <= '0;
    end else if (prescale_tick) begin
      tick_count <= tick_due ? 16'd0 : tick_count + 16'd1;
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
  logic [7:0] walk_slot;

  assign walk_forced = &walk_wait;
  assign walk_wants = walk_active & ~free_map[walk_pointer];
  assign walk_start = walk_wants & unit_free_next & ~queue_full & (walk_forced | ~packet_wants);
  assign walk_step = walk_active & (~walk_wants | walk_start);
  assign walk_done = walk_step & (&walk_pointer);

  assign can_take = unit_free_next & ~queue_full & ~walk_forced;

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

  always_ff @(posedge clock) begin
    walk_slot <= walk_pointer;
  end

  // Compute stage registers
  logic        compute_walk;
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
      compute_valid <= start | walk_read;
    end
  end

  always_ff @(posedge clock) begin
    compute_walk <= walk_read;
    compute_new_slot <= new_slot;
    compute_slot <= walk_read ? walk_slot : slot;
    compute_bucket <= bucket;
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

  assign stored_valid = memory_read_data[VALID];
  assign stored_expected = memory_read_data[OWN-1:EXPECTED];
  assign stored_retry = memory_read_data[AGE-1:RETRY];
  assign stored_age = memory_read_data[BUCKET-1:AGE];

  // Window after a retransmission
  logic [15:0] retransmit_window;

  assign retransmit_window = 16'd0;

  // Next entry
  logic [7:0]   retry_next;
  logic [7:0]   age_next;
  logic [7:0]   age_threshold;
  logic         retry_exceeded;
  logic         age_expired;
  logic [105:0] fresh_entry;
  logic [105:0] entry_next;
  logic         write_next;
  logic         release_next;
  logic         ack_next;

  // The limits are compared before the increment, which keeps the adders
  // off the path to the release queue. An AGE_LIMIT of 0 acts as 1.
  assign retry_next = stored_retry + 8'd1;
  assign age_next = stored_age + 8'd1;
  assign age_threshold = (|age_limit) ? age_limit - 8'd1 : 8'd0;
  assign retry_exceeded = stored_retry >= retry_limit;
  assign age_expired = stored_age >= age_threshold;
  assign fresh_entry = {compute_bucket, 8'd0, 8'd0, tarpit_window, compute_acknowledgment, compute_sequence, 1'b1};

  always_comb begin
    entry_next = memory_read_data;
    write_next = 1'b0;
    release_next = 1'b0;
    ack_next = 1'b0;
    if (compute_walk) begin
      if (stored_valid) begin
        write_next = 1'b1;
        if (age_expired) begin
          entry_next[VALID] = 1'b0;
          release_next = 1'b1;
        end else begin
          entry_next[BUCKET-1:AGE] = age_next;
        end
      end
    end else if (compute_new_slot || (stored_valid && compute_syn && !compute_rst)) begin
      entry_next = fresh_entry;
      write_next = 1'b1;
      ack_next = 1'b1;
    end else if (stored_valid) begin
      write_next = 1'b1;
      entry_next[BUCKET-1:AGE] = 8'd0;
      if (compute_rst) begin
        entry_next[VALID] = 1'b0;
        release_next = 1'b1;
      end else if (stored_expected == compute_sequence) begin
        if (retry_exceeded) begin
          entry_next[VALID] = 1'b0;
          release_next = 1'b1;
        end else begin
          entry_next[AGE-1:RETRY] = retry_next;
          entry_next[RETRY-1:WINDOW] = retransmit_window;
          ack_next = 1'b1;
        end
      end else begin
        ack_next = 1'b1;
      end
    end
  end

  assign update_ack = compute_valid & ~compute_walk & ack_next;

  assign queue_push = compute_valid & release_next;
  assign queue_push_entry = {memory_read_data[105:BUCKET], compute_slot};

  // Write stage
  logic         write_valid;
  logic [7:0]   write_slot;
  logic [105:0] write_entry;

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
  end

  assign job = {write_entry[RETRY-1:WINDOW], write_entry[WINDOW-1:OWN], write_entry[OWN-1:EXPECTED]};

  // Tarpit memory port
  assign memory_enable = start | walk_read | write_valid;
  assign memory_write = write_valid;
  assign memory_write_data = write_entry;

  always_comb begin
    if (write_valid) begin
      memory_address = write_slot;
    end else if (walk_read) begin
      memory_address = walk_slot;
    end else begin
      memory_address = slot;
    end
  end

endmodule
