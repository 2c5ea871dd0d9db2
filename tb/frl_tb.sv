// Self-checking testbench of frl_top; +test=NAME picks the run and its case in tests/cases/NAME
module frl_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // How a verdict is checked
  localparam int CHECK_CASE = 0;
  localparam int CHECK_FIXED = 1;
  localparam int CHECK_FLOOD = 2;
  localparam int CHECK_STEP = 3;

  // Ring commands and statuses
  localparam logic [1:0] COMMAND_NOP = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;
  localparam logic [1:0] COMMAND_RESULT = 2'd3;
  localparam int STATUS_NONE = 0;
  localparam int STATUS_ACCEPTED = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_DONE = 3;
  localparam int STATUS_FAILED = 4;
  localparam int STATUS_PENDING = 5;

  // Nodes
  localparam int HOP_TOP = 0;
  localparam int HOP_ACK = 5;

  // Top registers
  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] DESC_COUNT = 16'h0001;
  localparam logic [15:0] VERDICT_COUNT = 16'h0002;
  localparam logic [15:0] ACK_REQUEST_COUNT = 16'h0003;
  localparam logic [15:0] ACK_DENIED_COUNT = 16'h0004;
  localparam logic [15:0] HEADER_CREDITS = 16'h0005;

  // Bank registers
  localparam logic [15:0] TARPIT_WINDOW = 16'h0000;
  localparam logic [15:0] RETRY_LIMIT = 16'h0001;
  localparam logic [15:0] AGE_TICK = 16'h0002;
  localparam logic [15:0] AGE_LIMIT = 16'h0003;
  localparam logic [15:0] FREE_SLOTS = 16'h0004;
  localparam logic [15:0] PASS_COUNT = 16'h0005;
  localparam logic [15:0] DROP_COUNT = 16'h0006;
  localparam logic [15:0] TARPIT_COUNT = 16'h0007;
  localparam logic [15:0] SKIP_COUNT = 16'h0008;
  localparam logic [15:0] BUCKET_INDEX = 16'h0010;
  localparam logic [15:0] BUCKET_LOW = 16'h0011;
  localparam logic [15:0] BUCKET_HIGH = 16'h0012;
  localparam logic [15:0] BUCKET_COMMAND = 16'h0013;
  localparam logic [15:0] PROFILE_INDEX = 16'h0018;
  localparam logic [15:0] PROFILE_RATE = 16'h0019;
  localparam logic [15:0] PROFILE_BURST = 16'h001a;
  localparam logic [15:0] PROFILE_ACTION = 16'h001b;
  localparam logic [15:0] PROFILE_COMMAND = 16'h001c;

  // ACK node registers
  localparam logic [15:0] LANES = 16'h0000;
  localparam logic [15:0] JOB_TIMEOUT = 16'h0001;
  localparam logic [15:0] ACK_COUNT = 16'h0002;
  localparam logic [15:0] MISMATCH_COUNT = 16'h0003;
  localparam logic [15:0] TIMEOUT_COUNT = 16'h0004;
  localparam logic [15:0] PASSED_COUNT = 16'h0005;

  // Descriptor flags
  localparam logic [7:0] FLAG_SYN = 8'h02;
  localparam logic [7:0] FLAG_RST = 8'h04;
  localparam logic [7:0] FLAG_ACK = 8'h10;

  // Pins
  logic         clk_core = 0;
  logic         clk_ring = 0;
  logic         rst_core_n = 0;
  logic         rst_ring_n = 0;
  logic         scan_en = 0;
  logic [21:0]  scan_in = 0;
  logic [21:0]  scan_out;
  logic         desc_valid = 0;
  logic         desc_ready;
  logic [191:0] desc_data = 0;
  logic         verdict_valid;
  logic         verdict_ready = 0;
  logic [63:0]  verdict_data;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [255:0] hdr_data;
  logic         hdr_last;
  logic         ack_valid;
  logic         ack_ready;
  logic [255:0] ack_data;
  logic         ack_last;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  // Clock edges of clk_core so far
  longint cycle = 0;

  frl_top dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .verdict_valid  (verdict_valid),
    .verdict_ready  (verdict_ready),
    .verdict_data   (verdict_data),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_data       (hdr_data),
    .hdr_last       (hdr_last),
    .ack_valid      (ack_valid),
    .ack_ready      (ack_ready),
    .ack_data       (ack_data),
    .ack_last       (ack_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  frl_tb_ring u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  frl_tb_header u_header (
    .clk_core  (clk_core),
    .cycle     (cycle),
    .hdr_valid (hdr_valid),
    .hdr_ready (hdr_ready),
    .hdr_data  (hdr_data),
    .hdr_last  (hdr_last)
  );

  frl_tb_ack u_ack (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .cycle      (cycle),
    .ack_valid  (ack_valid),
    .ack_ready  (ack_ready),
    .ack_data   (ack_data),
    .ack_last   (ack_last)
  );

  // The design's assertions are judged from the first core reset on, since
  // before it the registers hold whatever the simulator gave them
  initial $assertoff;

  // Clocks
  real period_ns = 0.9434;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // The ring clock starts at an odd picosecond so that its edges never meet clk_core's
  initial begin
    #3.217;
    forever #4.0 clk_ring = ~clk_ring;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Time of the last clk_core edge, to place clk_ring edges within its period
  real core_edge_time = 0.0;

  always @(posedge clk_core)
    core_edge_time = $realtime;

  // ------------------------------------------------------------------
  // Failures and the end of a run
  // ------------------------------------------------------------------

  string test_name = "";
  string case_directory = "";
  int    errors = 0;
  int    error_limit = 8;
  bit    checking = 0;
  bit    finished = 0;
  longint watchdog_cycles = 300000;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %s at %0t (cycle %0d): %s", test_name, $realtime, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("note: %s", text);
  endfunction

  function automatic int all_errors();
    return errors + u_ring.errors + u_ack.errors;
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (all_errors() > 0)
      $display("BENCH FAIL %s: %0d checks failed", test_name, all_errors());
    else
      $display("BENCH PASS");
    $finish;
  endtask

  always @(posedge clk_core) begin
    if (!finished && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (!finished && all_errors() >= error_limit) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, all_errors());
      finish_run();
    end
  end

  // Scan enable held low
  // The functional constraints leave the top's scan paths untimed because
  // scan_en is 0 in that mode, so a run fails if scan_en ever leaves 0.
  bit scan_en_reported = 0;

  function automatic void check_scan_en();
    if (scan_en !== 1'b0 && !scan_en_reported) begin
      scan_en_reported = 1;
      fail($sformatf("scan_en is %b in a functional run", scan_en));
    end
  endfunction

  always @(scan_en)
    check_scan_en();

  always @(posedge clk_core)
    check_scan_en();

  // ------------------------------------------------------------------
  // Descriptor source, verdict sink and reset monitor, all on the falling
  // edge: DUT outputs are stable there, and what we drive is taken by the
  // next rising edge.
  // ------------------------------------------------------------------

  typedef struct {
    int           gap;
    logic [191:0] data;
    int           check;
    int           index;
    logic [63:0]  value;
    logic [63:0]  mask;
    bit           withhold;
    bit           known;
    logic [31:0]  ack_sequence;
    logic [31:0]  ack_acknowledgment;
    logic [15:0]  ack_window;
  } desc_t;

  typedef struct {
    desc_t  desc;
    longint taken_at;
  } sent_t;

  typedef struct {
    int descriptors;
    int verdicts;
    int ack_requests;
    int pass [4];
    int drop [4];
    int tarpit [4];
    int skip [4];
    int tarpit_ended;
  } tally_t;

  desc_t  desc_queue [$];
  sent_t  outstanding [$];
  bit     desc_offering = 0;
  desc_t  desc_current;
  bit     desc_have_pending = 0;
  desc_t  desc_pending;
  int     desc_wait = 0;
  int     desc_sent = 0;
  longint stall_edges [$];
  int     stall_total = 0;
  int     stall_longest = 0;
  int     stall_length = 0;
  longint stall_start = 0;
  longint bank_last_edge [4] = '{-10, -10, -10, -10};
  int     bank_run [4] = '{0, 0, 0, 0};
  int     busy_most = 0;
  bit     verdicts_held = 0;
  int     outstanding_most = 0;

  // Edges of the case's descriptors
  int     case_sent = 0;
  longint case_first_edge = -1;
  longint case_last_edge = -1;
  longint case_edges [$];
  real    case_first_time = 0.0;
  real    case_last_time = 0.0;

  tally_t tally;

  // Reset state as seen by the coming edge
  localparam int OPEN_LIMIT = 134;
  int     core_low_edges = 0;
  longint core_rise_edge = -100000;
  longint desc_ready_open = -200000;
  longint hdr_ready_open = -200000;

  // Verdict side
  int          verdict_ready_percent = 100;
  bit          verdict_force_low = 0;
  longint      verdict_ready_since = 0;
  bit          verdict_previous_valid = 0;
  bit          verdict_previous_ready = 0;
  logic [63:0] verdict_previous_data = 0;
  int          verdicts_seen = 0;
  int          latency_most = 0;
  int          latency_least = 1000;
  int          latency_uncontended_most = -1;
  int          latency_uncontended_count = 0;

  // Forced lane cycle check
  bit          forced_latency_check = 0;
  longint      lane_stalls [$];
  int          forced_latency_count [18];
  logic [31:0] random_state = 32'h6a09_e667;

  // Header return policy
  int hdr_delay = 4;
  int hdr_delay_spread = 0;
  int case_job_ordinal = 0;
  int loss_plan [int];
  int losses_withheld = 0;
  int losses_corrupted = 0;
  int losses_beats = 0;

  // Flood of the ring_busy run: one bucket, checked by a small model
  logic [23:0] flood_tokens = 0;
  bit          flood_switched = 0;
  longint      flood_switch_edge = -1;
  int          flood_verdicts = 0;

  // Verdicts of directed descriptors, with the edges of their descriptors
  logic [63:0] directed_verdicts [$];
  longint      directed_edges [$];

  logic [63:0]  case_value [$];
  logic [63:0]  case_mask [$];
  logic [511:0] case_header [$];

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  function automatic void clear_tally();
    tally.descriptors = 0;
    tally.verdicts = 0;
    tally.ack_requests = 0;
    for (int b = 0; b < 4; b++) begin
      tally.pass[b] = 0;
      tally.drop[b] = 0;
      tally.tarpit[b] = 0;
      tally.skip[b] = 0;
    end
    tally.tarpit_ended = 0;
  endfunction

  initial
    clear_tally();

  function automatic string verdict_text(logic [63:0] v);
    return $sformatf("%016h (verdict %0d, ack %0d, reason %0d, flow %03h, length %0d, time %08h)",
                     v, v[1:0], v[2], v[4:3], v[15:5], v[31:16], v[63:32]);
  endfunction

  function automatic void check_flood(sent_t item, logic [63:0] v);
    logic [25:0] need;
    flood_verdicts++;
    if (!flood_switched && v[1:0] == 2'd1 && v[4:3] == 2'd1) begin
      flood_switched = 1;
      flood_switch_edge = item.taken_at;
    end
    if (flood_switched) begin
      if (!(v[1:0] == 2'd1 && v[4:3] == 2'd1))
        fail($sformatf("flood packet after the profile change: %s, expected drop reason 1 (the old profile came back)",
                       verdict_text(v)));
      return;
    end
    need = {item.desc.data[26:11], 10'h0};
    if ({2'b00, flood_tokens} >= need) begin
      if (!(v[1:0] == 2'd0 && v[4:3] == 2'd0))
        fail($sformatf("flood packet with %0d tokens and length %0d: %s, expected pass reason 0",
                       flood_tokens, item.desc.data[26:11], verdict_text(v)));
      flood_tokens = flood_tokens - need[23:0];
    end else if (!(v[1:0] == 2'd0 && v[4:3] == 2'd1)) begin
      fail($sformatf("flood packet with %0d tokens and length %0d: %s, expected pass reason 1",
                     flood_tokens, item.desc.data[26:11], verdict_text(v)));
    end
  endfunction

  function automatic logic [511:0] corrupt(logic [511:0] header);
    header[8 * 38 +: 8] = header[8 * 38 +: 8] ^ 8'h80;
    return header;
  endfunction

  function automatic void schedule_header(sent_t item);
    logic [511:0] header;
    bit           from_case;
    bit           lost;
    int           plan;
    longint       due;

    from_case = item.desc.check == CHECK_CASE;
    header = from_case ? case_header[item.desc.index] : make_header(item.desc.data);
    lost = item.desc.withhold;
    plan = 0;
    if (from_case) begin
      if (loss_plan.exists(case_job_ordinal))
        plan = loss_plan[case_job_ordinal];
      case_job_ordinal++;
    end
    due = cycle + hdr_delay + (hdr_delay_spread > 0 ? random_below(hdr_delay_spread) : 0);
    if (plan == 1) begin
      lost = 1;
      losses_withheld++;
    end else if (plan == 2) begin
      lost = 1;
      losses_corrupted++;
      u_header.push(corrupt(header), due);
    end else if (plan == 3 || plan == 4) begin
      lost = 1;
      losses_beats++;
      u_header.push_beats(header, due, plan == 3 ? 3 : 1);
    end else if (!lost) begin
      u_header.push(header, due);
    end
    u_ack.add_job(header, lost, from_case, item.desc.known, item.desc.ack_sequence, item.desc.ack_acknowledgment,
                  item.desc.ack_window);
  endfunction

  function automatic void take_verdict(logic [63:0] v);
    sent_t        item;
    logic [191:0] d;
    int           latency;
    int           bank;
    logic [63:0]  value;
    logic [63:0]  mask;
    int           stalls;

    verdicts_seen++;
    if (outstanding.size() == 0) begin
      fail($sformatf("verdict with no descriptor outstanding: %s", verdict_text(v)));
      return;
    end
    item = outstanding.pop_front();
    d = item.desc.data;
    bank = int'(d[1:0]);

    latency = int'(cycle - item.taken_at);
    if (latency > latency_most)
      latency_most = latency;
    if (latency < latency_least)
      latency_least = latency;
    stalls = forced_latency_check ? lane_stalls_after(item.taken_at) : 0;
    if (verdict_ready_since <= item.taken_at - 24 && stalls > 0) begin
      if (latency > 14 + stalls || latency > 17)
        fail($sformatf("verdict latency %0d cycles after %0d stalls of desc_ready (limit 14 plus one a stall, %s",
                       latency, stalls, $sformatf("at most 17): %s", verdict_text(v))));
      if (latency < 18)
        forced_latency_count[latency]++;
    end else if (verdict_ready_since <= item.taken_at - 24) begin
      latency_uncontended_count++;
      if (latency > latency_uncontended_most)
        latency_uncontended_most = latency;
      if (latency > 16)
        fail($sformatf("verdict latency %0d cycles on an uncontended descriptor (limit 16): %s", latency,
                       verdict_text(v)));
      if (forced_latency_check && latency != 14)
        fail($sformatf("verdict latency %0d cycles with no stall in a flood, expected 14: %s", latency,
                       verdict_text(v)));
    end
    if (latency < 2)
      fail($sformatf("verdict %0d cycles after its descriptor", latency));

    // Fields every verdict carries back
    if (v[15:5] !== d[10:0] || v[31:16] !== d[26:11] || v[63:32] !== d[146:115])
      fail($sformatf("verdict %s does not carry its descriptor's flow %03h, length %0d and time %08h",
                     verdict_text(v), d[10:0], d[26:11], d[146:115]));
    if (v[1:0] == 2'd3)
      fail($sformatf("verdict code 3: %s", verdict_text(v)));
    if (v[2] && !(v[1:0] == 2'd2 && v[4:3] == 2'd0))
      fail($sformatf("ACK requested on a verdict other than tarpit reason 0: %s", verdict_text(v)));
    if (v[1:0] == 2'd2 && v[4:3] == 2'd0 && !v[2])
      fail($sformatf("tarpit reason 0 without ACK requested: %s", verdict_text(v)));
    if (v[1:0] != 2'd2 && v[4:3] > 2'd1)
      fail($sformatf("reason %0d on a pass or drop: %s", v[4:3], verdict_text(v)));

    case (item.desc.check)
      CHECK_CASE: begin
        value = case_value[item.desc.index];
        mask = case_mask[item.desc.index];
        if ((v & mask) !== (value & mask))
          fail($sformatf("descriptor %0d: verdict %s, expected %016h under mask %016h", item.desc.index + 1,
                         verdict_text(v), value, mask));
      end
      CHECK_FIXED: begin
        directed_verdicts.push_back(v);
        directed_edges.push_back(item.taken_at);
        if ((v & item.desc.mask) !== (item.desc.value & item.desc.mask))
          fail($sformatf("directed descriptor: verdict %s, expected %016h under mask %016h", verdict_text(v),
                         item.desc.value, item.desc.mask));
      end
      CHECK_FLOOD:
        check_flood(item, v);
      CHECK_STEP: begin
        if ((v & item.desc.mask) !== (item.desc.value & item.desc.mask))
          fail($sformatf("steps.txt line %0d: verdict %s, expected %016h under mask %016h", item.desc.index,
                         verdict_text(v), item.desc.value, item.desc.mask));
      end
      default: ;
    endcase

    tally.verdicts++;
    if (v[2])
      tally.ack_requests++;
    case (v[1:0])
      2'd0: tally.pass[bank]++;
      2'd1: tally.drop[bank]++;
      2'd2: begin
        tally.tarpit[bank]++;
        if (v[4:3] == 2'd1 || v[4:3] == 2'd2)
          tally.skip[bank]++;
        if (v[4:3] == 2'd3)
          tally.tarpit_ended++;
      end
      default: ;
    endcase

    if (v[2])
      schedule_header(item);
  endfunction

  always @(negedge clk_core) begin
    bit ready;
    bit transfer;

    // Reset, as the coming edge sees it
    if (!rst_core_n) begin
      core_low_edges++;
    end else begin
      if (core_low_edges > 0)
        core_rise_edge = cycle;
      core_low_edges = 0;
    end
    if (core_low_edges == 4) begin
      outstanding.delete();
      clear_tally();
    end

    // Once the initialisation sweep has ended, both inputs open within a few cycles
    if (core_low_edges == 0 && core_rise_edge >= 0) begin
      if (desc_ready && desc_ready_open < core_rise_edge)
        desc_ready_open = cycle;
      if (hdr_ready && hdr_ready_open < core_rise_edge)
        hdr_ready_open = cycle;
      if (checking && cycle - core_rise_edge == OPEN_LIMIT) begin
        if (desc_ready_open < core_rise_edge)
          fail($sformatf("desc_ready still 0 %0d cycles after the core reset ended", OPEN_LIMIT));
        if (hdr_ready_open < core_rise_edge)
          fail($sformatf("hdr_ready still 0 %0d cycles after the core reset ended", OPEN_LIMIT));
        $display("core reset: desc_ready opened %0d and hdr_ready %0d cycles after rst_core_n rose",
                 desc_ready_open - core_rise_edge, hdr_ready_open - core_rise_edge);
      end
    end

    // Nothing is taken or sent by logic in reset or still initialising
    if (checking) begin
      if (core_low_edges >= 4 || cycle - core_rise_edge < 128) begin
        if (desc_ready)
          fail("desc_ready is 1 during the core reset or the initialisation sweep");
        if (hdr_ready)
          fail("hdr_ready is 1 during the core reset or the initialisation sweep");
      end
      if (core_low_edges >= 4 && verdict_valid)
        fail("verdict_valid is 1 during the core reset");
    end

    // Descriptor for the coming edge
    if (!desc_offering && desc_have_pending) begin
      if (desc_wait == 0) begin
        desc_offering = 1;
        desc_current = desc_pending;
        desc_have_pending = 0;
      end else begin
        desc_wait--;
      end
    end
    desc_valid = desc_offering;
    desc_data = desc_offering ? desc_current.data : 192'h0;
    ready = desc_ready;
    if (forced_latency_check && !ready && core_low_edges == 0)
      lane_stalls.push_back(cycle);
    if (desc_offering && ready) begin
      outstanding.push_back('{desc: desc_current, taken_at: cycle});
      if (outstanding.size() > outstanding_most)
        outstanding_most = outstanding.size();
      desc_sent++;
      tally.descriptors++;
      bank_run[desc_current.data[1:0]] = bank_last_edge[desc_current.data[1:0]] == cycle - 1 ?
                                         bank_run[desc_current.data[1:0]] + 1 : 1;
      bank_last_edge[desc_current.data[1:0]] = cycle;
      if (bank_run[desc_current.data[1:0]] > busy_most)
        busy_most = bank_run[desc_current.data[1:0]];
      if (desc_current.check == CHECK_CASE) begin
        case_sent++;
        if (case_first_edge < 0) begin
          case_first_edge = cycle;
          case_first_time = $realtime;
        end
        case_last_edge = cycle;
        case_last_time = $realtime;
        case_edges.push_back(cycle);
      end
      desc_offering = 0;
    end else if (desc_offering && core_low_edges == 0 && cycle - core_rise_edge >= 200) begin
      stall_edges.push_back(cycle);
      stall_total++;
      if (stall_length == 0)
        stall_start = cycle;
      stall_length++;
    end
    if (!(desc_offering && !ready) && stall_length > 0) begin
      if (verdict_ready_since <= stall_start - 32) begin
        if (stall_length > stall_longest)
          stall_longest = stall_length;
        if (checking && stall_length > 1)
          fail($sformatf("desc_ready was low for %0d cycles in a row with verdict_ready steady, %s", stall_length,
                         "though a forced lane cycle costs one"));
      end
      stall_length = 0;
    end
    if (!desc_offering && !desc_have_pending && desc_queue.size() > 0) begin
      desc_pending = desc_queue.pop_front();
      desc_have_pending = 1;
      desc_wait = desc_pending.gap;
    end

    // Verdict side
    if (verdict_force_low)
      ready = 0;
    else if (verdict_ready_percent >= 100)
      ready = 1;
    else
      ready = random_below(100) < verdict_ready_percent;
    if (ready && !verdict_ready)
      verdict_ready_since = cycle;
    if (checking && !ready)
      verdicts_held = 1;
    verdict_ready = ready;
    if (checking && core_low_edges == 0 && verdict_previous_valid && !verdict_previous_ready) begin
      if (!verdict_valid)
        fail("verdict_valid fell before the verdict was taken");
      else if (verdict_data !== verdict_previous_data)
        fail($sformatf("verdict changed from %016h to %016h before it was taken", verdict_previous_data,
                       verdict_data));
    end
    transfer = verdict_valid && ready && core_low_edges < 4;
    if (transfer && checking)
      take_verdict(verdict_data);
    verdict_previous_valid = verdict_valid;
    verdict_previous_ready = ready;
    verdict_previous_data = verdict_data;
  end

  // ------------------------------------------------------------------
  // Ring accesses
  // ------------------------------------------------------------------

  int frame_serial = 0;

  function automatic logic [63:0] make_frame(int hop, logic [1:0] command, logic [15:0] address,
                                             logic [31:0] data);
    logic [1:0] spare;
    spare = frame_serial[1:0];
    frame_serial++;
    return {hop[7:0], 4'h0, spare, command, address, data};
  endfunction

  function automatic string frame_text(logic [63:0] frame);
    return $sformatf("hop %0d command %0d status %0d address %04h data %08h", frame[63:56], frame[49:48],
                     frame[55:52], frame[47:32], frame[31:0]);
  endfunction

  // Checks a returned frame against the one sent and gives its status (-1 when it did not come back)
  function automatic int check_return(logic [63:0] sent, logic [63:0] back, int count, bit exempt);
    int    hop;
    int    status;
    string sent_text;
    string problem;
    hop = int'(sent[63:56]);
    sent_text = frame_text(sent);
    if (count != 8) begin
      if (!exempt)
        fail($sformatf("ring frame (%s) came back with %0d of its 8 bytes", sent_text, count));
      return -1;
    end
    status = int'(back[55:52]);
    problem = "";
    if (back[63:56] !== sent[63:56] - 8'd6)
      problem = {problem, " hop"};
    if (back[51:48] !== sent[51:48])
      problem = {problem, " command"};
    if (back[47:32] !== sent[47:32])
      problem = {problem, " address"};
    if (hop >= 6) begin
      if (back[55:52] !== sent[55:52])
        problem = {problem, " status"};
      if (back[31:0] !== sent[31:0])
        problem = {problem, " data"};
    end else begin
      case (sent[49:48])
        COMMAND_NOP: begin
          if (status != STATUS_ACCEPTED)
            problem = {problem, " status"};
          if (back[31:0] !== sent[31:0])
            problem = {problem, " data"};
        end
        COMMAND_WRITE, COMMAND_READ: begin
          if (status != STATUS_ACCEPTED && status != STATUS_BUSY)
            problem = {problem, " status"};
          if (back[31:0] !== sent[31:0])
            problem = {problem, " data"};
        end
        default: begin
          if (status != STATUS_DONE && status != STATUS_FAILED && status != STATUS_PENDING)
            problem = {problem, " status"};
        end
      endcase
    end
    if (problem != "")
      fail($sformatf("ring frame (%s) came back as (%s), wrong%s", sent_text, frame_text(back), problem));
    return status;
  endfunction

  // The ring is driven by one server process, so that the access code is
  // built once: Verilator inlines every task at each of its call sites.
  localparam int REQUEST_ACCESS = 0;
  localparam int REQUEST_CHECK = 1;
  localparam int REQUEST_EXCHANGE = 2;
  localparam int REQUEST_WRITE = 3;

  typedef struct {
    int          kind;
    int          serial;
    int          hop;
    logic [1:0]  command;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    string       what;
  } request_t;

  request_t    ring_requests [$];
  logic [63:0] request_frames [int][$];
  int          request_serial = 0;
  int          answer_status [int];
  logic [31:0] answer_value [int];
  logic [63:0] answer_frames [int][$];
  int          answer_statuses [int][$];
  bit          ring_serving = 0;

  task automatic serve_exchange(input logic [63:0] frames [$], output logic [63:0] back [$], output int status [$]);
    int          first;
    logic [63:0] data;
    int          count;
    bit          exempt;
    back.delete();
    status.delete();
    u_ring.send(frames, first);
    foreach (frames[i]) begin
      u_ring.collect(first + i, data, count, exempt);
      back.push_back(data);
      status.push_back(check_return(frames[i], data, count, exempt));
    end
  endtask

  // A batch of accesses to different nodes: posted back to back until each node accepts its own, then
  // polled with back-to-back result frames until every one has finished
  task automatic serve_batch(input request_t batch [$]);
    int          state [$];
    int          status [$];
    logic [31:0] value [$];
    int          attempts [$];
    bit          refused [$];
    logic [63:0] frames [$];
    int          owners [$];
    bit          posting [$];
    logic [63:0] back [$];
    int          statuses [$];
    int          open;
    int          owner;
    bit          all_refused;

    foreach (batch[i]) begin
      state.push_back(batch[i].command == COMMAND_RESULT ? 1 : 0);
      status.push_back(-1);
      value.push_back(0);
      attempts.push_back(0);
      refused.push_back(0);
    end
    open = batch.size();
    while (open > 0) begin
      frames.delete();
      owners.delete();
      posting.delete();
      foreach (batch[i]) begin
        refused[i] = 0;
        if (state[i] == 0) begin
          frames.push_back(make_frame(batch[i].hop, batch[i].command, batch[i].address, batch[i].data));
          owners.push_back(i);
          posting.push_back(1);
        end
      end
      foreach (batch[i]) begin
        if (state[i] != 2) begin
          frames.push_back(make_frame(batch[i].hop, COMMAND_RESULT, batch[i].address, 32'h0));
          owners.push_back(i);
          posting.push_back(0);
        end
      end
      serve_exchange(frames, back, statuses);
      all_refused = 1;
      foreach (frames[f]) begin
        owner = owners[f];
        if (posting[f]) begin
          if (statuses[f] == STATUS_ACCEPTED) begin
            state[owner] = 1;
          end else if (statuses[f] == STATUS_BUSY) begin
            refused[owner] = 1;
            attempts[owner]++;
            if (attempts[owner] > 300) begin
              fail($sformatf("ring access (%s) still busy after %0d attempts", frame_text(frames[f]), attempts[owner]));
              state[owner] = 2;
              open--;
            end
          end else begin
            fail($sformatf("ring access (%s) came back with status %0d", frame_text(frames[f]), statuses[f]));
            state[owner] = 2;
            open--;
          end
        end else if (state[owner] == 1 && !refused[owner]) begin
          all_refused = 0;
          if (statuses[f] != STATUS_PENDING) begin
            status[owner] = statuses[f];
            value[owner] = back[f][31:0];
            state[owner] = 2;
            open--;
          end else begin
            attempts[owner]++;
            if (attempts[owner] > 300) begin
              fail($sformatf("ring access to hop %0d address %04h still pending after %0d polls", batch[owner].hop,
                             batch[owner].address, attempts[owner]));
              state[owner] = 2;
              open--;
            end
          end
        end
      end
      if (all_refused && open > 0)
        u_ring.idle(4);
    end

    foreach (batch[i]) begin
      case (batch[i].kind)
        REQUEST_CHECK: begin
          if (status[i] != STATUS_DONE)
            fail($sformatf("%s: ring read of hop %0d address %04h finished with status %0d", batch[i].what,
                           batch[i].hop, batch[i].address, status[i]));
          else if ((value[i] & batch[i].mask) !== (batch[i].data & batch[i].mask))
            fail($sformatf("%s (hop %0d address %04h) reads %08h, expected %08h under mask %08h", batch[i].what,
                           batch[i].hop, batch[i].address, value[i], batch[i].data, batch[i].mask));
        end
        REQUEST_WRITE: begin
          if (status[i] != STATUS_DONE)
            fail($sformatf("ring write of %08h to hop %0d address %04h finished with status %0d", batch[i].data,
                           batch[i].hop, batch[i].address, status[i]));
          else if (value[i] !== 32'h0)
            fail($sformatf("ring write to hop %0d address %04h: result data %08h, expected 0", batch[i].hop,
                           batch[i].address, value[i]));
        end
        default: begin
          answer_value[batch[i].serial] = value[i];
          answer_status[batch[i].serial] = status[i];
        end
      endcase
    end
  endtask

  // Takes the oldest queued access of each node, up to an exchange, which goes alone
  initial begin : ring_server
    request_t    batch [$];
    bit          seen [6];
    int          chosen [$];
    logic [63:0] back [$];
    int          statuses [$];
    request_t    request;
    forever begin
      @(posedge clk_ring);
      if (ring_requests.size() == 0)
        continue;
      ring_serving = 1;
      if (ring_requests[0].kind == REQUEST_EXCHANGE) begin
        request = ring_requests.pop_front();
        serve_exchange(request_frames[request.serial], back, statuses);
        request_frames.delete(request.serial);
        answer_frames[request.serial] = back;
        answer_statuses[request.serial] = statuses;
        answer_status[request.serial] = 0;
      end else begin
        foreach (seen[h])
          seen[h] = 0;
        chosen.delete();
        batch.delete();
        foreach (ring_requests[i]) begin
          if (ring_requests[i].kind == REQUEST_EXCHANGE)
            break;
          if (seen[ring_requests[i].hop]) begin
            continue;
          end
          seen[ring_requests[i].hop] = 1;
          chosen.push_back(i);
          batch.push_back(ring_requests[i]);
        end
        for (int k = chosen.size() - 1; k >= 0; k--)
          ring_requests.delete(chosen[k]);
        serve_batch(batch);
      end
      ring_serving = 0;
    end
  end

  function automatic int post_request(int kind, int hop, logic [1:0] command, logic [15:0] address,
                                      logic [31:0] data, logic [31:0] mask, string what);
    int serial;
    serial = request_serial;
    request_serial++;
    ring_requests.push_back('{kind: kind, serial: serial, hop: hop, command: command, address: address, data: data,
                              mask: mask, what: what});
    return serial;
  endfunction

  task automatic wait_answer(input int serial);
    while (!answer_status.exists(serial))
      @(posedge clk_ring);
  endtask

  task automatic ring_access(input int hop, input logic [1:0] command, input logic [15:0] address,
                             input logic [31:0] data, output int status, output logic [31:0] value);
    int serial;
    serial = post_request(REQUEST_ACCESS, hop, command, address, data, 0, "");
    wait_answer(serial);
    status = answer_status[serial];
    value = answer_value[serial];
    answer_status.delete(serial);
    answer_value.delete(serial);
  endtask

  task automatic ring_exchange(input logic [63:0] frames [$], output logic [63:0] back [$], output int status [$]);
    int serial;
    serial = request_serial;
    request_frames[serial] = frames;
    void'(post_request(REQUEST_EXCHANGE, 0, 0, 0, 0, 0, ""));
    wait_answer(serial);
    back = answer_frames[serial];
    status = answer_statuses[serial];
    answer_frames.delete(serial);
    answer_statuses.delete(serial);
    answer_status.delete(serial);
  endtask

  // Writes and checks are queued; ring_sync waits until the server has done them all
  function automatic void post_write(int hop, logic [15:0] address, logic [31:0] data);
    void'(post_request(REQUEST_WRITE, hop, COMMAND_WRITE, address, data, 0, ""));
  endfunction

  function automatic void post_check(int hop, logic [15:0] address, logic [31:0] expected, logic [31:0] mask,
                                     string what);
    void'(post_request(REQUEST_CHECK, hop, COMMAND_READ, address, expected, mask, what));
  endfunction

  task automatic ring_sync();
    while (ring_requests.size() > 0 || ring_serving)
      @(posedge clk_ring);
  endtask

  task automatic ring_write(input int hop, input logic [15:0] address, input logic [31:0] data);
    post_write(hop, address, data);
    ring_sync();
  endtask

  task automatic ring_check(input int hop, input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    post_check(hop, address, expected, mask, what);
    ring_sync();
  endtask

  task automatic ring_read(input int hop, input logic [15:0] address, output logic [31:0] value);
    int status;
    ring_access(hop, COMMAND_READ, address, 32'h0, status, value);
    if (status != STATUS_DONE)
      fail($sformatf("ring read of hop %0d address %04h finished with status %0d", hop, address, status));
  endtask

  // A single frame whose return status is checked
  task automatic ring_expect(input logic [63:0] frame, input int expected_status, input string what);
    logic [63:0] frames [$];
    logic [63:0] back [$];
    int          statuses [$];
    frames = '{frame};
    ring_exchange(frames, back, statuses);
    if (statuses[0] != expected_status)
      fail($sformatf("%s: frame (%s) came back with status %0d, expected %0d", what, frame_text(frame),
                     statuses[0], expected_status));
  endtask

  // Bucket and profile entries through the bank registers
  function automatic void post_profile(int bank, int profile, logic [15:0] rate, logic [23:0] burst,
                                       logic [1:0] action);
    post_write(1 + bank, PROFILE_INDEX, profile);
    post_write(1 + bank, PROFILE_RATE, {16'h0, rate});
    post_write(1 + bank, PROFILE_BURST, {8'h0, burst});
    post_write(1 + bank, PROFILE_ACTION, {30'h0, action});
    post_write(1 + bank, PROFILE_COMMAND, 32'd1);
  endfunction

  function automatic void post_bucket(int bank, int bucket, logic [63:0] entry);
    post_write(1 + bank, BUCKET_INDEX, bucket);
    post_write(1 + bank, BUCKET_LOW, entry[31:0]);
    post_write(1 + bank, BUCKET_HIGH, entry[63:32]);
    post_write(1 + bank, BUCKET_COMMAND, 32'd1);
  endfunction

  task automatic read_bucket(input int bank, input int bucket, output logic [63:0] entry);
    post_write(1 + bank, BUCKET_INDEX, bucket);
    post_write(1 + bank, BUCKET_COMMAND, 32'd0);
    ring_sync();
    ring_read(1 + bank, BUCKET_LOW, entry[31:0]);
    ring_read(1 + bank, BUCKET_HIGH, entry[63:32]);
  endtask

  function automatic logic [63:0] bucket_entry(logic [23:0] tokens, logic [25:0] time_stamp, logic [4:0] profile,
                                               bit flag, logic [7:0] slot);
    return {slot, flag, profile, time_stamp, tokens};
  endfunction

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  typedef struct {
    byte         kind;
    int          hop;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int          cycles;
  } op_t;

  op_t          config_ops [$];
  op_t          after_ops [$];

  // Steps after a core reset, one at a time
  typedef struct {
    byte          kind;
    int           line;
    int           hop;
    logic [15:0]  address;
    logic [31:0]  data;
    logic [31:0]  mask;
    int           cycles;
    int           source;
    logic [191:0] desc;
    logic [63:0]  value;
    logic [63:0]  verdict_mask;
    logic [31:0]  ack_sequence;
    logic [31:0]  ack_acknowledgment;
    logic [15:0]  ack_window;
  } step_t;

  step_t        steps [$];
  int           case_gap [$];
  logic [191:0] case_desc [$];
  logic [511:0] case_ack [$];
  bit           case_ack_exact = 1;
  int           case_ack_at_least = 0;

  // Values the bench adds to counters that the case's own reads expect
  longint after_adjust [int];

  // Last value written by the configuration to each plain register
  logic [31:0] config_written [int];

  function automatic int register_key(int hop, logic [15:0] address);
    return hop * 65536 + int'(address);
  endfunction

  function automatic bit blank(string line);
    for (int k = 0; k < line.len(); k++) begin
      if (line[k] == "#")
        return 1;
      if (line[k] != " " && line[k] != "\t" && line[k] != "\n" && line[k] != "\r")
        return 0;
    end
    return 1;
  endfunction

  function automatic int hex_digits(string line);
    int count;
    count = 0;
    for (int k = 0; k < line.len(); k++)
      if ((line[k] >= "0" && line[k] <= "9") || (line[k] >= "a" && line[k] <= "f") ||
          (line[k] >= "A" && line[k] <= "F"))
        count++;
    return count;
  endfunction

  // A line of 64 bytes, byte 0 leftmost, into our order (byte k at bits 8k+7:8k)
  function automatic logic [511:0] frame_from_line(string line, string where);
    logic [511:0] number;
    logic [511:0] frame;
    if (hex_digits(line) != 128 || $sscanf(line, "%h", number) != 1)
      fail($sformatf("%s: not 128 hex digits: %s", where, line));
    for (int k = 0; k < 64; k++)
      frame[8 * k +: 8] = number[511 - 8 * k -: 8];
    return frame;
  endfunction

  task automatic read_ops(input string path, input bit required, output op_t ops [$]);
    int    fd;
    string line;
    op_t   op;
    int    hop;
    int    fields;
    ops.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      if (required)
        fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (blank(line))
        continue;
      op = '{kind: line[0], hop: 0, address: 0, data: 0, mask: 32'hffffffff, cycles: 0};
      case (line[0])
        "W": fields = $sscanf(line, "W %h %h %h", hop, op.address, op.data) - 3;
        "R": fields = $sscanf(line, "R %h %h %h %h", hop, op.address, op.data, op.mask) - 4;
        "T": fields = $sscanf(line, "T %d", op.cycles) - 1;
        default: fields = -1;
      endcase
      op.hop = hop;
      if (fields != 0 || hop > 5)
        fail($sformatf("%s: cannot read the line: %s", path, line));
      else
        ops.push_back(op);
    end
    $fclose(fd);
  endtask

  task automatic read_steps(input string path);
    int    fd;
    string line;
    step_t step;
    int    fields;
    int    number;
    steps.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      return;
    number = 0;
    while ($fgets(line, fd) > 0) begin
      number++;
      if (blank(line))
        continue;
      step = '{kind: line[0], line: number, hop: 0, address: 0, data: 0, mask: 32'hffffffff, cycles: 0, source: 0,
               desc: 0, value: 0, verdict_mask: 0, ack_sequence: 0, ack_acknowledgment: 0, ack_window: 0};
      case (line[0])
        "W": fields = $sscanf(line, "W %h %h %h", step.hop, step.address, step.data) - 3;
        "R": fields = $sscanf(line, "R %h %h %h %h", step.hop, step.address, step.data, step.mask) - 4;
        "P": fields = $sscanf(line, "P %h %h %d", step.hop, step.address, step.source) - 3;
        "T": fields = $sscanf(line, "T %d", step.cycles) - 1;
        "D": fields = $sscanf(line, "D %h %h %h %h %h %h", step.desc, step.value, step.verdict_mask, step.ack_sequence,
                              step.ack_acknowledgment, step.ack_window) - 6;
        default: fields = -1;
      endcase
      if (fields != 0 || step.hop > 5)
        fail($sformatf("%s: cannot read the line: %s", path, line));
      else
        steps.push_back(step);
    end
    $fclose(fd);
  endtask

  task automatic load_case();
    int           fd;
    string        line;
    string        path;
    int           gap;
    logic [191:0] data;
    logic [63:0]  value;
    logic [63:0]  mask;
    int           number;

    read_ops({case_directory, "/config.txt"}, 1, config_ops);
    read_ops({case_directory, "/after.txt"}, 0, after_ops);
    read_steps({case_directory, "/steps.txt"});

    path = {case_directory, "/desc.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
    end else begin
      while ($fgets(line, fd) > 0) begin
        if (blank(line))
          continue;
        if ($sscanf(line, "%d %h", gap, data) != 2 || gap < 0)
          fail($sformatf("%s: cannot read the line: %s", path, line));
        case_gap.push_back(gap);
        case_desc.push_back(data);
      end
      $fclose(fd);
    end

    path = {case_directory, "/hdr.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
    end else begin
      while ($fgets(line, fd) > 0)
        if (!blank(line))
          case_header.push_back(frame_from_line(line, path));
      $fclose(fd);
    end

    path = {case_directory, "/verdict.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
    end else begin
      while ($fgets(line, fd) > 0) begin
        if (blank(line))
          continue;
        if ($sscanf(line, "%h %h", value, mask) != 2)
          fail($sformatf("%s: cannot read the line: %s", path, line));
        case_value.push_back(value);
        case_mask.push_back(mask);
      end
      $fclose(fd);
    end

    path = {case_directory, "/ack.txt"};
    fd = $fopen(path, "r");
    case_ack_exact = 1;
    case_ack_at_least = 0;
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
    end else begin
      while ($fgets(line, fd) > 0) begin
        if (line.len() >= 7 && line.substr(0, 6) == "# count") begin
          if ($sscanf(line, "# count at_least %d", number) == 1) begin
            case_ack_exact = 0;
            case_ack_at_least = number;
          end
          continue;
        end
        if (!blank(line))
          case_ack.push_back(frame_from_line(line, path));
      end
      $fclose(fd);
    end

    if (case_header.size() != case_desc.size() || case_value.size() != case_desc.size())
      fail($sformatf("%s: %0d descriptors, %0d headers and %0d verdicts", case_directory, case_desc.size(),
                     case_header.size(), case_value.size()));
    if (case_desc.size() == 0)
      fail($sformatf("%s: no descriptors", case_directory));
    $display("case %s: %0d configuration lines, %0d descriptors, %0d ACK frames (%s), %0d closing lines",
             case_directory, config_ops.size(), case_desc.size(), case_ack.size(),
             case_ack_exact ? "exact" : $sformatf("at least %0d", case_ack_at_least), after_ops.size());
  endtask

  task automatic run_ops(input op_t ops [$], input bit closing);
    logic [31:0] expected;
    int          key;
    foreach (ops[i]) begin
      key = register_key(ops[i].hop, ops[i].address);
      case (ops[i].kind)
        "W": begin
          post_write(ops[i].hop, ops[i].address, ops[i].data);
          config_written[key] = ops[i].data;
        end
        "R": begin
          expected = ops[i].data;
          if (closing && after_adjust.exists(key))
            expected = 32'(longint'(expected) + after_adjust[key]);
          post_check(ops[i].hop, ops[i].address, expected, ops[i].mask,
                     closing ? $sformatf("after.txt line %0d", i + 1) : $sformatf("config.txt line %0d", i + 1));
        end
        "T": begin
          ring_sync();
          repeat (ops[i].cycles) @(posedge clk_core);
        end
        default: ;
      endcase
    end
    ring_sync();
  endtask

  // ------------------------------------------------------------------
  // Traffic
  // ------------------------------------------------------------------

  task automatic start_case_traffic();
    desc_t item;
    u_ack.start_case(case_ack, case_ack_exact, case_ack_at_least);
    case_job_ordinal = 0;
    case_sent = 0;
    case_first_edge = -1;
    case_last_edge = -1;
    case_edges.delete();
    foreach (case_desc[i]) begin
      item.gap = case_gap[i];
      item.data = case_desc[i];
      item.check = CHECK_CASE;
      item.index = i;
      item.value = 0;
      item.mask = 0;
      item.withhold = 0;
      item.known = 0;
      item.ack_sequence = 0;
      item.ack_acknowledgment = 0;
      item.ack_window = 0;
      desc_queue.push_back(item);
    end
  endtask

  function automatic bit traffic_busy();
    return desc_queue.size() > 0 || desc_have_pending || desc_offering || outstanding.size() > 0;
  endfunction

  // Until every queued descriptor has had its verdict
  task automatic wait_verdicts(input string what);
    longint last_progress;
    int     last_sent;
    int     last_seen;
    int     last_wait;
    last_progress = cycle;
    last_sent = desc_sent;
    last_seen = verdicts_seen;
    last_wait = desc_wait;
    while (traffic_busy()) begin
      @(posedge clk_core);
      if (desc_sent != last_sent || verdicts_seen != last_seen || desc_wait != last_wait) begin
        last_progress = cycle;
        last_sent = desc_sent;
        last_seen = verdicts_seen;
        last_wait = desc_wait;
      end
      if (cycle - last_progress > 3000) begin
        fail($sformatf("%s: no descriptor taken and no verdict for 3000 cycles (%0d queued, %0d outstanding)",
                       what, desc_queue.size() + desc_have_pending + desc_offering, outstanding.size()));
        desc_queue.delete();
        desc_have_pending = 0;
        return;
      end
    end
  endtask

  // Until every header has been returned and every owed ACK frame has left
  task automatic wait_acks(input string what);
    longint last_progress;
    int     last_frames;
    int     last_headers;
    last_progress = cycle;
    last_frames = u_ack.frames;
    last_headers = u_header.completed;
    while (u_ack.owed() > 0 || u_header.queue.size() > 0) begin
      @(posedge clk_core);
      if (u_ack.frames != last_frames || u_header.completed != last_headers) begin
        last_progress = cycle;
        last_frames = u_ack.frames;
        last_headers = u_header.completed;
      end
      if (cycle - last_progress > 6000) begin
        fail($sformatf("%s: %0d ACK frames and %0d headers still owed after 6000 quiet cycles", what,
                       u_ack.owed(), u_header.queue.size()));
        return;
      end
    end
    repeat (100) @(posedge clk_core);
  endtask

  task automatic finish_case_traffic(input string what);
    wait_verdicts(what);
    wait_acks(what);
    u_ack.finish_case();
  endtask

  // Counters against what the bench saw since the last core reset
  task automatic check_counters(input int mismatches, input int passed, input int timeouts);
    logic [31:0] value;
    post_check(HOP_TOP, DESC_COUNT, tally.descriptors, 32'hffffffff, "DESC_COUNT");
    post_check(HOP_TOP, VERDICT_COUNT, tally.verdicts, 32'hffffffff, "VERDICT_COUNT");
    post_check(HOP_TOP, ACK_REQUEST_COUNT, tally.ack_requests, 32'hffffffff, "ACK_REQUEST_COUNT");
    post_check(HOP_TOP, HEADER_CREDITS, 64, 32'hffffffff, "HEADER_CREDITS when idle");
    for (int b = 0; b < 4; b++) begin
      post_check(1 + b, PASS_COUNT, tally.pass[b], 32'hffffffff, $sformatf("bank%0d PASS_COUNT", b));
      post_check(1 + b, DROP_COUNT, tally.drop[b], 32'hffffffff, $sformatf("bank%0d DROP_COUNT", b));
      post_check(1 + b, TARPIT_COUNT, tally.tarpit[b], 32'hffffffff, $sformatf("bank%0d TARPIT_COUNT", b));
      post_check(1 + b, SKIP_COUNT, tally.skip[b], 32'hffffffff, $sformatf("bank%0d SKIP_COUNT", b));
    end
    post_check(HOP_ACK, ACK_COUNT, u_ack.frames, 32'hffffffff, "ACK_COUNT");
    post_check(HOP_ACK, MISMATCH_COUNT, mismatches, 32'hffffffff, "MISMATCH_COUNT");
    post_check(HOP_ACK, PASSED_COUNT, passed, 32'hffffffff, "PASSED_COUNT");
    post_check(HOP_ACK, TIMEOUT_COUNT, timeouts, 32'hffffffff, "TIMEOUT_COUNT");
    ring_read(HOP_TOP, ACK_DENIED_COUNT, value);
    if (value > tally.tarpit_ended)
      fail($sformatf("ACK_DENIED_COUNT is %0d, more than the %0d tarpit verdicts with reason 3", value,
                     tally.tarpit_ended));
  endtask

  // Reads back every plain register that the configuration wrote
  task automatic check_configuration();
    int          hop;
    logic [15:0] address;
    logic [31:0] mask;
    foreach (config_written[key]) begin
      hop = key / 65536;
      address = 16'(key % 65536);
      mask = 0;
      if (hop == HOP_TOP && address == CONTROL)
        mask = 32'h1;
      if (hop >= 1 && hop <= 4) begin
        case (address)
          TARPIT_WINDOW, AGE_TICK: mask = 32'hffff;
          RETRY_LIMIT, AGE_LIMIT: mask = 32'hff;
          default: mask = 0;
        endcase
      end
      if (hop == HOP_ACK && address == JOB_TIMEOUT)
        mask = 32'hffff;
      if (mask != 0)
        post_check(hop, address, config_written[key] & mask, 32'hffffffff,
                   $sformatf("configured register of hop %0d", hop));
    end
    ring_sync();
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic start_up();
    rst_core_n <= 0;
    rst_ring_n <= 0;
    repeat (6) @(posedge clk_ring);
    $asserton;
    checking = 1;
    u_ring.checking = 1;
    u_ack.checking = 1;
    @(posedge clk_ring);
    rst_ring_n <= 1;
    @(posedge clk_core);
    rst_core_n <= 1;
    repeat (140) @(posedge clk_core);
  endtask

  task automatic core_reset(input int hold);
    @(posedge clk_core);
    rst_core_n <= 0;
    repeat (hold) @(posedge clk_core);
    rst_core_n <= 1;
  endtask

  // Counters a case's closing reads must see on top of its own traffic
  function automatic void adjust_for_tally();
    after_adjust[register_key(HOP_TOP, DESC_COUNT)] = tally.descriptors;
    after_adjust[register_key(HOP_TOP, VERDICT_COUNT)] = tally.verdicts;
    after_adjust[register_key(HOP_TOP, ACK_REQUEST_COUNT)] = tally.ack_requests;
    for (int b = 0; b < 4; b++) begin
      after_adjust[register_key(1 + b, PASS_COUNT)] = tally.pass[b];
      after_adjust[register_key(1 + b, DROP_COUNT)] = tally.drop[b];
      after_adjust[register_key(1 + b, TARPIT_COUNT)] = tally.tarpit[b];
      after_adjust[register_key(1 + b, SKIP_COUNT)] = tally.skip[b];
    end
    after_adjust[register_key(HOP_ACK, ACK_COUNT)] = u_ack.frames;
  endfunction

  // Directed descriptors and headers
  function automatic logic [191:0] make_descriptor(int flow, int length, logic [31:0] sequence_number,
                                                   logic [31:0] acknowledgment_number, logic [7:0] flags,
                                                   logic [31:0] arrival);
    logic [191:0] d;
    d = 0;
    d[10:0] = flow[10:0];
    d[26:11] = length[15:0];
    d[58:27] = sequence_number;
    d[90:59] = acknowledgment_number;
    d[106:91] = 16'hfaf0;
    d[114:107] = flags;
    d[146:115] = arrival;
    return d;
  endfunction

  // A header for a directed packet: every copied field varies with the packet, the IPv4 checksum is valid
  function automatic logic [511:0] make_header(logic [191:0] d);
    logic [511:0] h;
    logic [31:0]  state;
    logic [15:0]  sum;
    logic [16:0]  wide;
    state = d[58:27] ^ {d[90:75], d[74:59] ^ 16'h9e37} ^ {21'h0, d[10:0]} ^ 32'h2545_f491;
    for (int k = 0; k < 64; k++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      h[8 * k +: 8] = state[7:0];
    end
    h[8 * 14 +: 8] = 8'h45;
    for (int k = 0; k < 4; k++) begin
      h[8 * (38 + k) +: 8] = d[58 - 8 * k -: 8];
      h[8 * (42 + k) +: 8] = d[90 - 8 * k -: 8];
    end
    h[8 * 24 +: 16] = 16'h0;
    sum = 0;
    for (int k = 14; k < 34; k += 2) begin
      wide = {1'b0, sum} + {1'b0, h[8 * k +: 8], h[8 * (k + 1) +: 8]};
      sum = wide[15:0] + {15'h0, wide[16]};
    end
    h[8 * 24 +: 8] = ~sum[15:8];
    h[8 * 25 +: 8] = ~sum[7:0];
    return h;
  endfunction

  function automatic desc_t directed(int gap, logic [191:0] data, int check, logic [63:0] value,
                                     logic [63:0] mask, bit withhold);
    desc_t item;
    item.gap = gap;
    item.data = data;
    item.check = check;
    item.index = -1;
    item.value = value;
    item.mask = mask;
    item.withhold = withhold;
    item.known = 0;
    item.ack_sequence = 0;
    item.ack_acknowledgment = 0;
    item.ack_window = 0;
    return item;
  endfunction

  // The verdict of a descriptor on freshly initialised state: profile 0 passes, with no tokens
  function automatic logic [63:0] fresh_verdict(logic [191:0] d);
    return {d[146:115], d[26:11], d[10:0], (d[26:11] == 0) ? 2'd0 : 2'd1, 1'b0, 2'd0};
  endfunction

  // Buckets of a bank that the case neither sends to nor configures
  function automatic void unused_buckets(int bank, int count, output int buckets [$]);
    bit used [512];
    for (int k = 0; k < 512; k++)
      used[k] = 0;
    foreach (case_desc[i])
      if (int'(case_desc[i][1:0]) == bank)
        used[case_desc[i][10:2]] = 1;
    foreach (config_ops[i])
      if (config_ops[i].kind == "W" && config_ops[i].hop == 1 + bank && config_ops[i].address == BUCKET_INDEX)
        used[config_ops[i].data[8:0]] = 1;
    buckets.delete();
    for (int k = 511; k >= 0 && buckets.size() < count; k--)
      if (!used[k])
        buckets.push_back(k);
  endfunction

  // ------------------------------------------------------------------
  // Directed parts
  // ------------------------------------------------------------------

  int expected_mismatches = 0;
  int expected_passed = 0;
  int expected_timeouts = 0;

  // The bank with the most free tarpit slots
  task automatic roomiest_bank(output int bank, output int free);
    logic [31:0] value;
    bank = 0;
    free = -1;
    for (int b = 0; b < 4; b++) begin
      ring_read(1 + b, FREE_SLOTS, value);
      if (int'(value) > free) begin
        free = int'(value);
        bank = b;
      end
    end
  endtask

  // Every bucket of the bank still on profile 0 now tarpits each packet
  task automatic tarpit_profile_zero(input int bank, input logic [15:0] window);
    post_write(HOP_TOP, CONTROL, 32'h1);
    post_write(1 + bank, AGE_TICK, 32'h0);
    post_write(1 + bank, TARPIT_WINDOW, {16'h0, window});
    post_profile(bank, 0, 16'h0, 24'h0, 2'd2);
    ring_sync();
  endtask

  // Verdict patterns of the directed tarpit checks
  localparam logic [63:0] TARPIT_ACK = 64'h06;
  localparam logic [63:0] TARPIT_ENDED = 64'h1a;
  localparam logic [63:0] MASK_REASON_ACK = 64'h1f;
  localparam logic [63:0] MASK_UPDATED_OR_BUSY = 64'h13;

  // A tarpit packet; with known set, its ACK carries these numbers and window
  function automatic desc_t tarpit_packet(int gap, int flow, logic [31:0] sequence_number,
                                          logic [31:0] acknowledgment_number, logic [7:0] flags, logic [63:0] value,
                                          logic [63:0] mask, bit known, logic [15:0] window);
    desc_t item;
    item = directed(gap, make_descriptor(flow, 60 + flow % 200, sequence_number, acknowledgment_number, flags,
                                         32'(cycle)), CHECK_FIXED, value, mask, 0);
    item.known = known;
    item.ack_sequence = acknowledgment_number;
    item.ack_acknowledgment = sequence_number;
    item.ack_window = window;
    return item;
  endfunction

  task automatic wait_directed(input string what);
    wait_verdicts(what);
    wait_acks(what);
  endtask

  // One tarpit flow, back to back over its limit, takes one slot; then new flows, releases and restarts
  task automatic tarpit_slot_checks();
    int          bank;
    int          free;
    int          buckets [$];
    int          taken;
    bit          got_slot [11];
    logic [15:0] window;
    logic [31:0] first_sequence;
    logic [31:0] first_acknowledgment;

    roomiest_bank(bank, free);
    if (free < 16) begin
      fail($sformatf("no bank has 16 free tarpit slots for the directed part (at most %0d)", free));
      return;
    end
    unused_buckets(bank, 12, buckets);
    window = 16'h0321;
    tarpit_profile_zero(bank, window);
    ring_write(1 + bank, RETRY_LIMIT, 32'd2);

    // back to back over the limit: one slot
    for (int k = 0; k < 6; k++)
      desc_queue.push_back(tarpit_packet(k == 0 ? 2 : 0, buckets[0] * 4 + bank, 32'h1000_0000 + 100 * k,
                                         32'h2000_0000, FLAG_ACK, TARPIT_ACK,
                                         k == 0 ? MASK_REASON_ACK : MASK_UPDATED_OR_BUSY, k == 0, window));
    wait_directed("tarpit back to back");
    ring_check(1 + bank, FREE_SLOTS, free - 1, 32'hffffffff, "FREE_SLOTS after back-to-back packets of one flow");

    // ten new flows on consecutive cycles: only those the unit can take get a slot
    directed_verdicts.delete();
    for (int k = 1; k <= 10; k++)
      desc_queue.push_back(tarpit_packet(k == 1 ? 4 : 0, buckets[k] * 4 + bank, 32'h3000_0000 + k,
                                         32'h4000_0000 + k, FLAG_ACK, TARPIT_ACK, MASK_UPDATED_OR_BUSY, 0, 0));
    wait_directed("ten new tarpit flows");
    taken = 0;
    got_slot[0] = 1;
    for (int k = 1; k <= 10; k++) begin
      got_slot[k] = k <= directed_verdicts.size() && directed_verdicts[k - 1][4:3] == 2'd0;
      if (got_slot[k])
        taken++;
    end
    if (taken < 1 || taken > 4)
      fail($sformatf("%0d of ten new tarpit flows on consecutive cycles got a slot, expected 1 to 4", taken));
    if (!got_slot[1])
      fail("the first of ten new tarpit flows on consecutive cycles did not get a slot");
    $display("tarpit_slots: %0d of ten new flows on consecutive cycles got a slot at once", taken);
    ring_check(1 + bank, FREE_SLOTS, free - 1 - taken, 32'hffffffff, "FREE_SLOTS after ten new tarpit flows");

    // the refused flows try again, spaced out, and get their slots
    for (int k = 1; k <= 10; k++)
      if (!got_slot[k])
        desc_queue.push_back(tarpit_packet(5, buckets[k] * 4 + bank, 32'h3100_0000 + k, 32'h4100_0000 + k,
                                           FLAG_ACK, TARPIT_ACK, MASK_REASON_ACK, 1, window));
    wait_directed("refused tarpit flows again");
    ring_check(1 + bank, FREE_SLOTS, free - 11, 32'hffffffff, "FREE_SLOTS after the refused flows came back");

    // a SYN starts a fresh entry in the same slot; resends of its segment get window 0 until the retry limit
    first_sequence = 32'h5000_0000;
    first_acknowledgment = 32'h6000_0000;
    desc_queue.push_back(tarpit_packet(5, buckets[1] * 4 + bank, first_sequence, first_acknowledgment, FLAG_SYN,
                                       TARPIT_ACK, MASK_REASON_ACK, 1, window));
    for (int k = 0; k < 3; k++)
      desc_queue.push_back(tarpit_packet(5, buckets[1] * 4 + bank, first_sequence, first_acknowledgment, FLAG_ACK,
                                         k < 2 ? TARPIT_ACK : TARPIT_ENDED, MASK_REASON_ACK, k < 2, 16'h0));

    // a reset of the first flow releases its slot
    desc_queue.push_back(tarpit_packet(5, buckets[0] * 4 + bank, 32'h7000_0000, 32'h0, FLAG_RST, TARPIT_ENDED,
                                       MASK_REASON_ACK, 0, 0));
    wait_directed("tarpit releases");
    repeat (100) @(posedge clk_core);
    ring_check(1 + bank, FREE_SLOTS, free - 9, 32'hffffffff, "FREE_SLOTS after a retry-limit release and a reset");

    // the released flow starts over with a new slot
    desc_queue.push_back(tarpit_packet(5, buckets[0] * 4 + bank, 32'h7100_0000, 32'h7200_0000, FLAG_ACK,
                                       TARPIT_ACK, MASK_REASON_ACK, 1, window));
    wait_directed("tarpit restart");
    ring_check(1 + bank, FREE_SLOTS, free - 10, 32'hffffffff, "FREE_SLOTS after a released flow came back");
  endtask

  // In every bank: a packet of a flow whose slot a reset has just ended finds the entry invalid, since the
  // release waits behind a flood of another flow; the release then takes its forced lane cycle
  localparam logic [63:0] PASS_TAKEN = 64'h00;

  task automatic release_race_checks();
    logic [31:0] free [4];
    int          buckets [$];
    int          flow;
    int          flood;
    longint      reset_edge;
    longint      first;
    int          runs;
    int          marks [4];

    marks = '{0, 0, 0, 0};
    post_write(HOP_TOP, CONTROL, 32'h1);
    for (int b = 0; b < 4; b++) begin
      post_write(1 + b, AGE_TICK, 32'h0);
      post_profile(b, 0, 16'h0, 24'h0, 2'd2);
      post_profile(b, 30, 16'h0, 24'hffffff, 2'd0);
    end
    ring_sync();
    for (int b = 0; b < 4; b++) begin
      ring_read(1 + b, FREE_SLOTS, free[b]);
      if (free[b] < 1) begin
        fail($sformatf("bank%0d has no free tarpit slot for the release check", b));
        return;
      end
    end

    for (int b = 0; b < 4; b++) begin
      unused_buckets(b, 2, buckets);
      flow = buckets[0] * 4 + b;
      flood = buckets[1] * 4 + b;
      post_bucket(b, buckets[1], bucket_entry(24'hffffff, 26'h0, 5'd30, 1'b0, 8'h0));
      ring_sync();

      directed_edges.delete();
      stall_edges.delete();
      desc_queue.push_back(tarpit_packet(5, flow, 32'h8000_0000 + b, 32'h9000_0000 + b, FLAG_ACK, TARPIT_ACK,
                                         MASK_REASON_ACK, 0, 0));
      desc_queue.push_back(tarpit_packet(8, flow, 32'h8100_0000, 32'h0, FLAG_RST, TARPIT_ENDED, MASK_REASON_ACK, 0, 0));
      for (int k = 0; k < 48; k++) begin
        if (k == 3)
          desc_queue.push_back(tarpit_packet(0, flow, 32'h8200_0000, 32'h9200_0000, FLAG_SYN, TARPIT_ENDED,
                                             MASK_REASON_ACK, 0, 0));
        else
          desc_queue.push_back(directed(0, make_descriptor(flood, 64 + k, 32'(k), 32'(k), FLAG_ACK, 32'(k)),
                                        CHECK_FIXED, PASS_TAKEN, MASK_REASON_ACK, 0));
      end
      wait_directed($sformatf("release race in bank%0d", b));
      if (directed_edges.size() < 2)
        return;
      reset_edge = directed_edges[1];
      runs = stall_runs(reset_edge, reset_edge + 60, first);
      if (runs != 1)
        fail($sformatf("bank%0d: %0d stalls of desc_ready while a release waited behind a flood, expected %s", b,
                       runs, "its one forced cycle"));
      else if (first - reset_edge < 16 || first - reset_edge > 50)
        fail($sformatf("bank%0d: the release's forced lane cycle came %0d cycles after the reset packet, %s", b,
                       first - reset_edge, "expected 16 to 50"));
      else
        marks[b] = int'(first - reset_edge);
      post_check(1 + b, FREE_SLOTS, free[b], 32'hffffffff, "FREE_SLOTS after a slot was taken and ended by a reset");
      ring_sync();

      // with free lane cycles between the packets, the release takes one of them and forces nothing
      directed_edges.delete();
      stall_edges.delete();
      desc_queue.push_back(tarpit_packet(10, flow, 32'h8300_0000 + b, 32'h9300_0000, FLAG_ACK, TARPIT_ACK,
                                         MASK_REASON_ACK, 0, 0));
      desc_queue.push_back(tarpit_packet(8, flow, 32'h8400_0000, 32'h0, FLAG_RST, TARPIT_ENDED, MASK_REASON_ACK, 0, 0));
      for (int k = 0; k < 40; k++)
        desc_queue.push_back(directed(1, make_descriptor(flood, 64 + k, 32'(k), 32'(k), FLAG_ACK, 32'(k)),
                                      CHECK_FIXED, PASS_TAKEN, MASK_REASON_ACK, 0));
      wait_directed($sformatf("release with free lane cycles in bank%0d", b));
      if (directed_edges.size() >= 2) begin
        runs = stall_runs(directed_edges[1], directed_edges[1] + 100, first);
        if (runs != 0)
          fail($sformatf("bank%0d: %0d forced lane cycles for a release, though the lane had free cycles", b, runs));
      end
      post_check(1 + b, FREE_SLOTS, free[b], 32'hffffffff, "FREE_SLOTS after a release in a free lane cycle");
      ring_sync();

      // four releases queued at once behind a flood all come back
      unused_buckets(b, 6, buckets);
      for (int k = 2; k < 6; k++)
        desc_queue.push_back(tarpit_packet(5, buckets[k] * 4 + b, 32'ha000_0000 + k, 32'hb000_0000, FLAG_ACK,
                                           TARPIT_ACK, MASK_REASON_ACK, 0, 0));
      for (int k = 0; k < 40; k++) begin
        if (k % 4 == 0 && k < 16)
          desc_queue.push_back(tarpit_packet(k == 0 ? 5 : 0, buckets[2 + k / 4] * 4 + b, 32'ha100_0000, 32'h0,
                                             FLAG_RST, TARPIT_ENDED, MASK_REASON_ACK, 0, 0));
        else
          desc_queue.push_back(directed(0, make_descriptor(flood, 64 + k, 32'(k), 32'(k), FLAG_ACK, 32'(k)),
                                        CHECK_FIXED, PASS_TAKEN, MASK_REASON_ACK, 0));
      end
      wait_directed($sformatf("queued releases in bank%0d", b));
      repeat (100) @(posedge clk_core);
      ring_check(1 + b, FREE_SLOTS, free[b], 32'hffffffff, "FREE_SLOTS after four queued releases");
      for (int k = 2; k < 6; k++)
        desc_queue.push_back(tarpit_packet(5, buckets[k] * 4 + b, 32'ha200_0000 + k, 32'hb200_0000, FLAG_ACK,
                                           TARPIT_ACK, MASK_REASON_ACK, 0, 0));
      wait_directed($sformatf("flows back after queued releases in bank%0d", b));
      post_check(1 + b, FREE_SLOTS, free[b] - 4, 32'hffffffff, "FREE_SLOTS after the released flows came back");
    end
    ring_sync();
    $display("release race: forced cycles %0d, %0d, %0d and %0d cycles after the reset packets", marks[0], marks[1],
             marks[2], marks[3]);
  endtask

  // In a bank with every slot free, 256 new flows take the slots in order, lowest first, until the bank is full.
  // Resets then end every slot, and a zero-length packet of each flow passes the lane with its old slot still
  // in the bucket. The same flows over their limit again must take the slots in the same order, so a slot that
  // failed to come back would leave the last flow without one.
  localparam logic [63:0] TARPIT_SLOT = 64'h02;
  localparam logic [63:0] MASK_CODE = 64'h03;

  task automatic slot_order_round(input int bank, input int flows [$], input int buckets [$], input int round);
    int          probes [3];
    logic [63:0] entry;

    for (int k = 0; k < 256; k++)
      desc_queue.push_back(tarpit_packet(4, flows[k], 32'ha000_0000 + 32'(round * 256 + k), 32'ha100_0000 + k,
                                         FLAG_ACK, TARPIT_SLOT, MASK_CODE, 0, 0));
    wait_directed($sformatf("new tarpit flows in slot order, round %0d", round));
    ring_check(1 + bank, FREE_SLOTS, 0, 32'hffffffff, $sformatf("FREE_SLOTS after round %0d of the slot order check",
                                                                 round));
    probes = '{0, 128, 255};
    foreach (probes[i]) begin
      read_bucket(bank, buckets[probes[i]], entry);
      if (!entry[55] || int'(entry[63:56]) != probes[i])
        fail($sformatf("bank%0d, round %0d: new tarpit flow %0d holds flag %0d and slot %0d, expected slot %0d", bank,
                       round, probes[i], entry[55], entry[63:56], probes[i]));
    end
  endtask

  task automatic slot_order_check();
    int          bank;
    int          free;
    int          buckets [$];
    int          flows [$];
    logic [191:0] quiet;

    roomiest_bank(bank, free);
    if (free != 256) begin
      fail($sformatf("no bank has every tarpit slot free for the slot order check (at most %0d)", free));
      return;
    end

    // The refill checks hold the first five unused buckets.
    unused_buckets(bank, 261, buckets);
    if (buckets.size() < 261) begin
      fail($sformatf("bank%0d has only %0d unused buckets for the slot order check", bank, buckets.size()));
      return;
    end
    buckets = buckets[5:$];
    foreach (buckets[i])
      flows.push_back(buckets[i] * 4 + bank);
    tarpit_profile_zero(bank, 16'h0123);

    slot_order_round(bank, flows, buckets, 0);

    // resets end every slot, then each flow passes a zero-length packet
    for (int k = 0; k < 256; k++)
      desc_queue.push_back(tarpit_packet(4, flows[k], 32'ha200_0000 + k, 32'h0, FLAG_RST, TARPIT_ENDED,
                                         MASK_REASON_ACK, 0, 0));
    wait_directed("resets of every tarpit flow");
    repeat (100) @(posedge clk_core);
    ring_check(1 + bank, FREE_SLOTS, 256, 32'hffffffff, "FREE_SLOTS after every slot ended");
    for (int k = 0; k < 256; k++) begin
      quiet = make_descriptor(flows[k], 0, 32'ha300_0000 + k, 32'ha100_0000 + k, FLAG_ACK, 32'(cycle));
      desc_queue.push_back(directed(2, quiet, CHECK_FIXED, PASS_TAKEN, MASK_REASON_ACK, 0));
    end
    wait_directed("zero-length packets of the ended flows");

    slot_order_round(bank, flows, buckets, 1);
    $display("spacing: bank%0d, 256 new flows took the slots in order twice, before and after every slot ended", bank);
  endtask

  // The full verdict of a directed descriptor
  function automatic logic [63:0] verdict_of(logic [191:0] d, logic [1:0] code, logic [1:0] reason, bit ack);
    return {d[146:115], d[26:11], d[10:0], reason, ack, code};
  endfunction

  // corners: in every bank, lengths whose need reaches 2^24 never pass, and one just below it does
  task automatic large_length_checks();
    int           buckets [$];
    int           lengths [8];
    bit           passes [8];
    logic [191:0] d;

    lengths = '{16384, 32768, 49152, 65535, 16383, 1, 0, 16384};
    passes = '{0, 0, 0, 0, 1, 0, 1, 0};
    for (int b = 0; b < 4; b++) begin
      unused_buckets(b, 1, buckets);
      post_profile(b, 28, 16'h0, 24'hffffff, 2'd1);
      post_bucket(b, buckets[0], bucket_entry(24'hffffff, 26'h0, 5'd28, 1'b0, 8'h0));
    end
    ring_sync();
    for (int b = 0; b < 4; b++) begin
      unused_buckets(b, 1, buckets);
      foreach (lengths[k]) begin
        d = make_descriptor(buckets[0] * 4 + b, lengths[k], 32'(k), 32'(b), FLAG_ACK, 32'hbeef_0000 + 32'(16 * b + k));
        desc_queue.push_back(directed(3, d, CHECK_FIXED, verdict_of(d, passes[k] ? 2'd0 : 2'd1, 2'd0, 0),
                                      64'hffffffff_ffffffff, 0));
      end
    end
    wait_verdicts("large lengths");
  endtask

  // spacing: a bucket last updated 2^20 cycles ago refills in full at the lowest rate, and ones last updated
  // 2^24 or 2^25 cycles ago saturate at low, middle and highest rates; the bank's time comes from a bucket
  // the sweeper has visited
  task automatic refill_checks();
    int           buckets [4][$];
    logic [31:0]  low [4];
    logic [31:0]  high [4];
    logic [25:0]  now [4];
    logic [191:0] d;

    for (int b = 0; b < 4; b++) begin
      unused_buckets(b, 5, buckets[b]);
      post_profile(b, 26, 16'h0001, 24'h100000, 2'd1);
      post_profile(b, 27, 16'hffff, 24'hffffff, 2'd1);
      post_profile(b, 25, 16'h0100, 24'hffffff, 2'd1);
      post_profile(b, 24, 16'h0040, 24'hffffff, 2'd1);
      post_bucket(b, buckets[b][0], bucket_entry(24'h0, 26'h0, 5'd26, 1'b0, 8'h0));
    end
    ring_sync();
    repeat (1200) @(posedge clk_core);
    for (int b = 0; b < 4; b++) begin
      post_write(1 + b, BUCKET_INDEX, buckets[b][0]);
      post_write(1 + b, BUCKET_COMMAND, 32'd0);
    end
    ring_sync();
    for (int b = 0; b < 4; b++) begin
      ring_read(1 + b, BUCKET_LOW, low[b]);
      ring_read(1 + b, BUCKET_HIGH, high[b]);
      now[b] = {high[b][17:0], low[b][31:24]};
      if (now[b] == 0)
        fail($sformatf("bank%0d: the sweeper did not visit an idle bucket within 1200 cycles", b));
      post_bucket(b, buckets[b][1], bucket_entry(24'h0, now[b] - 26'h100000, 5'd26, 1'b0, 8'h0));
      post_bucket(b, buckets[b][2], bucket_entry(24'h0, now[b] - 26'h2000000, 5'd27, 1'b0, 8'h0));
      post_bucket(b, buckets[b][3], bucket_entry(24'h0, now[b] - 26'h2000000, 5'd25, 1'b0, 8'h0));
      post_bucket(b, buckets[b][4], bucket_entry(24'h0, now[b] - 26'h1000000, 5'd24, 1'b0, 8'h0));
    end
    ring_sync();
    for (int b = 0; b < 4; b++) begin
      d = make_descriptor(buckets[b][1] * 4 + b, 1024, 32'h1, 32'h2, FLAG_ACK, 32'hfeed_0000 + b);
      desc_queue.push_back(directed(3, d, CHECK_FIXED, verdict_of(d, 2'd0, 2'd0, 0), 64'hffffffff_ffffffff, 0));
      d = make_descriptor(buckets[b][1] * 4 + b, 1, 32'h1, 32'h2, FLAG_ACK, 32'hfeed_0010 + b);
      desc_queue.push_back(directed(3, d, CHECK_FIXED, verdict_of(d, 2'd1, 2'd0, 0), 64'hffffffff_ffffffff, 0));
      d = make_descriptor(buckets[b][2] * 4 + b, 16383, 32'h1, 32'h2, FLAG_ACK, 32'hfeed_0020 + b);
      desc_queue.push_back(directed(3, d, CHECK_FIXED, verdict_of(d, 2'd0, 2'd0, 0), 64'hffffffff_ffffffff, 0));
      d = make_descriptor(buckets[b][3] * 4 + b, 16383, 32'h1, 32'h2, FLAG_ACK, 32'hfeed_0030 + b);
      desc_queue.push_back(directed(3, d, CHECK_FIXED, verdict_of(d, 2'd0, 2'd0, 0), 64'hffffffff_ffffffff, 0));
      d = make_descriptor(buckets[b][4] * 4 + b, 16383, 32'h1, 32'h2, FLAG_ACK, 32'hfeed_0040 + b);
      desc_queue.push_back(directed(3, d, CHECK_FIXED, verdict_of(d, 2'd0, 2'd0, 0), 64'hffffffff_ffffffff, 0));
    end
    wait_verdicts("refill over a long elapsed time");
  endtask

  // A job whose header never comes is dropped after JOB_TIMEOUT x 64 cycles, and its slot returns
  task automatic job_timeout_check();
    int          bank;
    int          free;
    int          buckets [$];
    desc_t       item;
    longint      job_start;
    longint      limit;
    logic [31:0] value;

    roomiest_bank(bank, free);
    if (free < 1) begin
      fail("no free tarpit slot for the job timeout check");
      return;
    end
    unused_buckets(bank, 1, buckets);
    tarpit_profile_zero(bank, 16'h0400);
    ring_write(HOP_ACK, JOB_TIMEOUT, 32'd6);
    limit = 6 * 64;

    directed_edges.delete();
    item = tarpit_packet(2, buckets[0] * 4 + bank, 32'h0bad_0000, 32'h0bad_1000, FLAG_ACK, TARPIT_ACK,
                         MASK_REASON_ACK, 0, 0);
    item.withhold = 1;
    desc_queue.push_back(item);
    wait_verdicts("job timeout");
    if (directed_edges.size() != 1)
      return;
    job_start = directed_edges[0] + 14;
    ring_read(HOP_ACK, TIMEOUT_COUNT, value);
    if (cycle < job_start + limit) begin
      if (value != expected_timeouts)
        fail($sformatf("TIMEOUT_COUNT is %0d before the job has waited JOB_TIMEOUT x 64 cycles", value));
    end else begin
      note("the early TIMEOUT_COUNT read finished too late to bound the timeout from below");
    end
    while (cycle < job_start + limit + 66 + 16)
      @(posedge clk_core);
    expected_timeouts++;
    post_check(HOP_ACK, TIMEOUT_COUNT, expected_timeouts, 32'hffffffff, "TIMEOUT_COUNT after the job timeout");
    post_check(HOP_TOP, HEADER_CREDITS, 64, 32'hffffffff, "HEADER_CREDITS after the job timeout");
    ring_sync();
  endtask

  // More than 65,536 jobs whose headers never come, so that TIMEOUT_COUNT must carry into its upper half. Four
  // tarpitted flows in each bank take turns, so each bank's unit is free for every packet.
  task automatic timeout_carry_check();
    localparam int JOBS = 65600;
    int          buckets [4][$];
    int          flows [$];
    int          requests_before;
    int          jobs;
    int          k;
    desc_t       item;

    for (int b = 0; b < 4; b++) begin
      unused_buckets(b, 4, buckets[b]);
      tarpit_profile_zero(b, 16'h0400);
    end
    for (int n = 0; n < 4; n++)
      for (int b = 0; b < 4; b++)
        flows.push_back(buckets[b][n] * 4 + b);
    ring_write(HOP_ACK, JOB_TIMEOUT, 32'd1);
    watchdog_cycles += 4 * JOBS;

    requests_before = tally.ack_requests;
    k = 0;
    while (tally.ack_requests - requests_before < JOBS) begin
      while (desc_queue.size() < 32) begin
        item = tarpit_packet(0, flows[k % flows.size()], 32'hb000_0000 + k, 32'hb100_0000, FLAG_ACK, TARPIT_SLOT,
                             MASK_CODE, 0, 0);
        item.withhold = 1;
        desc_queue.push_back(item);
        k++;
      end
      @(posedge clk_core);
    end
    wait_directed("jobs without headers");
    jobs = tally.ack_requests - requests_before;
    repeat (64 + 66 + 200) @(posedge clk_core);
    expected_timeouts += jobs;
    $display("headers: %0d jobs of %0d tarpit packets timed out without their headers", jobs, k);
  endtask

  // ageing, in every bank: under a flood of one tarpitted flow the unit is wanted in every cycle, so each walk
  // step waits until it is forced after 64 cycles. With 33 slots in use a walk outlasts two 1,024-cycle ticks, so
  // the second walk must follow the first at once. A forced step shows in the verdicts as four or more busy
  // packets in a row.
  task automatic forced_walk_checks();
    for (int b = 0; b < 4; b++)
      forced_walk_check(b);
  endtask

  task automatic forced_walk_check(input int bank);
    localparam int IDLE_FLOWS = 32;
    localparam int FLOOD_LENGTH = 9000;
    logic [31:0] free;
    int          buckets [$];
    int          sent_before;
    int          busy_run;
    int          widest;
    int          narrowest;
    longint      steps [$];
    logic [31:0] value;

    ring_read(1 + bank, FREE_SLOTS, free);
    if (free < IDLE_FLOWS + 1) begin
      fail($sformatf("bank%0d has %0d free tarpit slots, the forced walk check needs %0d", bank, free,
                     IDLE_FLOWS + 1));
      return;
    end
    unused_buckets(bank, IDLE_FLOWS + 1, buckets);
    tarpit_profile_zero(bank, 16'h0200);
    ring_write(1 + bank, AGE_LIMIT, 32'd2);

    // idle flows, one slot each
    for (int k = 1; k <= IDLE_FLOWS; k++)
      desc_queue.push_back(tarpit_packet(5, buckets[k] * 4 + bank, 32'hc000_0000 + k, 32'hd000_0000 + k, FLAG_ACK,
                                         TARPIT_ACK, MASK_REASON_ACK, 0, 0));
    wait_directed($sformatf("idle tarpit flows in bank%0d", bank));
    ring_check(1 + bank, FREE_SLOTS, free - IDLE_FLOWS, 32'hffffffff, "FREE_SLOTS after the idle tarpit flows");

    // The flood flow may get an ACK, a busy unit or no header credit, so only the code is checked. Ageing is
    // switched on once the flood has started, so that the first walk cannot run ahead of it.
    directed_verdicts.delete();
    directed_edges.delete();
    sent_before = desc_sent;
    for (int k = 0; k < FLOOD_LENGTH; k++)
      desc_queue.push_back(tarpit_packet(k == 0 ? 2 : 0, buckets[0] * 4 + bank, 32'he000_0000 + k, 32'hf000_0000,
                                         FLAG_ACK, 64'h02, 64'h03, 0, 0));
    while (desc_sent == sent_before)
      @(posedge clk_core);
    ring_write(1 + bank, AGE_TICK, 32'd2);

    // the second walk has aged out every idle flow well before the flood ends
    while (desc_sent - sent_before < 7500)
      @(posedge clk_core);
    ring_read(1 + bank, FREE_SLOTS, value);
    note($sformatf("bank%0d: FREE_SLOTS read %0d descriptors into the flood", bank, desc_sent - sent_before));
    if (desc_queue.size() == 0)
      fail($sformatf("bank%0d: the flood ended before FREE_SLOTS was read in the forced walk check", bank));
    else if (value + 1 < free)
      fail($sformatf("bank%0d: FREE_SLOTS is %0d during a tarpit flood with ageing, expected at least %0d: %s", bank,
                     value, free - 1, "the walks did not take the unit after waiting 64 cycles"));
    wait_directed($sformatf("tarpit flood with ageing in bank%0d", bank));
    ring_write(1 + bank, AGE_TICK, 32'd0);

    // Forced steps
    busy_run = 0;
    foreach (directed_verdicts[i]) begin
      busy_run = directed_verdicts[i][4:3] == 2'd1 ? busy_run + 1 : 0;
      if (busy_run == 4)
        steps.push_back(directed_edges[i]);
    end
    if (steps.size() < 2 * (IDLE_FLOWS + 1)) begin
      fail($sformatf("bank%0d: %0d forced walk steps during the tarpit flood, expected at least %0d", bank,
                     steps.size(), 2 * (IDLE_FLOWS + 1)));
      return;
    end

    // Between the two walks the pointer only runs over the free slots, some 290 cycles in all. Each forced step
    // has waited 64 cycles since the one before it.
    widest = 0;
    narrowest = FLOOD_LENGTH;
    for (int k = 1; k < 2 * (IDLE_FLOWS + 1); k++) begin
      if (int'(steps[k] - steps[k - 1]) > widest)
        widest = int'(steps[k] - steps[k - 1]);
      if (int'(steps[k] - steps[k - 1]) < narrowest)
        narrowest = int'(steps[k] - steps[k - 1]);
    end
    if (narrowest < 64)
      fail($sformatf("bank%0d: forced walk steps only %0d cycles apart, expected a wait of 64 cycles before each",
                     bank, narrowest));
    if (widest > 450)
      fail($sformatf("bank%0d: %0d cycles between two forced walk steps, so the tick during the first walk %s", bank,
                     widest, "did not start the second at once"));
    $display("ageing: bank%0d, %0d forced walk steps during the flood, %0d to %0d cycles apart in the first two walks",
             bank, steps.size(), narrowest, widest);
  endtask

  // Forced lane cycles seen on desc_ready between two edges, as runs of stalled cycles
  function automatic int stall_runs(longint from, longint to, output longint first);
    int     runs;
    longint previous;
    runs = 0;
    first = -1;
    previous = -10;
    foreach (stall_edges[i]) begin
      if (stall_edges[i] < from || stall_edges[i] > to)
        continue;
      if (stall_edges[i] != previous + 1) begin
        runs++;
        if (first < 0)
          first = stall_edges[i];
      end
      previous = stall_edges[i];
    end
    return runs;
  endfunction

  // Back-to-back frames, then bucket commands to a flooded bank
  task automatic ring_busy_checks();
    logic [63:0] frames [$];
    logic [63:0] back [$];
    int          statuses [$];
    int          status;
    logic [31:0] value;
    logic [31:0] age_limits [4];
    int          buckets [$];
    int          bank;
    int          hop;
    logic [63:0] entry;
    logic [63:0] entries [3];
    int          indexes [3];
    logic [31:0] commands [3];
    string       names [3];
    longint      sent_cycle;
    longint      done_cycle;
    longint      switch_sent;
    longint      switch_done;
    longint      first;
    int          runs;
    int          serial;
    int          polls;
    logic [63:0] returned;
    int          count;
    bit          exempt;
    logic [63:0] time_mask;

    bank = 2;
    hop = 1 + bank;

    // a second access to a node that still holds one is refused and lost
    frames = '{make_frame(hop, COMMAND_WRITE, PROFILE_RATE, 32'h1111),
               make_frame(hop, COMMAND_WRITE, PROFILE_RATE, 32'h2222),
               make_frame(hop, COMMAND_RESULT, PROFILE_RATE, 32'h0)};
    ring_exchange(frames, back, statuses);
    if (statuses[0] != STATUS_ACCEPTED || statuses[1] != STATUS_BUSY)
      fail($sformatf("two writes back to back to one node came back %0d and %0d, expected accepted and busy",
                     statuses[0], statuses[1]));
    ring_access(hop, COMMAND_RESULT, PROFILE_RATE, 32'h0, status, value);
    ring_check(hop, PROFILE_RATE, 32'h1111, 32'hffffffff, "PROFILE_RATE after two writes back to back");

    frames = '{make_frame(hop, COMMAND_READ, PROFILE_RATE, 32'h0),
               make_frame(hop, COMMAND_WRITE, PROFILE_RATE, 32'h3333)};
    ring_exchange(frames, back, statuses);
    if (statuses[0] != STATUS_ACCEPTED || statuses[1] != STATUS_BUSY)
      fail($sformatf("a read and a write back to back to one node came back %0d and %0d, expected accepted and busy",
                     statuses[0], statuses[1]));
    ring_access(hop, COMMAND_RESULT, PROFILE_RATE, 32'h0, status, value);
    if (status != STATUS_DONE || value !== 32'h1111)
      fail($sformatf("result of a read followed by a refused write: status %0d data %08h, expected 3 and 00001111",
                     status, value));

    // writes to four nodes back to back are all taken
    for (int b = 0; b < 4; b++)
      ring_read(1 + b, AGE_LIMIT, age_limits[b]);
    frames.delete();
    for (int b = 0; b < 4; b++)
      frames.push_back(make_frame(1 + b, COMMAND_WRITE, AGE_LIMIT, 32'h40 + b));
    ring_exchange(frames, back, statuses);
    for (int b = 0; b < 4; b++) begin
      if (statuses[b] != STATUS_ACCEPTED)
        fail($sformatf("write to bank%0d among four back to back came back with status %0d", b, statuses[b]));
      ring_access(1 + b, COMMAND_RESULT, AGE_LIMIT, 32'h0, status, value);
      if (status != STATUS_DONE)
        fail($sformatf("write to bank%0d among four back to back finished with status %0d", b, status));
      post_check(1 + b, AGE_LIMIT, 32'h40 + b, 32'hffffffff, "AGE_LIMIT written among four frames back to back");
      post_write(1 + b, AGE_LIMIT, age_limits[b]);
    end

    // flood one bucket; meanwhile write another bucket of the bank, read it, then change the flooded one's profile
    unused_buckets(bank, 2, buckets);
    post_profile(bank, 30, 16'h0, 24'hffffff, 2'd0);
    post_profile(bank, 31, 16'h0, 24'hffffff, 2'd3);
    entry = bucket_entry(24'h3fffff, 26'h0, 5'd30, 1'b0, 8'h0);
    post_bucket(bank, buckets[0], entry);
    ring_sync();
    flood_tokens = entry[23:0];
    flood_switched = 0;
    flood_switch_edge = -1;
    flood_verdicts = 0;
    for (int k = 0; k < 7000; k++)
      desc_queue.push_back(directed(k == 0 ? 2 : 0, make_descriptor(buckets[0] * 4 + bank, (k * 7) % 23, 32'(k),
                                                                    32'(k * 3), FLAG_ACK, 32'(k)),
                                    CHECK_FLOOD, 0, 0, 0));
    while (desc_queue.size() > 6900)
      @(posedge clk_core);
    stall_edges.delete();

    entries[0] = bucket_entry(24'h0abcde, 26'h2a5a5a5, 5'd17, 1'b0, 8'h0);
    entries[1] = 0;
    entries[2] = bucket_entry(24'h123456, 26'h0, 5'd31, 1'b0, 8'h0);
    indexes = '{buckets[1], buckets[1], buckets[0]};
    commands = '{32'd1, 32'd0, 32'd1};
    names = '{"bucket write", "bucket read", "profile change of the flooded bucket"};
    for (int step = 0; step < 3; step++) begin
      post_write(hop, BUCKET_INDEX, indexes[step]);
      post_write(hop, BUCKET_LOW, entries[step][31:0]);
      post_write(hop, BUCKET_HIGH, entries[step][63:32]);
      ring_sync();

      // the command, timed from its frame leaving the host
      frames = '{make_frame(hop, COMMAND_WRITE, BUCKET_COMMAND, commands[step]),
                 make_frame(hop, COMMAND_RESULT, BUCKET_COMMAND, 32'h0)};
      @(posedge clk_ring);
      u_ring.send(frames, serial);
      while (!u_ring.frame_sent(serial))
        @(posedge clk_core);
      sent_cycle = cycle;
      u_ring.collect(serial, returned, count, exempt);
      if (check_return(frames[0], returned, count, exempt) != STATUS_ACCEPTED)
        fail($sformatf("%s during a flood was not accepted", names[step]));
      u_ring.collect(serial + 1, returned, count, exempt);
      status = check_return(frames[1], returned, count, exempt);
      polls = 0;
      while (status == STATUS_PENDING && polls < 100) begin
        ring_access(hop, COMMAND_RESULT, BUCKET_COMMAND, 32'h0, status, value);
        polls++;
      end
      done_cycle = cycle;
      if (status != STATUS_DONE)
        fail($sformatf("%s during a flood finished with status %0d", names[step], status));

      // exactly one forced lane cycle, after the command has waited 64 cycles
      runs = stall_runs(sent_cycle, done_cycle, first);
      if (runs != 1)
        fail($sformatf("%s during a flood: %0d stalls of desc_ready, expected the one forced lane cycle",
                       names[step], runs));
      else if (first - sent_cycle < 64 || first - sent_cycle > 160)
        fail($sformatf("%s during a flood: the forced lane cycle came %0d cycles after the frame, expected 64 to 160",
                       names[step], first - sent_cycle));
      if (done_cycle - sent_cycle > 400)
        fail($sformatf("%s during a flood took %0d cycles to finish (bound 400)", names[step],
                       done_cycle - sent_cycle));
      if (step == 1) begin
        post_check(hop, BUCKET_LOW, entries[0][31:0], 32'hffffffff, "bucket written during a flood, low word");
        post_check(hop, BUCKET_HIGH, entries[0][63:32], 32'hffffffff, "bucket written during a flood, high word");
        ring_sync();
      end
      if (step == 2) begin
        switch_sent = sent_cycle;
        switch_done = done_cycle;
      end
    end
    // a ring reset while a bucket command waits for the flooded lane: the command is lost, the node recovers
    frames = '{make_frame(hop, COMMAND_WRITE, BUCKET_COMMAND, 32'd0)};
    @(posedge clk_ring);
    u_ring.send(frames, serial);
    while (!u_ring.frame_sent(serial))
      @(posedge clk_ring);
    repeat (hop + 2) @(posedge clk_ring);
    rst_ring_n <= 0;
    repeat (4) @(posedge clk_ring);
    rst_ring_n <= 1;
    u_ring.collect(serial, returned, count, exempt);
    u_ring.idle(4);
    ring_expect(make_frame(hop, COMMAND_RESULT, 16'h0, 32'h0), STATUS_FAILED,
                "result after a ring reset caught a bucket command waiting for the lane");
    ring_check(hop, BUCKET_INDEX, indexes[2], 32'hffffffff, "BUCKET_INDEX after a ring reset during a bucket command");
    ring_write(hop, BUCKET_LOW, 32'h0);

    if (desc_queue.size() == 0)
      fail("the flood ended before the ring commands had finished");
    wait_verdicts("flood");

    if (!flood_switched)
      fail("no flood packet saw the bucket's new profile");
    else if (flood_switch_edge < switch_sent || flood_switch_edge > switch_done)
      fail($sformatf("the flood took the new profile from the descriptor of cycle %0d, outside the write (%0d to %0d)",
                     flood_switch_edge, switch_sent, switch_done));
    if (flood_verdicts != 7000)
      fail($sformatf("%0d flood verdicts, expected 7000", flood_verdicts));

    // the bucket keeps its new profile and tokens: drop-all never subtracts
    read_bucket(bank, buckets[0], entry);
    time_mask = {8'hff, 1'b1, 5'h1f, 26'h0, 24'hffffff};
    if ((entry & time_mask) !== (entries[2] & time_mask))
      fail($sformatf("flooded bucket reads back %016h after the flood, expected %016h apart from its time", entry,
                     entries[2]));
  endtask

  // A ring reset catches a bucket command of bank2 while it waits for the flooded lane, and the first write after
  // the reset is sent as early as the node takes frames. The node must accept it and carry it out. The command
  // still finishes in the lane some 75 cycles after it started, close to that write's byte 1, so an answer of the
  // cancelled command that leaked through the crossing would turn the write away as busy. Only some phases of
  // the two clocks show such a leak, so each trial starts at its own phase of clk_ring within clk_core.
  task automatic reset_ring_waiting_command_check();
    localparam int TRIALS = 32;
    localparam int FLOOD_LENGTH = 400;
    int          bank;
    int          hop;
    int          buckets [$];
    int          serial;
    int          later;
    logic [63:0] frames [$];
    logic [63:0] returned;
    int          count;
    bit          exempt;
    int          status;
    int          polls;
    logic [31:0] value;
    logic [31:0] index;
    int          taken;
    real         phase;
    logic [191:0] d;

    bank = 2;
    hop = 1 + bank;
    unused_buckets(bank, 3, buckets);
    taken = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      index = 32'(trial % 31 + 1);

      // a clk_ring edge at this trial's phase of clk_core
      phase = period_ns * trial / TRIALS;
      do
        @(posedge clk_ring);
      while ($realtime - core_edge_time < phase || $realtime - core_edge_time >= phase + 2.0 * period_ns / TRIALS);

      // flood, then the command
      for (int k = 0; k < FLOOD_LENGTH; k++) begin
        d = make_descriptor(buckets[2] * 4 + bank, 0, 32'(k), 32'(k), FLAG_ACK, 32'(trial * FLOOD_LENGTH + k));
        desc_queue.push_back(directed(k == 0 ? 2 : 0, d, CHECK_FIXED, PASS_TAKEN, MASK_REASON_ACK, 0));
      end
      repeat (4) @(posedge clk_ring);
      u_ring.send('{make_frame(hop, COMMAND_WRITE, BUCKET_COMMAND, 32'd0)}, serial);
      while (!u_ring.frame_sent(serial))
        @(posedge clk_ring);

      // the reset, one clk_ring cycle after the command crossed into clk_core
      repeat (hop - 1) @(posedge clk_ring);
      rst_ring_n <= 0;
      repeat (4) @(posedge clk_ring);
      rst_ring_n <= 1;
      repeat (2) @(posedge clk_ring);
      frames = '{make_frame(hop, COMMAND_WRITE, PROFILE_INDEX, index)};
      u_ring.send(frames, later);
      u_ring.collect(serial, returned, count, exempt);
      u_ring.collect(later, returned, count, exempt);
      if (desc_queue.size() == 0)
        fail($sformatf("trial %0d: the flood of bank%0d ended before the write after the ring reset", trial, bank));

      // A frame this early may still be dropped whole, but one that was taken must be accepted and done.
      if (count == 8) begin
        taken++;
        status = check_return(frames[0], returned, count, 0);
        if (status != STATUS_ACCEPTED) begin
          fail($sformatf("trial %0d: the first write to bank%0d after a ring reset that caught a bucket command %s %0d",
                         trial, bank, "came back with status", status));
        end else begin
          status = STATUS_PENDING;
          polls = 0;
          while (status == STATUS_PENDING && polls < 50) begin
            ring_access(hop, COMMAND_RESULT, PROFILE_INDEX, 32'h0, status, value);
            polls++;
          end
          if (status != STATUS_DONE || value !== 32'h0)
            fail($sformatf("trial %0d: the write after a ring reset that caught a bucket command finished with %s",
                           trial, $sformatf("status %0d and data %08h, expected done and 0", status, value)));
          ring_check(hop, PROFILE_INDEX, index, 32'hffffffff, "PROFILE_INDEX written after a ring reset");
        end
      end else if (count != 0) begin
        fail($sformatf("trial %0d: a frame sent just after the ring reset came back with %0d of its 8 bytes", trial,
                       count));
      end
      wait_verdicts($sformatf("flood of bank%0d across a ring reset", bank));
    end
    ring_write(hop, PROFILE_INDEX, 32'd0);
    if (taken < TRIALS / 2)
      fail($sformatf("only %0d of %0d writes sent just after a ring reset were taken", taken, TRIALS));
    $display("ring_busy: %0d of %0d writes just after a ring reset that caught a bucket command were taken", taken,
             TRIALS);
  endtask

  // Result frames that meet the end of a read. With the clocks at a fixed phase, a read on an idle node ends in the
  // same clk_ring cycle after its frame every time. Each trial posts the read, then 0 to 8 idle cycles and result
  // frames back to back, so over nine trials byte 1 of one result frame arrives in the first cycle after the read
  // has ended. That frame is the first to report done, one frame earlier than with one idle cycle fewer, and it
  // must carry the read's data like every later one.
  task automatic result_edge_checks();
    localparam int PHASES = 2;
    localparam int GAPS = 9;
    localparam int TRAIN = 4;
    logic [15:0] address;
    logic [31:0] saved;
    logic [31:0] expected;
    logic [63:0] read_frame;
    logic [63:0] frames [$];
    logic [63:0] returned;
    int          count;
    bit          exempt;
    int          serial;
    int          first;
    int          status;
    int          first_done;
    int          previous_done;
    int          meetings;
    real         phase;

    for (int hop = 0; hop < 6; hop++) begin
      if (hop == HOP_TOP)
        address = CONTROL;
      else if (hop == HOP_ACK)
        address = JOB_TIMEOUT;
      else
        address = BUCKET_LOW;
      ring_read(hop, address, saved);
      expected = saved;
      if (hop != HOP_TOP && hop != HOP_ACK) begin
        expected = {8'ha0 + 8'(hop), 24'h5a3c96};
        ring_write(hop, address, expected);
      end
      if (expected == 32'h0)
        fail($sformatf("hop %0d address %04h reads 0, so a result frame's data can't tell done from pending", hop,
                       address));

      meetings = 0;
      for (int p = 0; p < PHASES; p++) begin
        phase = period_ns * p / PHASES;
        previous_done = -1;
        for (int gap = 0; gap < GAPS; gap++) begin
          // a clk_ring edge at this phase of clk_core
          do
            @(posedge clk_ring);
          while ($realtime - core_edge_time < phase || $realtime - core_edge_time >= phase + period_ns / 32.0);

          read_frame = make_frame(hop, COMMAND_READ, address, 32'h0);
          frames.delete();
          for (int f = 0; f < TRAIN; f++)
            frames.push_back(make_frame(hop, COMMAND_RESULT, address, 32'h0));
          u_ring.send('{read_frame}, serial);
          u_ring.send_idle(gap);
          u_ring.send(frames, first);

          u_ring.collect(serial, returned, count, exempt);
          status = check_return(read_frame, returned, count, exempt);
          if (status != STATUS_ACCEPTED)
            fail($sformatf("hop %0d: read ahead of a result train came back with status %0d", hop, status));
          first_done = TRAIN;
          for (int f = 0; f < TRAIN; f++) begin
            u_ring.collect(first + f, returned, count, exempt);
            status = check_return(frames[f], returned, count, exempt);
            if (status == STATUS_DONE) begin
              if (first_done == TRAIN)
                first_done = f;
              if (returned[31:0] !== expected)
                fail($sformatf("hop %0d, %0d idle cycles: result frame %0d reported done with data %08h, read %08h",
                               hop, gap, f, returned[31:0], expected));
            end else if (status == STATUS_PENDING) begin
              if (first_done < TRAIN)
                fail($sformatf("hop %0d, %0d idle cycles: result frame %0d reported pending after frame %0d was done",
                               hop, gap, f, first_done));
              else if (returned[31:0] !== 32'h0)
                fail($sformatf("hop %0d, %0d idle cycles: result frame %0d reported pending with data %08h", hop,
                               gap, f, returned[31:0]));
            end else begin
              fail($sformatf("hop %0d, %0d idle cycles: result frame %0d of a read came back with status %0d", hop,
                             gap, f, status));
            end
          end
          if (first_done == TRAIN)
            fail($sformatf("hop %0d, %0d idle cycles: the read had not finished by the last of %0d result frames", hop,
                           gap, TRAIN));
          if (previous_done >= 0 && first_done < previous_done)
            meetings++;
          previous_done = first_done;
        end
      end
      $display("ring_busy: hop %0d, result byte 1 met the end of a read in %0d of %0d phases", hop, meetings, PHASES);
      if (meetings == 0)
        fail($sformatf("hop %0d: no trial put byte 1 of a result frame in the first cycle after a read had ended", hop));
      if (hop != HOP_TOP && hop != HOP_ACK)
        ring_write(hop, address, saved);
    end
  endtask

  // Every register's reset value, its writable bits, unused addresses and malformed frames
  typedef struct {
    int          hop;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] mask;
  } register_t;

  // Every register with a reset value
  function automatic void reset_value_list(output register_t list [$]);
    list = '{'{HOP_TOP, CONTROL, 32'h1, 0}, '{HOP_TOP, DESC_COUNT, 32'h0, 0}, '{HOP_TOP, VERDICT_COUNT, 32'h0, 0},
             '{HOP_TOP, ACK_REQUEST_COUNT, 32'h0, 0}, '{HOP_TOP, ACK_DENIED_COUNT, 32'h0, 0},
             '{HOP_TOP, HEADER_CREDITS, 32'd64, 0}, '{HOP_ACK, JOB_TIMEOUT, 32'd64, 0}, '{HOP_ACK, ACK_COUNT, 32'h0, 0},
             '{HOP_ACK, MISMATCH_COUNT, 32'h0, 0}, '{HOP_ACK, TIMEOUT_COUNT, 32'h0, 0},
             '{HOP_ACK, PASSED_COUNT, 32'h0, 0}};
    for (int b = 0; b < 4; b++) begin
      list.push_back('{1 + b, TARPIT_WINDOW, 32'h400, 0});
      list.push_back('{1 + b, RETRY_LIMIT, 32'd3, 0});
      list.push_back('{1 + b, AGE_TICK, 32'd0, 0});
      list.push_back('{1 + b, AGE_LIMIT, 32'd4, 0});
      list.push_back('{1 + b, FREE_SLOTS, 32'd256, 0});
      list.push_back('{1 + b, PASS_COUNT, 32'd0, 0});
      list.push_back('{1 + b, DROP_COUNT, 32'd0, 0});
      list.push_back('{1 + b, TARPIT_COUNT, 32'd0, 0});
      list.push_back('{1 + b, SKIP_COUNT, 32'd0, 0});
      list.push_back('{1 + b, BUCKET_INDEX, 32'd0, 0});
      list.push_back('{1 + b, BUCKET_LOW, 32'd0, 0});
      list.push_back('{1 + b, BUCKET_HIGH, 32'd0, 0});
      list.push_back('{1 + b, PROFILE_INDEX, 32'd0, 0});
      list.push_back('{1 + b, PROFILE_RATE, 32'd0, 0});
      list.push_back('{1 + b, PROFILE_BURST, 32'd0, 0});
      list.push_back('{1 + b, PROFILE_ACTION, 32'd0, 0});
    end
  endfunction

  // corners: every writable register away from its reset value, then a core reset brings all of them back
  task automatic reset_clears_registers();
    register_t   list [$];
    logic [63:0] frames [$];
    reset_value_list(list);
    foreach (list[i])
      post_write(list[i].hop, list[i].address, ~list[i].value);
    ring_sync();
    core_reset(8);

    // writes that reach bank1 and bank0 during their memory initialisation are refused
    frames = '{make_frame(2, COMMAND_WRITE, PROFILE_INDEX, 32'd7), make_frame(1, COMMAND_WRITE, PROFILE_INDEX, 32'd7)};
    ring_expect_all(frames, '{STATUS_BUSY, STATUS_BUSY}, "during the memory initialisation after a core reset");
    repeat (140) @(posedge clk_core);
    foreach (list[i])
      post_check(list[i].hop, list[i].address, list[i].value, 32'hffffffff, "reset value after a core reset");
    ring_sync();
  endtask

  task automatic register_checks();
    register_t   reset_values [$];
    register_t   writable [$];
    register_t   read_only [$];
    register_t   aliases [$];
    logic [15:0] unused_top [$];
    logic [15:0] unused_bank [$];
    logic [15:0] unused_ack [$];
    logic [31:0] lanes;
    logic [31:0] value;
    logic [31:0] patterns [3];
    logic [63:0] written;
    logic [63:0] time_mask;
    logic [7:0]  bytes [$];
    int          serial;
    logic [63:0] returned;
    int          count;
    bit          exempt;
    int          status;
    logic [63:0] frames [$];
    logic [63:0] back [$];
    int          statuses [$];
    int          expected [$];

    // results before any access, no-operation frames and frames for no node
    frames.delete();
    expected.delete();
    for (int hop = 0; hop < 6; hop++) begin
      frames.push_back(make_frame(hop, COMMAND_RESULT, 16'h0, 32'h0));
      expected.push_back(STATUS_FAILED);
      frames.push_back(make_frame(hop, COMMAND_NOP, 16'h1234 + 16'(hop), 32'hc0ffee00 + hop));
      expected.push_back(STATUS_ACCEPTED);
      frames.push_back(make_frame(hop, COMMAND_RESULT, 16'h0, 32'h0));
      expected.push_back(STATUS_FAILED);
    end
    frames.push_back(make_frame(6, COMMAND_WRITE, CONTROL, 32'h0));
    frames.push_back(make_frame(7, COMMAND_READ, CONTROL, 32'h0));
    frames.push_back(make_frame(100, COMMAND_WRITE, CONTROL, 32'h0));
    frames.push_back(make_frame(255, COMMAND_RESULT, CONTROL, 32'h0));
    repeat (4)
      expected.push_back(STATUS_NONE);
    ring_exchange(frames, back, statuses);
    foreach (frames[i])
      if (statuses[i] != expected[i])
        fail($sformatf("frame (%s) came back with status %0d, expected %0d", frame_text(frames[i]), statuses[i],
                       expected[i]));

    // reset values
    reset_value_list(reset_values);
    foreach (reset_values[i])
      post_check(reset_values[i].hop, reset_values[i].address, reset_values[i].value, 32'hffffffff,
                 "reset value");
    ring_sync();
    ring_read(HOP_ACK, LANES, lanes);
    if (lanes < 1 || lanes > 4)
      fail($sformatf("LANES reads %08h, expected 1 to 4", lanes));

    // writable bits: the value field holds the reset value, the mask the bits that exist
    writable = '{'{HOP_TOP, CONTROL, 32'h1, 32'h1}, '{1, TARPIT_WINDOW, 32'h400, 32'hffff},
                 '{1, RETRY_LIMIT, 32'd3, 32'hff}, '{1, AGE_TICK, 32'd0, 32'hffff}, '{1, AGE_LIMIT, 32'd4, 32'hff},
                 '{1, BUCKET_INDEX, 32'd0, 32'h1ff}, '{1, BUCKET_LOW, 32'd0, 32'hffffffff},
                 '{1, BUCKET_HIGH, 32'd0, 32'hffffffff}, '{1, PROFILE_INDEX, 32'd0, 32'h1f},
                 '{1, PROFILE_RATE, 32'd0, 32'hffff}, '{1, PROFILE_BURST, 32'd0, 32'hffffff},
                 '{1, PROFILE_ACTION, 32'd0, 32'h3}, '{2, TARPIT_WINDOW, 32'h400, 32'hffff},
                 '{3, RETRY_LIMIT, 32'd3, 32'hff}, '{4, AGE_LIMIT, 32'd4, 32'hff},
                 '{HOP_ACK, JOB_TIMEOUT, 32'd64, 32'hffff}};
    patterns = '{32'hffffffff, 32'h5a5a_a5a5, 32'h0};
    foreach (writable[i]) begin
      foreach (patterns[k]) begin
        post_write(writable[i].hop, writable[i].address, patterns[k]);
        post_check(writable[i].hop, writable[i].address, patterns[k] & writable[i].mask, 32'hffffffff,
                   $sformatf("after writing %08h", patterns[k]));
      end
      post_write(writable[i].hop, writable[i].address, writable[i].value);
    end
    ring_sync();

    // read-only registers ignore writes
    read_only = '{'{HOP_TOP, DESC_COUNT, 32'h0, 32'hffffffff}, '{HOP_TOP, HEADER_CREDITS, 32'd64, 32'h0},
                  '{1, FREE_SLOTS, 32'd256, 32'h0}, '{1, PASS_COUNT, 32'd0, 32'h5}, '{2, SKIP_COUNT, 32'd0, 32'h7},
                  '{HOP_ACK, LANES, lanes, 32'h7}, '{HOP_ACK, ACK_COUNT, 32'h0, 32'h3}};
    foreach (read_only[i]) begin
      post_write(read_only[i].hop, read_only[i].address, read_only[i].mask);
      post_check(read_only[i].hop, read_only[i].address, read_only[i].value, 32'hffffffff,
                 "read-only register after a write");
    end
    ring_sync();

    // unused addresses read 0 and change nothing
    unused_top = '{16'h0006, 16'h0007, 16'h0010, 16'h0100, 16'h8000, 16'hffff};
    unused_bank = '{16'h0009, 16'h000f, 16'h0014, 16'h0017, 16'h001d, 16'h001f, 16'h0020, 16'h0030, 16'h0110,
                    16'h8011, 16'hffff};
    unused_ack = '{16'h0006, 16'h0007, 16'h0010, 16'h0101, 16'h8001, 16'hffff};
    foreach (unused_top[i])
      unused_address(HOP_TOP, unused_top[i]);
    foreach (unused_bank[i])
      unused_address(1, unused_bank[i]);
    foreach (unused_ack[i])
      unused_address(HOP_ACK, unused_ack[i]);
    foreach (reset_values[i])
      if (reset_values[i].hop <= 1 || reset_values[i].hop == HOP_ACK)
        post_check(reset_values[i].hop, reset_values[i].address, reset_values[i].value, 32'hffffffff,
                   "register after writes to unused addresses");
    ring_sync();

    // every address bit above a node's registers is decoded: a register with one more bit set is unused
    aliases = '{'{HOP_TOP, CONTROL, 32'h1, 3}, '{HOP_TOP, HEADER_CREDITS, 32'd64, 3}, '{HOP_ACK, JOB_TIMEOUT, 32'd64, 3},
                '{HOP_ACK, LANES, lanes, 3}};
    for (int b = 0; b < 4; b++) begin
      aliases.push_back('{1 + b, TARPIT_WINDOW, 32'h400, 5});
      aliases.push_back('{1 + b, FREE_SLOTS, 32'd256, 5});
    end
    foreach (aliases[i]) begin
      for (int k = aliases[i].mask; k < 16; k++) begin
        post_check(aliases[i].hop, aliases[i].address | 16'(1 << k), 32'h0, 32'hffffffff, "register alias");
        if (aliases[i].address != FREE_SLOTS && aliases[i].address != HEADER_CREDITS && aliases[i].address != LANES)
          post_write(aliases[i].hop, aliases[i].address | 16'(1 << k), 32'hffffffff);
      end
      post_check(aliases[i].hop, aliases[i].address, aliases[i].value, 32'hffffffff,
                 "register after writes to its aliases");
    end
    ring_sync();

    // profile and bucket commands in every bank; a bucket read returns the entry before any refill, so
    // only its time may have moved since the write
    time_mask = {8'hff, 1'b1, 5'h1f, 26'h0, 24'hffffff};
    for (int b = 0; b < 4; b++) begin
      post_profile(b, 9 + b, 16'h0, 24'hffffff, 2'd0);
      post_profile(b, 20 - b, 16'hbeef ^ 16'(b), 24'h123456 + 24'(b), 2'(2 + b));
      post_write(1 + b, PROFILE_RATE, 32'h0);
      post_write(1 + b, PROFILE_BURST, 32'h0);
      post_write(1 + b, PROFILE_ACTION, 32'h0);
      post_write(1 + b, PROFILE_COMMAND, 32'd0);
      post_check(1 + b, PROFILE_RATE, 32'hbeef ^ b, 32'hffffffff, "PROFILE_RATE read back");
      post_check(1 + b, PROFILE_BURST, 32'h123456 + b, 32'hffffffff, "PROFILE_BURST read back");
      post_check(1 + b, PROFILE_ACTION, (2 + b) % 4, 32'hffffffff, "PROFILE_ACTION read back");
      post_write(1 + b, PROFILE_INDEX, 9 + b);
      post_write(1 + b, PROFILE_COMMAND, 32'd0);
      post_check(1 + b, PROFILE_RATE, 32'h0, 32'hffffffff, "PROFILE_RATE read back from a second profile");
      post_check(1 + b, PROFILE_BURST, 32'hffffff, 32'hffffffff, "PROFILE_BURST read back from a second profile");
      post_check(1 + b, PROFILE_ACTION, 32'h0, 32'hffffffff, "PROFILE_ACTION read back from a second profile");
      post_write(1 + b, PROFILE_INDEX, 20 - b);
      post_write(1 + b, PROFILE_RATE, 32'h1);
      post_write(1 + b, PROFILE_COMMAND, 32'd2);
      post_write(1 + b, PROFILE_COMMAND, 32'h8000_0001);
      post_check(1 + b, PROFILE_RATE, 32'h1, 32'hffffffff, "PROFILE_RATE after bad profile commands");
      post_write(1 + b, PROFILE_COMMAND, 32'd0);
      post_check(1 + b, PROFILE_RATE, 32'hbeef ^ b, 32'hffffffff, "profile after bad profile commands");

      written = bucket_entry(24'habcdef ^ 24'(b), 26'h1234567, 5'(9 + b), 1'b0, 8'h0);
      post_bucket(b, 77 + b, written);
      post_write(1 + b, BUCKET_LOW, 32'h0);
      post_write(1 + b, BUCKET_HIGH, 32'h0);
      post_write(1 + b, BUCKET_COMMAND, 32'd0);
      post_check(1 + b, BUCKET_LOW, written[31:0], time_mask[31:0], "bucket read back, low word");
      post_check(1 + b, BUCKET_HIGH, written[63:32], time_mask[63:32], "bucket read back, high word");
      post_write(1 + b, BUCKET_LOW, 32'h1);
      post_write(1 + b, BUCKET_COMMAND, 32'd3);
      post_write(1 + b, BUCKET_COMMAND, 32'h100);
      post_check(1 + b, BUCKET_LOW, 32'h1, 32'hffffffff, "BUCKET_LOW after bad bucket commands");
      post_write(1 + b, BUCKET_COMMAND, 32'd0);
      post_check(1 + b, BUCKET_LOW, written[31:0], 32'h00ffffff, "bucket tokens after bad bucket commands");
      post_write(1 + b, BUCKET_INDEX, 78 + b);
      post_write(1 + b, BUCKET_COMMAND, 32'd0);
      post_check(1 + b, BUCKET_LOW, 32'h0, 32'h00ffffff, "tokens of the bucket next to a written one");
      post_check(1 + b, BUCKET_HIGH, 32'h0, 32'hfffc0000, "profile, flag and slot of the bucket next to a written one");
    end
    ring_sync();

    // a result returns the last read's data, and a no-operation frame changes nothing
    post_check(HOP_ACK, JOB_TIMEOUT, 32'd64, 32'hffffffff, "JOB_TIMEOUT");
    ring_sync();
    ring_expect(make_frame(HOP_ACK, COMMAND_NOP, JOB_TIMEOUT, 32'h1), STATUS_ACCEPTED, "no-operation frame");
    ring_access(HOP_ACK, COMMAND_RESULT, JOB_TIMEOUT, 32'h0, status, value);
    if (status != STATUS_DONE || value !== 32'd64)
      fail($sformatf("result after a read and a no-operation frame: status %0d data %08h", status, value));

    // a partial frame is ignored; a frame followed by a partial one is taken
    bytes = '{8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    @(posedge clk_ring);
    u_ring.send_bytes(bytes, serial);
    u_ring.collect(serial, returned, count, exempt);
    if (count != 7)
      fail($sformatf("a partial frame of 7 bytes came back with %0d bytes", count));
    ring_check(HOP_TOP, CONTROL, 32'h1, 32'hffffffff, "CONTROL after a partial write frame");
    bytes = '{8'h05, 8'h01, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h55, 8'h05, 8'h01, 8'h00};
    @(posedge clk_ring);
    u_ring.send_bytes(bytes, serial);
    u_ring.collect(serial, returned, count, exempt);
    if (check_return(64'h0501_0001_0000_0055, returned, count, exempt) != STATUS_ACCEPTED)
      fail("a write frame followed by a partial frame was not accepted");
    u_ring.collect(serial + 1, returned, count, exempt);
    ring_access(HOP_ACK, COMMAND_RESULT, JOB_TIMEOUT, 32'h0, status, value);
    if (status != STATUS_DONE)
      fail($sformatf("result of a write followed by a partial frame: status %0d", status));
    ring_check(HOP_ACK, JOB_TIMEOUT, 32'h55, 32'hffffffff, "JOB_TIMEOUT written by a frame followed by a partial one");
  endtask

  task automatic unused_address(input int hop, input logic [15:0] address);
    post_check(hop, address, 32'h0, 32'hffffffff, "unused address");
    post_write(hop, address, 32'hffffffff);
    post_check(hop, address, 32'h0, 32'hffffffff, "unused address after a write");
  endtask

  // ------------------------------------------------------------------
  // What each run does around its case
  // ------------------------------------------------------------------

  // Frames back to back, each checked for the status it must come back with
  task automatic ring_expect_all(input logic [63:0] frames [$], input int expected [$], input string what);
    logic [63:0] back [$];
    int          statuses [$];
    ring_exchange(frames, back, statuses);
    foreach (frames[i])
      if (statuses[i] != expected[i])
        fail($sformatf("%s: frame (%s) came back with status %0d, expected %0d", what, frame_text(frames[i]),
                       statuses[i], expected[i]));
  endtask

  // A write to every node that leaves its register as it is
  function automatic void unchanging_writes(output logic [63:0] frames [$], output logic [31:0] values [$]);
    logic [15:0] address;
    logic [31:0] value;
    frames.delete();
    values.delete();
    for (int hop = 0; hop < 6; hop++) begin
      if (hop == HOP_TOP) begin
        address = CONTROL;
        value = config_written.exists(register_key(hop, CONTROL)) ? config_written[register_key(hop, CONTROL)] & 1 : 1;
      end else if (hop == HOP_ACK) begin
        address = JOB_TIMEOUT;
        value = config_written.exists(register_key(hop, JOB_TIMEOUT)) ?
                config_written[register_key(hop, JOB_TIMEOUT)] & 32'hffff : 64;
      end else begin
        address = RETRY_LIMIT;
        value = config_written.exists(register_key(hop, RETRY_LIMIT)) ?
                config_written[register_key(hop, RETRY_LIMIT)] & 32'hff : 3;
      end
      frames.push_back(make_frame(hop, COMMAND_WRITE, address, value));
      values.push_back(value);
    end
  endfunction

  // reset_core: the core reset cuts the case's traffic with headers owed and accesses under way at every node
  task automatic reset_core_mid_traffic();
    int          guard;
    int          serial;
    logic [63:0] caught [$];
    logic [31:0] values [$];
    logic [63:0] frames [$];
    int          expected [$];
    logic [63:0] returned;
    int          count;
    bit          exempt;
    int          buckets [$];
    logic [191:0] fresh;

    while (case_sent < case_desc.size() / 2 && traffic_busy())
      @(posedge clk_core);
    guard = 0;
    while (u_header.queue.size() < 3 && traffic_busy() && guard < 5000) begin
      @(posedge clk_core);
      guard++;
    end
    if (u_header.queue.size() == 0)
      fail("no header was owed when the core reset came; the case needs steady tarpit traffic");

    // post an access to every node, stop between headers, and reset the core while the accesses are under way
    unchanging_writes(caught, values);
    for (int hop = 1; hop <= 4; hop++)
      caught[hop] = make_frame(hop, COMMAND_WRITE, BUCKET_COMMAND, 32'd0);
    @(posedge clk_ring);
    u_ring.send(caught, serial);
    while (!u_ring.frame_sent(serial + 4))
      @(posedge clk_core);
    u_header.pause = 1;
    guard = 0;
    while (!u_header.idle() && guard < 100) begin
      @(posedge clk_core);
      guard++;
    end
    while (!u_ring.frame_sent(serial + 5))
      @(posedge clk_core);
    @(posedge clk_core);
    rst_core_n <= 0;
    repeat (10) @(posedge clk_core);
    expected_mismatches = u_header.queue.size();
    $display("reset_core: core reset after %0d descriptors, with %0d headers owed", case_sent, expected_mismatches);
    foreach (caught[i]) begin
      u_ring.collect(serial + i, returned, count, exempt);
      if (check_return(caught[i], returned, count, exempt) != STATUS_ACCEPTED)
        fail($sformatf("the access to hop %0d posted just before the core reset was not accepted", i));
    end

    // every node refuses accesses while its core is in reset, and reports the caught access failed
    frames.delete();
    expected.delete();
    for (int hop = 0; hop < 6; hop++) begin
      frames.push_back(make_frame(hop, COMMAND_WRITE, PROFILE_INDEX, 32'd5));
      expected.push_back(STATUS_BUSY);
      frames.push_back(make_frame(hop, COMMAND_RESULT, 16'h0, 32'h0));
      expected.push_back(STATUS_FAILED);
    end
    ring_expect_all(frames, expected, "during the core reset");

    // offered when the reset ends: the descriptor held through it, or one of an unused flow
    desc_queue.delete();
    desc_have_pending = 0;
    if (desc_offering) begin
      desc_current.check = CHECK_FIXED;
      desc_current.value = fresh_verdict(desc_current.data);
      desc_current.mask = 64'hffffffff_ffffffff;
    end else begin
      unused_buckets(0, 1, buckets);
      fresh = make_descriptor(buckets[0] * 4, 100, 32'h1, 32'h2, FLAG_ACK, 32'h0dd);
      desc_queue.push_back(directed(0, fresh, CHECK_FIXED, fresh_verdict(fresh), 64'hffffffff_ffffffff, 0));
    end
    @(posedge clk_core);
    rst_core_n <= 1;
    u_header.pause = 0;

    // ring frames in the first cycle after the reset: the nodes are still starting up
    frames = '{make_frame(HOP_ACK, COMMAND_WRITE, JOB_TIMEOUT, 32'd5),
               make_frame(HOP_TOP, COMMAND_WRITE, CONTROL, 32'd0),
               make_frame(1, COMMAND_RESULT, 16'h0, 32'h0)};
    expected = '{STATUS_BUSY, STATUS_BUSY, STATUS_FAILED};
    ring_expect_all(frames, expected, "just after the core reset");

    // the descriptor and the owed headers are taken once the initialisation ends
    wait_verdicts("descriptor after the core reset");
    guard = 0;
    while ((u_header.queue.size() > 0 || !u_header.idle()) && guard < 3000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= 3000)
      fail("headers owed across the core reset were never taken");
    repeat (50) @(posedge clk_core);

    post_check(HOP_TOP, CONTROL, 32'h1, 32'hffffffff, "CONTROL after the core reset");
    post_check(HOP_ACK, JOB_TIMEOUT, 32'd64, 32'hffffffff, "JOB_TIMEOUT after the core reset");
    for (int b = 0; b < 4; b++) begin
      post_check(1 + b, TARPIT_WINDOW, 32'h400, 32'hffffffff, "TARPIT_WINDOW after the core reset");
      post_check(1 + b, RETRY_LIMIT, 32'd3, 32'hffffffff, "RETRY_LIMIT after the core reset");
      post_check(1 + b, AGE_TICK, 32'd0, 32'hffffffff, "AGE_TICK after the core reset");
      post_check(1 + b, AGE_LIMIT, 32'd4, 32'hffffffff, "AGE_LIMIT after the core reset");
      post_check(1 + b, FREE_SLOTS, 32'd256, 32'hffffffff, "FREE_SLOTS after the core reset");
      post_check(1 + b, PROFILE_INDEX, 32'd0, 32'hffffffff, "PROFILE_INDEX after the core reset");
    end
    check_counters(expected_mismatches, 0, 0);

    // the case runs again from its configuration, on top of these counts
    adjust_for_tally();
    after_adjust[register_key(HOP_ACK, MISMATCH_COUNT)] = expected_mismatches;
  endtask

  // reset_ring: a ring reset alone, in mid-traffic, while every node carries out a write that keeps its value
  task automatic reset_ring_mid_traffic();
    int          serial;
    int          later;
    logic [63:0] returned;
    int          count;
    bit          exempt;
    logic [63:0] writes [$];
    logic [31:0] values [$];
    logic [63:0] frames [$];
    int          expected [$];
    logic [63:0] probe;

    while (case_sent < case_desc.size() / 3 && traffic_busy())
      @(posedge clk_core);
    unchanging_writes(writes, values);
    @(posedge clk_ring);
    u_ring.send(writes, serial);
    while (!u_ring.frame_sent(serial + 5))
      @(posedge clk_ring);
    repeat (3) @(posedge clk_ring);
    rst_ring_n <= 0;
    repeat (6) @(posedge clk_ring);
    rst_ring_n <= 1;

    // a frame in the first cycle after the reset is dropped whole or taken whole
    probe = make_frame(HOP_ACK, COMMAND_RESULT, JOB_TIMEOUT, 32'h0);
    u_ring.send('{probe}, later);
    for (int i = 0; i < 6; i++)
      u_ring.collect(serial + i, returned, count, exempt);
    u_ring.collect(later, returned, count, exempt);
    if (!exempt)
      note("the frame sent as the ring reset ended was not in the reset window");
    if (count != 0 && count != 8)
      fail($sformatf("a frame sent as the ring reset ended came back with %0d of its 8 bytes", count));
    if (count == 8 && check_return(probe, returned, count, 0) != STATUS_FAILED)
      fail("the result frame sent as the ring reset ended did not come back failed");
    u_ring.idle(3);

    // every node lost its access, and takes the next one
    frames.delete();
    expected.delete();
    for (int hop = 0; hop < 6; hop++) begin
      frames.push_back(make_frame(hop, COMMAND_RESULT, 16'h0, 32'h0));
      expected.push_back(STATUS_FAILED);
    end
    ring_expect_all(frames, expected, "after the ring reset");
    for (int hop = 0; hop < 6; hop++)
      post_check(hop, writes[hop][47:32], values[hop], 32'hffffffff, "register written across the ring reset");
    ring_sync();

    // one ring reset for each node, timed to catch its access in the crossing
    for (int hop = 0; hop < 6; hop++) begin
      for (int offset = 0; offset < 3; offset++) begin
        @(posedge clk_ring);
        u_ring.send('{writes[hop]}, serial);
        while (!u_ring.frame_sent(serial))
          @(posedge clk_ring);
        repeat (hop + offset - 1) @(posedge clk_ring);
        rst_ring_n <= 0;
        repeat (4) @(posedge clk_ring);
        rst_ring_n <= 1;
        u_ring.collect(serial, returned, count, exempt);
        u_ring.idle(4);
        ring_expect(make_frame(hop, COMMAND_RESULT, 16'h0, 32'h0), STATUS_FAILED,
                    $sformatf("result after a ring reset caught an access of hop %0d", hop));
        ring_check(hop, writes[hop][47:32], values[hop], 32'hffffffff, "register written across a ring reset");
      end
    end
  endtask

  // backpressure: verdicts held until desc_ready falls, then released
  task automatic hold_verdicts_mid_traffic();
    int sent_before;
    int taken;
    while (case_sent < case_desc.size() / 2 && traffic_busy())
      @(posedge clk_core);
    stall_edges.delete();
    sent_before = desc_sent;
    verdict_force_low = 1;
    repeat (150) @(posedge clk_core);
    taken = desc_sent - sent_before;
    if (taken > 20)
      fail($sformatf("%0d descriptors taken while verdict_ready was held low for 150 cycles", taken));
    if (desc_queue.size() > 0 && stall_edges.size() == 0)
      fail("desc_ready never fell while verdict_ready was held low for 150 cycles");
    verdict_force_low = 0;
    sent_before = desc_sent;
    repeat (60) @(posedge clk_core);
    if (desc_offering && desc_sent == sent_before)
      fail("desc_ready did not rise within 60 cycles after verdict_ready did");
  endtask

  // workload: counters read while they move; a result keeps the data of its read, which lies between the
  // counts the bench saw before and after the access
  task automatic held_result_checks();
    logic [15:0] addresses [2][6];
    logic [63:0] frames [$];
    logic [63:0] back [$];
    int          statuses [$];
    longint      counted_before [6];
    longint      counted_after [6];
    logic [31:0] held [6];
    bit          done [6];
    int          polls;
    int          open;

    addresses[0] = '{DESC_COUNT, PASS_COUNT, PASS_COUNT, DROP_COUNT, TARPIT_COUNT, ACK_COUNT};
    addresses[1] = '{VERDICT_COUNT, TARPIT_COUNT, DROP_COUNT, PASS_COUNT, PASS_COUNT, ACK_COUNT};
    while (case_sent < case_desc.size() / 2 && traffic_busy())
      @(posedge clk_core);
    for (int round = 0; round < 2; round++) begin
      for (int hop = 0; hop < 6; hop++)
        counted_before[hop] = counted(hop, addresses[round][hop]);
      frames.delete();
      for (int hop = 0; hop < 6; hop++)
        frames.push_back(make_frame(hop, COMMAND_READ, addresses[round][hop], 32'h0));
      ring_exchange(frames, back, statuses);
      foreach (statuses[hop])
        if (statuses[hop] != STATUS_ACCEPTED)
          fail($sformatf("counter read of hop %0d came back with status %0d", hop, statuses[hop]));

      // poll until every read has finished, then twice more while the counters move on
      foreach (done[hop])
        done[hop] = 0;
      open = 6;
      polls = 0;
      while (polls < 40 && (open > 0 || polls < 3)) begin
        frames.delete();
        for (int hop = 0; hop < 6; hop++)
          frames.push_back(make_frame(hop, COMMAND_RESULT, addresses[round][hop], 32'h0));
        ring_exchange(frames, back, statuses);
        for (int hop = 0; hop < 6; hop++) begin
          if (statuses[hop] == STATUS_DONE && !done[hop]) begin
            done[hop] = 1;
            held[hop] = back[hop][31:0];
            open--;
          end else if (done[hop] && (statuses[hop] != STATUS_DONE || back[hop][31:0] !== held[hop])) begin
            fail($sformatf("hop %0d: a later result frame gave status %0d data %08h, the read had returned %08h", hop,
                           statuses[hop], back[hop][31:0], held[hop]));
          end else if (!done[hop] && statuses[hop] != STATUS_PENDING) begin
            fail($sformatf("hop %0d: counter read finished with status %0d", hop, statuses[hop]));
            done[hop] = 1;
            open--;
          end
        end
        if (open == 0)
          polls++;
        u_ring.idle(20);
      end
      for (int hop = 0; hop < 6; hop++) begin
        counted_after[hop] = counted(hop, addresses[round][hop]);
        if (done[hop] && (held[hop] < counted_before[hop] ||
                          held[hop] > counted_after[hop] + (hop >= 1 && hop <= 4 ? 20 : 0)))
          fail($sformatf("hop %0d address %04h read %0d in mid-traffic, while the bench counted %0d to %0d", hop,
                         addresses[round][hop], held[hop], counted_before[hop], counted_after[hop]));
      end
      $display("workload: counters read in mid-traffic, the top's %0d within %0d to %0d", held[0], counted_before[0],
               counted_after[0]);
    end
  endtask

  // What the bench has counted for a counter register
  function automatic longint counted(int hop, logic [15:0] address);
    if (hop == HOP_TOP)
      return address == DESC_COUNT ? tally.descriptors : tally.verdicts;
    if (hop == HOP_ACK)
      return u_ack.frames;
    case (address)
      PASS_COUNT: return tally.pass[hop - 1];
      DROP_COUNT: return tally.drop[hop - 1];
      default: return tally.tarpit[hop - 1];
    endcase
  endfunction

  // headers: some headers withheld, one corrupted, three lost in a row, one sent as three beats and one as one
  task automatic plan_losses();
    int sure;
    sure = 0;
    foreach (case_value[i])
      if (case_mask[i][2] && case_value[i][2])
        sure++;
    if (sure < 12) begin
      fail($sformatf("the case requests only %0d ACKs for sure, the run needs 12", sure));
      return;
    end
    loss_plan[sure / 6] = 1;
    loss_plan[sure / 3] = 2;
    loss_plan[sure / 2] = 1;
    loss_plan[sure / 2 + 1] = 1;
    loss_plan[sure / 2 + 2] = 1;
    loss_plan[sure * 3 / 4] = 3;
    loss_plan[sure * 5 / 6] = 4;
  endtask

  // workload: the three figures
  task automatic workload_figures();
    logic [31:0] lanes;
    real         per_kcycle;
    real         mean;
    longint      total;
    int          intervals;
    int          threshold;
    int          done;
    int          backlog [$];

    ring_read(HOP_ACK, LANES, lanes);
    if (lanes < 1 || lanes > 4) begin
      fail($sformatf("LANES reads %08h, expected 1 to 4", lanes));
      lanes = 1;
    end

    per_kcycle = 1000.0 * case_sent / real'(case_last_edge - case_first_edge + 1);
    $display("FIGURE desc_per_kcycle %0.1f", per_kcycle);
    if (per_kcycle < 1000.0)
      fail($sformatf("%0.1f descriptors taken per 1000 cycles, the specification asks for 1000", per_kcycle));

    if (latency_uncontended_count == 0)
      fail("no uncontended descriptor to measure the verdict latency on");
    else
      $display("FIGURE verdict_latency_cycles %0d", latency_uncontended_most);

    // intervals between ACK frames while more headers wait than the lanes can hold
    threshold = 2 * int'(lanes) + 2;
    done = 0;
    foreach (u_ack.frame_edges[k]) begin
      while (done < u_header.done_edges.size() && u_header.done_edges[done] < u_ack.frame_edges[k])
        done++;
      backlog.push_back(done - k);
    end
    total = 0;
    intervals = 0;
    for (int k = 1; k < backlog.size(); k++) begin
      if (backlog[k - 1] >= threshold && backlog[k] >= threshold) begin
        total += u_ack.frame_edges[k] - u_ack.frame_edges[k - 1];
        intervals++;
      end
    end
    if (intervals < 16) begin
      fail($sformatf("the ACK lanes were saturated for only %0d frames", intervals));
    end else begin
      mean = real'(total) / intervals;
      $display("FIGURE ack_lane_interval_cycles %0.2f", mean * lanes);
      if (mean * lanes > 8.0)
        fail($sformatf("%0d lanes send an ACK every %0.2f cycles while saturated, %0.2f cycles a lane (limit 8)",
                       lanes, mean, mean * lanes));
    end
    $display("FIGURE workload_start_ns %0.1f", case_first_time);
    $display("FIGURE workload_end_ns %0.1f", case_last_time);
    $display("workload: %0d descriptors in %0d cycles, %0d ACK frames, %0d of them while saturated", case_sent,
             case_last_edge - case_first_edge + 1, u_ack.frames, intervals);
  endtask

  // sweep_wrap: the longest flood of one bank sees the forced sweep cycle after 65,536 cycles
  task automatic sweep_checks();
    int     start;
    int     length;
    int     best_start;
    int     best_length;
    longint first;
    longint from;
    int     runs;

    best_start = 0;
    best_length = 0;
    start = 0;
    length = 0;
    foreach (case_desc[i]) begin
      if (i > 0 && case_gap[i] == 0 && case_desc[i][1:0] == case_desc[i - 1][1:0]) begin
        length++;
      end else begin
        start = i;
        length = 1;
      end
      if (length > best_length) begin
        best_length = length;
        best_start = start;
      end
    end
    if (best_length < 65600 || best_start + best_length > case_edges.size()) begin
      fail($sformatf("the case floods one bank for only %0d descriptors, not enough to force a sweep cycle",
                     best_length));
      return;
    end
    from = case_edges[best_start];
    runs = stall_runs(from + 65500, from + 65800, first);
    if (runs != 1)
      fail($sformatf("%0d stalls of desc_ready around 65,536 cycles into a flood of one bank, expected 1", runs));
    else
      $display("sweep_wrap: a flood of %0d descriptors, forced sweep cycle %0d cycles in", best_length, first - from);
  endtask

  // A flood of bank2 from the bench, with a ring bucket command halfway. The command's forced cycle is not a
  // sweep, so the sweep cycle still comes 65,536 cycles into the flood.
  task automatic sweep_flood_check(input int bank);
    localparam int FLOOD_LENGTH = 65800;
    int          buckets [$];
    int          sent_before;
    logic [191:0] d;
    logic [63:0] entry;
    longint      from;
    longint      first;
    int          runs;

    unused_buckets(bank, 4, buckets);
    directed_edges.delete();
    sent_before = desc_sent;
    for (int k = 0; k < FLOOD_LENGTH; k++) begin
      d = make_descriptor(buckets[k % 4] * 4 + bank, 100 + k % 50, 32'(k), 32'h0, FLAG_ACK, 32'(k));
      desc_queue.push_back(directed(k == 0 ? 4 : 0, d, CHECK_FIXED, fresh_verdict(d), 64'hffffffff_ffffffff, 0));
    end
    while (desc_sent - sent_before < 20000)
      @(posedge clk_core);
    read_bucket(bank, buckets[0], entry);
    if (desc_queue.size() == 0)
      fail($sformatf("bank%0d: the flood ended before the ring bucket command finished", bank));
    wait_verdicts($sformatf("flood of bank%0d", bank));
    from = directed_edges[0];
    runs = stall_runs(from + 65500, from + 65800, first);
    if (runs != 1)
      fail($sformatf("%0d stalls of desc_ready around 65,536 cycles into a flood of bank%0d with a ring command, %s",
                     runs, bank, "expected 1"));
    else
      $display("sweep_wrap: a flood of bank%0d with a ring command, forced sweep cycle %0d cycles in", bank,
               first - from);
  endtask

  // Stalls of desc_ready in the six cycles after a descriptor is taken
  function automatic int lane_stalls_after(longint taken);
    int count;
    count = 0;
    for (int i = lane_stalls.size() - 1; i >= 0 && lane_stalls[i] > taken; i--)
      if (lane_stalls[i] <= taken + 6)
        count++;
    return count;
  endfunction

  // A flood of bank2 in which three slot releases and a ring bucket command wait together. The arbiter grants
  // each forced cycle to the first waiting operation, so a second release can take the cycle that the command
  // forced, and the command forces again two cycles later. Up to three forced cycles, never adjacent, can then
  // fall on one descriptor's way into the lane. Each costs it one cycle, so its verdict comes 17 cycles after it
  // was taken, and one without a stall comes after 14.
  task automatic forced_cycle_latency_check();
    localparam int FLOOD_LENGTH = 400;
    localparam int RELEASES = 3;
    localparam int COMMAND_AT = 40;
    int          bank;
    int          hop;
    int          buckets [$];
    int          flood;
    int          flows [$];
    logic [63:0] frames [$];
    logic [63:0] returned;
    int          count;
    bit          exempt;
    int          first_frame;
    logic [31:0] free_before;

    bank = 2;
    hop = 1 + bank;
    ring_read(hop, FREE_SLOTS, free_before);
    tarpit_profile_zero(bank, 16'h100);
    post_write(hop, RETRY_LIMIT, 32'd200);
    post_profile(bank, 30, 16'h0, 24'hffffff, 2'd0);
    unused_buckets(bank, 2 + RELEASES, buckets);
    flood = buckets[0];
    post_bucket(bank, flood, bucket_entry(24'hffffff, 26'h0, 5'd30, 1'b0, 8'h0));
    post_write(hop, BUCKET_INDEX, buckets[1]);
    ring_sync();
    for (int k = 0; k < RELEASES; k++)
      flows.push_back(buckets[2 + k] * 4 + bank);
    foreach (forced_latency_count[i])
      forced_latency_count[i] = 0;

    // The RSTs move one descriptor a round against the command, since only some phases stack three stalls.
    for (int rst_at = 160; rst_at < 200; rst_at++) begin
      for (int k = 0; k < RELEASES; k++)
        desc_queue.push_back(tarpit_packet(5, flows[k], 32'h7000_0000 + k, 32'h7100_0000 + k, FLAG_ACK, TARPIT_ACK,
                                           MASK_REASON_ACK, 0, 0));
      wait_directed("slots for the forced cycle check");
      repeat (50) @(posedge clk_core);

      lane_stalls.delete();
      forced_latency_check = 1;
      for (int k = 0; k < FLOOD_LENGTH; k++)
        if (k >= rst_at && k < rst_at + 4 * RELEASES && (k - rst_at) % 4 == 0)
          desc_queue.push_back(tarpit_packet(0, flows[(k - rst_at) / 4], 32'h7200_0000, 32'h0, FLAG_RST, TARPIT_ENDED,
                                             MASK_REASON_ACK, 0, 0));
        else
          desc_queue.push_back(directed(k == 0 ? 2 : 0, make_descriptor(flood * 4 + bank, 0, 32'(k), 32'(k), FLAG_ACK,
                                                                        32'(k)), CHECK_FIXED, PASS_TAKEN,
                                        MASK_REASON_ACK, 0));
      while (desc_queue.size() > FLOOD_LENGTH - COMMAND_AT)
        @(posedge clk_core);
      frames = '{make_frame(hop, COMMAND_WRITE, BUCKET_COMMAND, 32'd0)};
      u_ring.send(frames, first_frame);
      wait_verdicts("flood with forced cycles");
      forced_latency_check = 0;
      u_ring.collect(first_frame, returned, count, exempt);
      if (check_return(frames[0], returned, count, exempt) != STATUS_ACCEPTED)
        fail($sformatf("bucket command in the forced cycle check not accepted, RSTs from %0d", rst_at));
      ring_sync();

      for (int i = 1; i < lane_stalls.size(); i++)
        if (lane_stalls[i] == lane_stalls[i - 1] + 1)
          fail($sformatf("desc_ready low two cycles in a row at cycle %0d in a flood of bank%0d", lane_stalls[i],
                         bank));
      repeat (100) @(posedge clk_core);
    end
    ring_check(hop, FREE_SLOTS, free_before, 32'hffffffff, "FREE_SLOTS after the forced cycle check");

    if (forced_latency_count[17] == 0)
      fail("no descriptor met three forced lane cycles in the forced cycle check");
    $display("tarpit_slots: descriptors behind forced lane cycles, latency 15: %0d, 16: %0d, 17: %0d",
             forced_latency_count[15], forced_latency_count[16], forced_latency_count[17]);
  endtask

  // Writes to one node in one exchange, each followed by a result frame and the last by one more. A plain write
  // has finished by the time a result frame has passed the node, so every write must be accepted. One that is
  // refused fails, because the writes after it may have used a register that it did not set.
  task automatic ring_write_group(input int hop, input logic [15:0] addresses [$], input logic [31:0] values [$]);
    logic [63:0] frames [$];
    logic [63:0] back [$];
    int          statuses [$];
    int          last;

    foreach (addresses[k]) begin
      frames.push_back(make_frame(hop, COMMAND_WRITE, addresses[k], values[k]));
      frames.push_back(make_frame(hop, COMMAND_RESULT, addresses[k], 32'h0));
    end
    frames.push_back(make_frame(hop, COMMAND_RESULT, 16'h0, 32'h0));
    ring_exchange(frames, back, statuses);
    foreach (addresses[k])
      if (statuses[2 * k] != STATUS_ACCEPTED)
        fail($sformatf("write of %08h to hop %0d address %04h, one frame after the write before it, came back %s %0d",
                       values[k], hop, addresses[k], "with status", statuses[2 * k]));
    last = frames.size() - 1;
    if (statuses[last] != STATUS_DONE || back[last][31:0] !== 32'h0)
      fail($sformatf("the last of %0d writes to hop %0d finished with status %0d and data %08h", addresses.size(), hop,
                     statuses[last], back[last][31:0]));
  endtask

  // tarpit_slots: the steps of the case file after a core reset, each once the one before has finished. A P line
  // writes back the value that the read on the line it names returned, as a host writes back its copy of an
  // entry. Consecutive writes to one node go as a group.
  task automatic run_steps();
    logic [31:0] value;
    logic [31:0] copies [int];
    desc_t       item;
    int          i;
    logic [15:0] addresses [$];
    logic [31:0] values [$];

    if (steps.size() == 0) begin
      fail($sformatf("%s/steps.txt has no steps", case_directory));
      return;
    end
    i = 0;
    while (i < steps.size()) begin
      case (steps[i].kind)
        "W", "P": begin
          addresses.delete();
          values.delete();
          for (int j = i; j < steps.size() && steps[j].hop == steps[i].hop && steps[j].kind inside {"W", "P"}; j++) begin
            if (steps[j].kind == "P" && !copies.exists(steps[j].source)) begin
              fail($sformatf("steps.txt line %0d: line %0d holds no read", steps[j].line, steps[j].source));
              break;
            end
            addresses.push_back(steps[j].address);
            values.push_back(steps[j].kind == "P" ? copies[steps[j].source] : steps[j].data);
          end
          ring_write_group(steps[i].hop, addresses, values);
          i += addresses.size() - 1;
        end
        "R": begin
          ring_read(steps[i].hop, steps[i].address, value);
          copies[steps[i].line] = value;
          if ((value & steps[i].mask) !== (steps[i].data & steps[i].mask))
            fail($sformatf("steps.txt line %0d: hop %0d address %04h reads %08h, expected %08h under mask %08h",
                           steps[i].line, steps[i].hop, steps[i].address, value, steps[i].data, steps[i].mask));
        end
        "T": repeat (steps[i].cycles) @(posedge clk_core);
        default: begin
          item = directed(0, steps[i].desc, CHECK_STEP, steps[i].value, steps[i].verdict_mask, 0);
          item.index = steps[i].line;
          item.known = 1;
          item.ack_sequence = steps[i].ack_sequence;
          item.ack_acknowledgment = steps[i].ack_acknowledgment;
          item.ack_window = steps[i].ack_window;
          desc_queue.push_back(item);
          wait_verdicts($sformatf("steps.txt line %0d", steps[i].line));
        end
      endcase
      i++;
    end
    wait_acks("steps");
    $display("tarpit_slots: %0d steps after the core reset", steps.size());
  endtask

  // Flag and slot of a bucket, from the high word of its entry
  task automatic read_bucket_high(input int bank, input int bucket, output logic [31:0] high);
    ring_write_group(1 + bank, '{BUCKET_INDEX, BUCKET_COMMAND}, '{bucket, 32'd0});
    ring_read(1 + bank, BUCKET_HIGH, high);
  endtask

  // Once traffic is quiet, every slot of the bank is free or held by exactly one bucket. Only the buckets listed
  // have had tarpit traffic since the core reset, so only they can hold a flag.
  task automatic slot_count_check(input int bank, input int buckets [$], input string what);
    logic [31:0] free;
    logic [31:0] high;
    int          flagged;
    int          holders [int];

    ring_read(1 + bank, FREE_SLOTS, free);
    flagged = 0;
    foreach (buckets[i]) begin
      read_bucket_high(bank, buckets[i], high);
      if (!high[23])
        continue;
      flagged++;
      if (holders.exists(high[31:24]))
        fail($sformatf("%s: buckets %0d and %0d of bank%0d both hold slot %0d", what, holders[high[31:24]], buckets[i],
                       bank, high[31:24]));
      holders[high[31:24]] = buckets[i];
    end
    if (int'(free) + flagged != 256)
      fail($sformatf("%s: bank%0d has %0d free slots and %0d flagged buckets, %0d slots in all", what, bank, free,
                     flagged, int'(free) + flagged));
  endtask

  // Verdict classes of the races
  function automatic bit verdict_is(logic [63:0] v, logic [1:0] code, logic [1:0] reason);
    return v[1:0] == code && v[4:3] == reason;
  endfunction

  // The cycle, counted from the sending of its frame, at which a bucket write that is not held up reaches the
  // lane, as the transfer edge of the first descriptor that sees it. A bucket whose packets pass (profile 3)
  // is moved to a drop profile (4) while its packets come every other cycle. The frame leaves the host lag
  // cycles after it is queued.
  task automatic write_landing(input int bank, input int bucket, output int landing, output int lag);
    int          hop;
    int          serial;
    longint      sent;
    logic [63:0] returned;
    int          count;
    bit          exempt;
    int          status;
    logic [31:0] value;
    int          first;
    logic [63:0] command;
    longint      queued;

    hop = 1 + bank;
    post_write(hop, BUCKET_INDEX, bucket);
    post_write(hop, BUCKET_LOW, 32'h0);
    post_write(hop, BUCKET_HIGH, {8'h0, 1'b0, 5'd4, 18'h0});
    ring_sync();
    directed_verdicts.delete();
    directed_edges.delete();
    for (int k = 0; k < 240; k++)
      desc_queue.push_back(directed(k == 0 ? 2 : 1, make_descriptor(bucket * 4 + bank, 64, 32'(k), 32'h0, FLAG_ACK,
                                                                    32'(k)), CHECK_FIXED, 0, 0, 0));
    while (desc_queue.size() > 200)
      @(posedge clk_core);
    command = make_frame(hop, COMMAND_WRITE, BUCKET_COMMAND, 32'd1);
    @(posedge clk_ring);
    queued = cycle;
    u_ring.send('{command}, serial);
    while (!u_ring.frame_sent(serial))
      @(posedge clk_core);
    sent = cycle;
    lag = int'(sent - queued);
    wait_verdicts("packets around a bucket write");
    u_ring.collect(serial, returned, count, exempt);
    if (check_return(command, returned, count, exempt) != STATUS_ACCEPTED)
      fail("the bucket write that finds its own landing was not accepted");
    ring_access(hop, COMMAND_RESULT, BUCKET_COMMAND, 32'h0, status, value);

    first = -1;
    foreach (directed_verdicts[i]) begin
      if (first < 0 && verdict_is(directed_verdicts[i], 2'd1, 2'd0))
        first = i;
      else if (first < 0 && !verdict_is(directed_verdicts[i], 2'd0, 2'd1))
        fail($sformatf("packet before the profile change: %s, expected pass reason 1",
                       verdict_text(directed_verdicts[i])));
      else if (first >= 0 && !verdict_is(directed_verdicts[i], 2'd1, 2'd0))
        fail($sformatf("packet after the profile change: %s, expected drop reason 0",
                       verdict_text(directed_verdicts[i])));
    end
    if (first <= 0) begin
      fail("no packet around the bucket write saw it come in");
      landing = 16;
    end else begin
      landing = int'(directed_edges[first] - sent);
    end
    $display("tarpit_slots: a bucket write reaches the lane %0d cycles after its frame has been sent", landing);
  endtask

  // A write that clears the flag of bucket race, landing offset cycles before the packet that ends the same
  // connection: an RST, or with resend a retransmission past a retry limit of 0. A new flow follows once the
  // slot is back, the bank's slots are counted, and RSTs close both flows. The outcome tells which of the write
  // and the packet reached the lane first.
  localparam logic [15:0] RACE_WINDOW = 16'h0123;

  task automatic end_race(input int bank, input bit resend, input int offset, input int landing, input int buckets [$],
                          input int trial, output int placed, output bit write_first);
    int          hop;
    int          race;
    int          newcomer;
    logic [31:0] sequence_number;
    logic [31:0] acknowledgment_number;
    int          serial;
    longint      sent;
    desc_t       item;
    logic [63:0] v;
    logic [63:0] returned;
    int          count;
    bit          exempt;
    int          status;
    int          polls;
    logic [31:0] value;
    string       what;
    logic [63:0] command;

    hop = 1 + bank;
    race = buckets[1] * 4 + bank;
    newcomer = buckets[2] * 4 + bank;
    sequence_number = 32'h5100_0000 + 32'(trial * 4096);
    acknowledgment_number = 32'h5200_0000 + 32'(trial * 16);
    what = $sformatf("RST race %0d, offset %0d", trial, offset);
    if (resend)
      what = $sformatf("retransmission race %0d, offset %0d", trial, offset);
    write_first = 0;
    placed = offset;

    desc_queue.push_back(tarpit_packet(5, race, sequence_number, acknowledgment_number, FLAG_ACK, TARPIT_ACK,
                                       MASK_REASON_ACK, 1, RACE_WINDOW));
    wait_verdicts(what);
    ring_write_group(hop, '{BUCKET_INDEX, BUCKET_LOW, BUCKET_HIGH}, '{buckets[1], 32'h0, {8'h0, 1'b0, 5'd1, 18'h0}});

    // the write, then the packet timed from it
    command = make_frame(hop, COMMAND_WRITE, BUCKET_COMMAND, 32'd1);
    @(posedge clk_ring);
    u_ring.send('{command}, serial);
    while (!u_ring.frame_sent(serial))
      @(posedge clk_core);
    sent = cycle;
    while (cycle < sent + landing + offset - 2)
      @(posedge clk_core);
    directed_verdicts.delete();
    directed_edges.delete();
    if (resend)
      item = tarpit_packet(0, race, sequence_number, acknowledgment_number + 1, FLAG_ACK, 0, 0, 1, RACE_WINDOW);
    else
      item = tarpit_packet(0, race, sequence_number + 32'd1000, 32'h0, FLAG_RST, 0, 0, 0, 0);
    desc_queue.push_back(item);
    desc_queue.push_back(tarpit_packet(24, newcomer, sequence_number + 32'd77, acknowledgment_number + 32'd7, FLAG_ACK,
                                       TARPIT_ACK, MASK_REASON_ACK, 1, RACE_WINDOW));
    wait_directed(what);

    u_ring.collect(serial, returned, count, exempt);
    if (check_return(command, returned, count, exempt) != STATUS_ACCEPTED)
      fail($sformatf("%s: the bucket write was not accepted", what));
    status = STATUS_PENDING;
    polls = 0;
    while (status == STATUS_PENDING && polls < 50) begin
      ring_access(hop, COMMAND_RESULT, BUCKET_COMMAND, 32'h0, status, value);
      polls++;
    end
    if (status != STATUS_DONE)
      fail($sformatf("%s: the bucket write finished with status %0d", what, status));

    if (directed_verdicts.size() == 2) begin
      v = directed_verdicts[0];
      placed = int'(directed_edges[0] - sent) - landing;
      if (verdict_is(v, 2'd2, 2'd3))
        write_first = 0;
      else if (!resend && verdict_is(v, 2'd1, 2'd0))
        write_first = 1;
      else if (resend && (verdict_is(v, 2'd2, 2'd0) || verdict_is(v, 2'd2, 2'd1)))
        write_first = 1;
      else if (resend)
        fail($sformatf("%s: %s, expected tarpit reason 3, or reason 0 or 1 after the write", what, verdict_text(v)));
      else
        fail($sformatf("%s: %s, expected tarpit reason 3, or drop reason 0 after the write", what, verdict_text(v)));
    end
    repeat (100) @(posedge clk_core);
    slot_count_check(bank, buckets[0:2], what);

    // close both flows
    directed_verdicts.delete();
    desc_queue.push_back(tarpit_packet(5, race, 32'h5300_0000, 32'h0, FLAG_RST, 0, 0, 0, 0));
    desc_queue.push_back(tarpit_packet(5, newcomer, 32'h5300_0000, 32'h0, FLAG_RST, 0, 0, 0, 0));
    wait_directed(what);
    foreach (directed_verdicts[i])
      if (!verdict_is(directed_verdicts[i], 2'd2, 2'd3) && !verdict_is(directed_verdicts[i], 2'd1, 2'd0))
        fail($sformatf("%s: closing RST %s, expected tarpit reason 3 or drop reason 0", what,
                       verdict_text(directed_verdicts[i])));
    repeat (50) @(posedge clk_core);
  endtask

  // With ageing on, a write that clears the flag of bucket race lands offset cycles from the walk step that ages
  // out the same slot. The walk's tick comes from the calibration, which gives the forced step's edge.
  task automatic age_race(input int bank, input int offset, input int landing, input int lag, input longint step,
                          input int buckets [$], input int trial, output int placed);
    localparam int PERIOD = 3 * 1024;
    int          hop;
    int          race;
    int          newcomer;
    longint      tick;
    int          serial;
    longint      sent;
    logic [63:0] returned;
    int          count;
    bit          exempt;
    int          status;
    int          polls;
    logic [31:0] value;
    string       what;
    logic [63:0] command;

    hop = 1 + bank;
    race = buckets[1] * 4 + bank;
    newcomer = buckets[2] * 4 + bank;
    what = $sformatf("ageing race %0d, offset %0d", trial, offset);
    tick = step;
    while (tick < cycle + 1400)
      tick += PERIOD;
    while (cycle < tick - 1400)
      @(posedge clk_core);

    desc_queue.push_back(tarpit_packet(5, race, 32'h5400_0000 + 32'(trial * 4096), 32'h5500_0000 + 32'(trial),
                                       FLAG_ACK, TARPIT_ACK, MASK_REASON_ACK, 1, RACE_WINDOW));
    wait_directed(what);
    ring_write_group(hop, '{BUCKET_INDEX, BUCKET_LOW, BUCKET_HIGH}, '{buckets[1], 32'h0, {8'h0, 1'b0, 5'd1, 18'h0}});

    // clk_ring edges come every eight or nine cycles, so the write lands up to four cycles from its offset
    do
      @(posedge clk_ring);
    while (cycle + lag + 4 < tick + offset - landing);
    command = make_frame(hop, COMMAND_WRITE, BUCKET_COMMAND, 32'd1);
    u_ring.send('{command}, serial);
    while (!u_ring.frame_sent(serial))
      @(posedge clk_core);
    sent = cycle;
    placed = int'(sent + landing - tick);
    while (cycle < tick + 60)
      @(posedge clk_core);
    desc_queue.push_back(tarpit_packet(0, newcomer, 32'h5600_0000 + 32'(trial), 32'h5700_0000, FLAG_ACK, TARPIT_ACK,
                                       MASK_REASON_ACK, 1, RACE_WINDOW));
    wait_directed(what);
    u_ring.collect(serial, returned, count, exempt);
    if (check_return(command, returned, count, exempt) != STATUS_ACCEPTED)
      fail($sformatf("%s: the bucket write was not accepted", what));
    status = STATUS_PENDING;
    polls = 0;
    while (status == STATUS_PENDING && polls < 50) begin
      ring_access(hop, COMMAND_RESULT, BUCKET_COMMAND, 32'h0, status, value);
      polls++;
    end
    if (status != STATUS_DONE)
      fail($sformatf("%s: the bucket write finished with status %0d", what, status));

    // counted before the next walk
    slot_count_check(bank, buckets[1:2], what);
    if (cycle > tick + PERIOD)
      fail($sformatf("%s: the slot count ended after the next walk had started", what));
  endtask

  // tarpit_slots, after the steps: writes that clear a flag race the RST, the retransmission past the retry limit
  // and the ageing walk that end the same connection, in bank3, each followed by a count of the bank's slots
  task automatic slot_race_checks();
    localparam int BANK = 3;
    int          hop;
    int          buckets [$];
    int          landing;
    int          lag;
    int          offsets [$];
    int          placed;
    bit          write_first;
    int          firsts [2];
    int          seconds [2];
    string       placements;
    string       ending;
    longint      forced;

    hop = 1 + BANK;
    buckets = '{400, 401, 402, 403};
    post_write(hop, TARPIT_WINDOW, {16'h0, RACE_WINDOW});
    post_profile(BANK, 1, 16'h0, 24'h0, 2'd2);
    post_profile(BANK, 3, 16'h0, 24'h0, 2'd0);
    post_profile(BANK, 4, 16'h0, 24'h0, 2'd1);
    for (int k = 0; k < 3; k++)
      post_bucket(BANK, buckets[k], bucket_entry(24'h0, 26'h0, 5'd1, 1'b0, 8'h0));
    post_bucket(BANK, buckets[3], bucket_entry(24'h0, 26'h0, 5'd3, 1'b0, 8'h0));
    ring_sync();
    write_landing(BANK, buckets[3], landing, lag);

    // a third flow holds a slot through the RST and retransmission races
    desc_queue.push_back(tarpit_packet(5, buckets[0] * 4 + BANK, 32'h5000_0000, 32'h5000_1000, FLAG_ACK, TARPIT_ACK,
                                       MASK_REASON_ACK, 1, RACE_WINDOW));
    wait_directed("slot race bystander");

    offsets = '{-6, -3, -1, 0, 1, 3, 6};
    for (int kind = 0; kind < 2; kind++) begin
      ending = "RST";
      if (kind == 1) begin
        ending = "retransmission";
        ring_write(hop, RETRY_LIMIT, 32'd0);
      end
      firsts[kind] = 0;
      seconds[kind] = 0;
      placements = "";
      foreach (offsets[i]) begin
        end_race(BANK, kind == 1, offsets[i], landing, buckets, kind * 100 + i, placed, write_first);
        if (write_first)
          firsts[kind]++;
        else
          seconds[kind]++;
        placements = {placements, $sformatf(" %0d%s", placed, write_first ? "w" : "p")};
      end
      $display("tarpit_slots: %s races, offset of the packet from the write and which came first:%s", ending,
               placements);
      if (firsts[kind] == 0 || seconds[kind] == 0)
        fail($sformatf("the writes landed %0d times before and %0d times after the %s, expected both", firsts[kind],
                       seconds[kind], ending));
    end
    desc_queue.push_back(tarpit_packet(5, buckets[0] * 4 + BANK, 32'h5300_0000, 32'h0, FLAG_RST, TARPIT_ENDED,
                                       MASK_REASON_ACK, 0, 0));
    wait_directed("slot race bystander closed");

    // Ageing: with AGE_LIMIT 1 every walk ends every connection. With ACKs off, packets every third cycle keep the
    // unit busy, so the walk step waits 64 cycles and then takes the unit from the packet that arrives, which gets
    // reason 1. The same step without packets comes 64 cycles earlier.
    post_write(hop, AGE_LIMIT, 32'd1);
    post_write(hop, AGE_TICK, 32'd3);
    post_write(HOP_TOP, CONTROL, 32'h0);
    ring_sync();
    directed_verdicts.delete();
    directed_edges.delete();
    for (int k = 0; k < 1100; k++)
      desc_queue.push_back(tarpit_packet(k == 0 ? 5 : 2, buckets[1] * 4 + BANK, 32'h5800_0000 + 32'(k * 100),
                                         32'h5900_0000, FLAG_ACK, 64'h02, 64'h03, 0, 0));
    wait_directed("packets that find the ageing walk");
    ring_write(HOP_TOP, CONTROL, 32'h1);
    forced = -1;
    foreach (directed_verdicts[i]) begin
      if (directed_verdicts[i][4:3] == 2'd1) begin
        forced = directed_edges[i];
        break;
      end
    end
    if (forced < 0) begin
      fail("no forced walk step among 1100 packets every third cycle with ageing on");
      return;
    end
    repeat (300) @(posedge clk_core);

    offsets = '{-8, -4, 0, 4, 8};
    placements = "";
    foreach (offsets[i]) begin
      age_race(BANK, offsets[i], landing, lag, forced - 64, buckets, 200 + i, placed);
      placements = {placements, $sformatf(" %0d", placed)};
    end
    $display("tarpit_slots: ageing races, offset of the write from the walk step:%s", placements);
    ring_write(hop, AGE_TICK, 32'd0);
    repeat (3000) @(posedge clk_core);
    slot_count_check(BANK, buckets[0:2], "after the races");
  endtask

  task automatic slot_end_checks();
    check_counters(expected_mismatches, expected_passed, expected_timeouts);
    core_reset(40);
    repeat (OPEN_LIMIT + 10) @(posedge clk_core);
    watchdog_cycles = cycle + 500 * steps.size() + 300000;
    run_steps();
    slot_race_checks();
  endtask

  // ------------------------------------------------------------------
  // The run
  // ------------------------------------------------------------------

  initial begin
    longint gaps;
    int     passes;
    bit     directed_part;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    if (!(test_name inside {"workload", "spacing", "sweep_wrap", "tarpit_slots", "ageing", "reset_core", "reset_ring",
                            "backpressure", "headers", "ring_busy", "mixed", "corners"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
    if ($value$plusargs("cases=%s", case_directory))
      case_directory = {case_directory, "/", test_name};
    else
      case_directory = {"tests/cases/", test_name};
    load_case();
    if (errors > 0)
      finish_run();
    gaps = 0;
    foreach (case_gap[i])
      gaps += case_gap[i];
    watchdog_cycles = 200000 + 4 * case_desc.size() + gaps + 1000 * (config_ops.size() + after_ops.size());

    start_up();
    if (test_name == "corners") begin
      register_checks();
      reset_clears_registers();
    end
    if (test_name == "headers")
      plan_losses();

    passes = test_name == "reset_core" ? 2 : 1;
    for (int pass = 0; pass < passes; pass++) begin
      hdr_delay = 4;
      if (test_name == "workload")
        hdr_delay = 3;
      if (test_name == "reset_core" && pass == 0)
        hdr_delay = 40;
      if (test_name == "backpressure") begin
        verdict_ready_percent = 70;
        u_ack.ready_percent = 50;
        u_header.gap_percent = 30;
        hdr_delay = 1;
        hdr_delay_spread = 24;
      end
      run_ops(config_ops, 0);
      start_case_traffic();
      if (test_name == "reset_core" && pass == 0) begin
        reset_core_mid_traffic();
        continue;
      end
      if (test_name == "reset_ring")
        reset_ring_mid_traffic();
      if (test_name == "backpressure")
        hold_verdicts_mid_traffic();
      if (test_name == "workload")
        held_result_checks();
      finish_case_traffic(test_name);
      verdict_ready_percent = 100;
      u_ack.ready_percent = 100;
      u_header.gap_percent = 0;
      if (test_name == "headers") begin
        expected_mismatches = losses_corrupted + losses_beats;
        expected_passed = losses_withheld + losses_corrupted + losses_beats;
        if (expected_passed != 7)
          fail($sformatf("only %0d of the 7 planned headers were lost", expected_passed));
        after_adjust[register_key(HOP_ACK, ACK_COUNT)] = -expected_passed;
        after_adjust[register_key(HOP_ACK, MISMATCH_COUNT)] = expected_mismatches;
        after_adjust[register_key(HOP_ACK, PASSED_COUNT)] = expected_passed;
      end
      run_ops(after_ops, 1);
    end
    if (test_name == "reset_ring")
      check_configuration();
    check_counters(expected_mismatches, expected_passed, 0);
    if (outstanding_most > 20)
      fail($sformatf("%0d descriptors were outstanding at once", outstanding_most));
    if (!verdicts_held && busy_most < 16 && stall_total > 0)
      fail($sformatf("desc_ready fell %0d times, though no bank had a descriptor 16 cycles in a row %s", stall_total,
                     "to force a lane cycle"));

    directed_part = 1;
    case (test_name)
      "workload": begin
        workload_figures();
        directed_part = 0;
      end
      "sweep_wrap": begin
        sweep_checks();
        sweep_flood_check(2);
        directed_part = 0;
      end
      "tarpit_slots": begin
        tarpit_slot_checks();
        forced_cycle_latency_check();
        slot_end_checks();
      end
      "mixed": release_race_checks();
      "corners": large_length_checks();
      "spacing": begin
        refill_checks();
        slot_order_check();
      end
      "headers": begin
        job_timeout_check();
        timeout_carry_check();
      end
      "ageing": forced_walk_checks();
      "ring_busy": begin
        ring_busy_checks();
        reset_ring_waiting_command_check();
        result_edge_checks();
      end
      default: directed_part = 0;
    endcase
    if (directed_part)
      check_counters(expected_mismatches, expected_passed, expected_timeouts);

    $display("%s: %0d descriptors, %0d verdicts, %0d ACK frames, verdict latency %0d to %0d cycles", test_name,
             desc_sent, verdicts_seen, u_ack.frames, latency_least, latency_most);
    $display("%s: %0d stalled cycles (longest run %0d), longest run of one bank %0d", test_name, stall_total,
             stall_longest, busy_most);
    finish_run();
  end
endmodule
