// ACK egress monitor: assembles frames and checks each one against its job
module frl_tb_ack (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  longint       cycle,
  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [255:0] ack_data,
  input  logic         ack_last
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [511:0] header;
    bit           lost;
    bit           from_case;
    int           line;
    bit           known;
    logic [31:0]  sequence_number;
    logic [31:0]  acknowledgment_number;
    logic [15:0]  window;
  } job_t;

  int errors = 0;
  bit checking = 0;
  int ready_percent = 100;
  logic [31:0] random_state = 32'h9e37_79b9;

  job_t jobs [$];

  // Expected frames of the case
  logic [511:0] lines [$];
  bit           lines_exact = 1;
  int           lines_at_least = 0;
  int           line_pointer = 0;
  int           lines_missed = 0;
  int           case_jobs = 0;
  int           lost_case_jobs = 0;
  int           case_frames = 0;

  // Counts since the last core reset
  int     frames = 0;
  longint frame_edges [$];

  int           reset_low_edges = 0;
  bit           previous_valid = 0;
  bit           previous_ready = 0;
  logic [255:0] previous_data = 0;
  bit           previous_last = 0;
  bit           odd_beat = 0;
  logic [255:0] first_beat = 0;
  longint       first_edge = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL ack at %0t: %s", $realtime, text);
  endfunction

  initial
    ack_ready = 0;

  function automatic bit chance(int percent);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (random_state % 100) < percent;
  endfunction

  // Checksum arithmetic
  function automatic logic [15:0] add16(logic [15:0] a, logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'h0, sum[16]};
  endfunction

  function automatic logic [15:0] word(logic [511:0] frame, int offset);
    return {frame[8 * offset +: 8], frame[8 * (offset + 1) +: 8]};
  endfunction

  function automatic logic [511:0] set_word(logic [511:0] frame, int offset, logic [15:0] value);
    frame[8 * offset +: 8] = value[15:8];
    frame[8 * (offset + 1) +: 8] = value[7:0];
    return frame;
  endfunction

  function automatic logic [15:0] ip_sum(logic [511:0] frame);
    logic [15:0] sum;
    sum = 0;
    for (int k = 14; k < 34; k += 2)
      sum = add16(sum, word(frame, k));
    return sum;
  endfunction

  function automatic logic [15:0] tcp_sum(logic [511:0] frame);
    logic [15:0] sum;
    sum = 0;
    for (int k = 26; k < 34; k += 2)
      sum = add16(sum, word(frame, k));
    sum = add16(sum, 16'h0006);
    sum = add16(sum, 16'h0014);
    for (int k = 34; k < 54; k += 2)
      sum = add16(sum, word(frame, k));
    return sum;
  endfunction

  // The frame the specification builds from a header and the job's numbers
  function automatic logic [511:0] expected_frame(logic [511:0] header, logic [31:0] sequence_number,
                                                  logic [31:0] acknowledgment_number, logic [15:0] window);
    logic [511:0] frame;
    logic [15:0]  sum;
    frame = 0;
    for (int k = 0; k < 6; k++) begin
      frame[8 * k +: 8] = header[8 * (k + 6) +: 8];
      frame[8 * (k + 6) +: 8] = header[8 * k +: 8];
    end
    frame = set_word(frame, 12, word(header, 12));
    frame = set_word(frame, 14, {8'h45, header[8 * 15 +: 8]});
    frame = set_word(frame, 16, 16'd40);
    frame = set_word(frame, 18, word(header, 18));
    frame = set_word(frame, 20, 16'h4000);
    frame = set_word(frame, 22, 16'h4006);
    for (int k = 0; k < 4; k++) begin
      frame[8 * (26 + k) +: 8] = header[8 * (30 + k) +: 8];
      frame[8 * (30 + k) +: 8] = header[8 * (26 + k) +: 8];
    end
    frame = set_word(frame, 34, word(header, 36));
    frame = set_word(frame, 36, word(header, 34));
    frame = set_word(frame, 38, sequence_number[31:16]);
    frame = set_word(frame, 40, sequence_number[15:0]);
    frame = set_word(frame, 42, acknowledgment_number[31:16]);
    frame = set_word(frame, 44, acknowledgment_number[15:0]);
    frame = set_word(frame, 46, 16'h5010);
    frame = set_word(frame, 48, window);

    // RFC 1624 equation 3 over the four changed words
    sum = ~word(header, 24);
    for (int k = 14; k < 24; k += 2) begin
      if (k == 18)
        continue;
      sum = add16(sum, ~word(header, k));
      sum = add16(sum, word(frame, k));
    end
    frame = set_word(frame, 24, ~sum);

    frame = set_word(frame, 50, ~tcp_sum(frame));
    return frame;
  endfunction

  function automatic string differences(logic [511:0] actual, logic [511:0] expected);
    string text;
    int    shown;
    text = "";
    shown = 0;
    for (int k = 0; k < 64; k++) begin
      if (actual[8 * k +: 8] !== expected[8 * k +: 8]) begin
        if (shown < 12)
          text = {text, $sformatf(" byte %0d %02h (expected %02h)", k, actual[8 * k +: 8], expected[8 * k +: 8])};
        shown++;
      end
    end
    if (shown > 12)
      text = {text, $sformatf(" and %0d more", shown - 12)};
    return text;
  endfunction

  function automatic string bytes_text(logic [511:0] frame);
    string text;
    text = "";
    for (int k = 0; k < 64; k++)
      text = {text, $sformatf("%02h", frame[8 * k +: 8])};
    return text;
  endfunction

  function automatic void check_frame(logic [511:0] frame);
    job_t         job;
    logic [511:0] expected;
    logic [31:0]  sequence_number;
    logic [31:0]  acknowledgment_number;
    logic [15:0]  window;
    int           found;

    frames++;
    frame_edges.push_back(first_edge);

    if (tcp_sum(frame) != 16'hffff)
      fail($sformatf("ACK frame %0d: TCP checksum does not verify (sum %04h)", frames, tcp_sum(frame)));

    while (jobs.size() > 0 && jobs[0].lost)
      void'(jobs.pop_front());
    if (jobs.size() == 0) begin
      fail($sformatf("ACK frame %0d with no job waiting for it: %s", frames, bytes_text(frame)));
      return;
    end
    job = jobs.pop_front();

    if (ip_sum(frame) != 16'hffff)
      fail($sformatf("ACK frame %0d: IPv4 checksum does not verify (sum %04h)", frames, ip_sum(frame)));

    if (job.known) begin
      sequence_number = job.sequence_number;
      acknowledgment_number = job.acknowledgment_number;
      window = job.window;
    end else begin
      sequence_number = {word(frame, 38), word(frame, 40)};
      acknowledgment_number = {word(frame, 42), word(frame, 44)};
      window = word(frame, 48);
    end
    expected = expected_frame(job.header, sequence_number, acknowledgment_number, window);
    if (frame !== expected && job.known)
      fail($sformatf("ACK frame %0d carries sequence %08h, acknowledgment %08h and window %04h, %s:%s", frames,
                     {word(frame, 38), word(frame, 40)}, {word(frame, 42), word(frame, 44)}, word(frame, 48),
                     $sformatf("expected %08h, %08h and %04h", sequence_number, acknowledgment_number, window),
                     differences(frame, expected)));
    else if (frame !== expected)
      fail($sformatf("ACK frame %0d differs from its header's:%s", frames, differences(frame, expected)));

    if (!job.from_case)
      return;
    case_frames++;
    if (lines_exact) begin
      if (job.line < 0 || job.line >= lines.size())
        fail($sformatf("ACK frame %0d has no line in the expected list (%0d lines)", frames, lines.size()));
      else if (frame !== lines[job.line])
        fail($sformatf("ACK frame %0d differs from expected line %0d:%s", frames, job.line + 1,
                       differences(frame, lines[job.line])));
    end else begin
      found = -1;
      for (int k = line_pointer; k < lines.size(); k++) begin
        if (lines[k] === frame) begin
          found = k;
          break;
        end
      end
      if (found >= 0) begin
        lines_missed += found - line_pointer;
        line_pointer = found + 1;
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (!rst_core_n)
      reset_low_edges++;
    else
      reset_low_edges = 0;
    if (reset_low_edges == 4) begin
      jobs.delete();
      frame_edges.delete();
      frames = 0;
      odd_beat = 0;
    end

    ack_ready = chance(ready_percent);

    if (checking && reset_low_edges >= 4 && ack_valid)
      fail("ack_valid is 1 during the core reset");
    if (checking && reset_low_edges == 0 && previous_valid && !previous_ready) begin
      if (!ack_valid)
        fail("ack_valid fell before its beat was taken");
      else if (ack_data !== previous_data || ack_last !== previous_last)
        fail("ACK beat changed before it was taken");
    end

    if (ack_valid && ack_ready && reset_low_edges < 4) begin
      if (!odd_beat) begin
        if (checking && ack_last)
          fail("ack_last is 1 on the first beat of a frame");
        first_beat = ack_data;
        first_edge = cycle;
        odd_beat = 1;
      end else begin
        if (checking && !ack_last)
          fail("ack_last is 0 on the second beat of a frame");
        odd_beat = 0;
        if (checking)
          check_frame({ack_data, first_beat});
      end
    end

    previous_valid = ack_valid;
    previous_ready = ack_ready;
    previous_data = ack_data;
    previous_last = ack_last;
  end

  // A new case: its expected frames and how many of them are sure
  function automatic void start_case(logic [511:0] expected [$], bit exact, int at_least);
    lines = expected;
    lines_exact = exact;
    lines_at_least = at_least;
    line_pointer = 0;
    lines_missed = 0;
    case_jobs = 0;
    lost_case_jobs = 0;
    case_frames = 0;
  endfunction

  function automatic void add_job(logic [511:0] header, bit lost, bit from_case, bit known,
                                  logic [31:0] sequence_number, logic [31:0] acknowledgment_number,
                                  logic [15:0] window);
    job_t job;
    job.header = header;
    job.lost = lost;
    job.from_case = from_case;
    job.line = from_case ? case_jobs : -1;
    job.known = known;
    job.sequence_number = sequence_number;
    job.acknowledgment_number = acknowledgment_number;
    job.window = window;
    if (from_case) begin
      case_jobs++;
      if (lost)
        lost_case_jobs++;
    end
    jobs.push_back(job);
  endfunction

  // Jobs still owed a frame
  function automatic int owed();
    int count;
    count = 0;
    foreach (jobs[k])
      if (!jobs[k].lost)
        count++;
    return count;
  endfunction

  // After the case's traffic has drained
  function automatic void finish_case();
    if (owed() > 0)
      fail($sformatf("%0d ACK frames never came", owed()));
    if (lines_exact) begin
      if (case_jobs != lines.size())
        fail($sformatf("%0d ACKs were requested for the case, the expected list has %0d", case_jobs, lines.size()));
    end else begin
      lines_missed += lines.size() - line_pointer;
      line_pointer = lines.size();
      if (lines_missed > lost_case_jobs)
        fail($sformatf("%0d expected ACK frames never came", lines_missed - lost_case_jobs));
      if (case_frames + lost_case_jobs < lines_at_least)
        fail($sformatf("%0d ACK frames of the case, at least %0d expected", case_frames, lines_at_least));
    end
  endfunction
endmodule
