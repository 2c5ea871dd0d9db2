// Job store and header pairing of the ACK partition.
//
// Waiting jobs sit in 64 gated register entries in arrival order, each with
// the tick at which it came. A header's first beat is held in a register and
// its second beat waits on the port while a registered candidate walks the
// waiting jobs, oldest first, one compare a cycle. On a match both beats go
// into the header store with the job's ACK numbers and window in place of the
// packet's, so the store fills, is read by the lanes and frees in job order.

module frl_ack_jobs (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         open,

  input  logic         job_valid,
  input  logic [143:0] job_data,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [255:0] hdr_data,
  input  logic         hdr_last,

  input  logic [15:0]  job_timeout,

  input  logic         read_request,
  output logic         read_grant,
  input  logic         frame_sent,
  output logic         free_valid,

  output logic         memory_enable,
  output logic         memory_write,
  output logic [5:0]   memory_address,
  output logic [255:0] first_write_data,
  output logic [255:0] second_write_data,

  output logic         header_mismatch,
  output logic         job_timed_out,
  output logic         header_paired,
  output logic [5:0]   jobs_passed
);

  typedef enum logic [1:0] {
    HEADER_FIRST,
    HEADER_SECOND,
    HEADER_ACCEPT,
    HEADER_SKIP
  } header_state_t;

  function automatic logic [31:0] network_order(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // Job timer ticks
  // A job has waited more than JOB_TIMEOUT ticks once its arrival tick is at
  // or before the expiry line, now - JOB_TIMEOUT - 1. A timed-out job leaves
  // within a cycle or two, so no job gets older than 2^16 ticks, the
  // difference stays in the signed 17-bit range and its sign decides.
  // The tick flag is set a cycle ahead, as prescale reaches 62, so that the
  // sums below start at flops.
  logic [5:0]  prescale;
  logic        tick;
  logic [16:0] now;
  logic [16:0] expiry_line;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      prescale <= '0;
      tick <= 1'b0;
      now <= '0;
    end else begin
      prescale <= prescale + 6'd1;
      tick <= prescale == 6'd62;
      now <= now + 17'(tick);
    end
  end

  // The next now - JOB_TIMEOUT - 1, written as one sum with the tick as carry
  always_ff @(posedge clk_core) begin
    expiry_line <= now + {1'b1, ~job_timeout} + 17'(tick);
  end

  // Job input register
  // A job is taken into a register at the port, with its arrival tick, and
  // written to its entry a cycle later. The port arrives late in the cycle
  // (the top keeps 60% of it) and its valid fans out to the enables of the
  // entries' clock gates, which are clocked ahead of their registers.
  logic         job_held_valid;
  logic [160:0] job_held;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      job_held_valid <= 1'b0;
    end else begin
      job_held_valid <= job_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    job_held <= {now, job_data};
  end

  // Waiting jobs
  // The pointers carry a wrap bit, so that 64 waiting jobs and none differ.
  logic [6:0]   tail;
  logic [6:0]   oldest;
  logic [160:0] entry_data [64];

  for (genvar index = 0; index < 64; index++) begin : entry
    logic         entry_clock;
    logic [160:0] job;

    frl_clock_gate u_gate (
      .clock       (clk_core),
      .enable      (job_held_valid && tail[5:0] == 6'(index)),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      job <= job_held;
    end

    assign entry_data[index] = job;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      tail <= '0;
    end else if (job_held_valid) begin
      tail <= tail + 7'd1;
    end
  end

  // Search candidate
  logic [6:0]   select;
  logic         select_ready;
  logic [6:0]   candidate_index;
  logic         candidate_valid;
  logic         candidate_load;
  logic         candidate_clock;
  logic [160:0] candidate;
  logic         candidate_expired;

  assign select_ready = select != tail;
  assign candidate_expired = $signed(expiry_line - candidate[160:144]) >= 17'sd0;

  frl_clock_gate u_candidate_gate (
    .clock       (clk_core),
    .enable      (candidate_load),
    .scan_en     (scan_en),
    .gated_clock (candidate_clock)
  );

  // We read the entries as an AND-OR of a decoded select, which maps onto
  // the kit's AND-OR cells far better than a tree of two-way multiplexers.
  logic [63:0]  select_line;
  logic [160:0] selected;

  assign select_line = 64'd1 << select[5:0];

  always_comb begin
    selected = '0;
    for (int index = 0; index < 64; index++) begin
      selected = selected | (entry_data[index] & {161{select_line[index]}});
    end
  end

  always_ff @(posedge candidate_clock) begin
    candidate <= selected;
  end

  // Header compare
  header_state_t header_state;
  logic          write_pending;
  logic [31:0]   header_sequence;
  logic [31:0]   header_acknowledgment;
  logic          candidate_match;
  logic          comparing;
  logic          malformed;
  logic          single_beat;
  logic          compare_ready;
  logic          candidate_hit;
  logic          candidate_miss;
  logic          header_drop;
  logic          timeout_candidate;

  assign header_sequence = network_order(hdr_data[79:48]);
  assign header_acknowledgment = network_order(hdr_data[111:80]);
  assign candidate_match = candidate[31:0] == header_sequence && candidate[63:32] == header_acknowledgment;

  assign comparing = header_state == HEADER_SECOND && hdr_valid && hdr_last;
  assign malformed = header_state == HEADER_SECOND && hdr_valid && !hdr_last;
  assign single_beat = header_state == HEADER_FIRST && hdr_valid && hdr_ready && hdr_last;
  assign compare_ready = comparing && candidate_valid && !timeout_candidate;
  assign candidate_hit = compare_ready && candidate_match;
  assign candidate_miss = compare_ready && !candidate_match;
  assign header_drop = comparing && !candidate_valid && !select_ready;
  assign header_mismatch = single_beat || malformed || header_drop;

  // Timeout
  // An oldest job that has timed out is dropped rather than compared, and
  // the next job is loaded at once, so jobs that came on consecutive cycles
  // also time out on consecutive cycles. While a search has moved the
  // candidate past the oldest job, a copy of its arrival tick times it, and
  // its drop restarts the search from the new oldest job.
  logic        candidate_at_oldest;
  logic [16:0] oldest_tick;
  logic        oldest_tick_valid;
  logic        oldest_expired;
  logic        timeout_oldest_due;
  logic        timeout_oldest;
  logic        timeout_drop;

  assign candidate_at_oldest = candidate_valid && candidate_index == oldest;
  assign timeout_candidate = candidate_at_oldest && candidate_expired;
  assign oldest_expired = $signed(expiry_line - oldest_tick) >= 17'sd0;
  assign timeout_oldest_due = oldest_tick_valid && oldest_expired && !candidate_at_oldest;
  assign timeout_oldest = timeout_oldest_due && !candidate_hit;
  assign timeout_drop = timeout_candidate || timeout_oldest;
  assign job_timed_out = timeout_drop;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      oldest_tick_valid <= 1'b0;
    end else if (candidate_hit || header_drop || timeout_candidate || timeout_oldest_due) begin
      oldest_tick_valid <= 1'b0;
    end else if (candidate_at_oldest) begin
      oldest_tick_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (candidate_at_oldest) begin
      oldest_tick <= candidate[160:144];
    end
  end

  // Candidate walk
  // The header beat arrives late in the cycle, so the compare reaches the
  // walk registers through one final select between the outcome of a match
  // and the outcome without one.
  logic [6:0] after_candidate;
  logic [6:0] oldest_unmatched;
  logic       restart_unmatched;
  logic       load_unmatched;

  assign candidate_load = candidate_miss || timeout_candidate || (!candidate_valid && select_ready);
  assign header_paired = candidate_hit;
  assign jobs_passed = candidate_index[5:0] - oldest[5:0];

  assign after_candidate = candidate_index + 7'd1;
  assign oldest_unmatched = (timeout_candidate || timeout_oldest_due) ? oldest + 7'd1 : oldest;
  assign restart_unmatched = header_drop || timeout_oldest_due;
  assign load_unmatched = compare_ready || timeout_candidate || (!candidate_valid && select_ready);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      oldest <= '0;
      select <= '0;
      candidate_index <= '0;
      candidate_valid <= 1'b0;
    end else if (candidate_hit) begin
      oldest <= after_candidate;
      select <= after_candidate;
      candidate_valid <= 1'b0;
    end else begin
      oldest <= oldest_unmatched;

      if (restart_unmatched) begin
        select <= oldest_unmatched;
        candidate_valid <= 1'b0;
      end else if (load_unmatched) begin
        select <= select + 7'(select_ready);
        candidate_index <= select;
        candidate_valid <= select_ready;
      end
    end
  end

  // Header beats
  logic       first_load;
  logic       first_clock;

  assign first_load = header_state == HEADER_FIRST && hdr_valid && hdr_ready && !hdr_last;

  frl_clock_gate u_first_gate (
    .clock       (clk_core),
    .enable      (first_load),
    .scan_en     (scan_en),
    .gated_clock (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_write_data <= hdr_data;
  end

  // The second beat is written from the port in the cycle that takes it.
  always_comb begin
    second_write_data = hdr_data;
    second_write_data[79:48] = network_order(candidate[127:96]);
    second_write_data[111:80] = network_order(candidate[95:64]);
    second_write_data[143:128] = {candidate[135:128], candidate[143:136]};
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      header_state <= HEADER_FIRST;
      hdr_ready <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      case (header_state)
        HEADER_FIRST: begin
          if (first_load) begin
            header_state <= HEADER_SECOND;
            hdr_ready <= 1'b0;
          end else begin
            hdr_ready <= open;
          end
        end

        HEADER_SECOND: begin
          if (candidate_hit) begin
            header_state <= HEADER_ACCEPT;
            hdr_ready <= 1'b1;
            write_pending <= 1'b1;
          end else if (malformed) begin
            header_state <= HEADER_SKIP;
            hdr_ready <= 1'b1;
          end else if (header_drop) begin
            header_state <= HEADER_ACCEPT;
            hdr_ready <= 1'b1;
            write_pending <= 1'b0;
          end
        end

        HEADER_ACCEPT: begin
          header_state <= HEADER_FIRST;
          write_pending <= 1'b0;
        end

        HEADER_SKIP: begin
          if (hdr_valid && hdr_last) begin
            header_state <= HEADER_FIRST;
          end
        end
      endcase
    end
  end

  // Header store order
  logic       write_now;
  logic [5:0] store_tail;
  logic [5:0] read_pointer;
  logic [6:0] ready_count;

  assign write_now = header_state == HEADER_ACCEPT && write_pending;
  assign read_grant = read_request && ready_count != 7'd0 && !write_now;

  assign memory_enable = write_now || read_grant;
  assign memory_write = write_now;
  assign memory_address = write_now ? store_tail : read_pointer;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      store_tail <= '0;
      read_pointer <= '0;
      ready_count <= '0;
    end else begin
      store_tail <= store_tail + 6'(write_now);
      read_pointer <= read_pointer + 6'(read_grant);
      ready_count <= ready_count + 7'(write_now) - 7'(read_grant);
    end
  end

  // Slot releases
  // The slots released in a cycle are counted first, those passed by a match
  // apart from the single ones, and added to the pending count in the next
  // cycle. That keeps the compare, the timeout and ack_ready away from the
  // longer sum.
  logic [5:0] freed_passed;
  logic [1:0] freed_single;
  logic [6:0] free_pending;
  logic [6:0] free_total;

  assign free_total = free_pending + 7'(freed_passed) + 7'(freed_single);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      freed_passed <= '0;
      freed_single <= '0;
      free_pending <= '0;
      free_valid <= 1'b0;
    end else begin
      freed_passed <= candidate_hit ? jobs_passed : 6'd0;
      freed_single <= 2'(timeout_drop) + 2'(frame_sent);
      free_valid <= free_total != 7'd0;
      free_pending <= free_total - 7'(free_total != 7'd0);
    end
  end

endmodule
