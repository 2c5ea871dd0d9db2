// Descriptor-to-verdict latency of frl_top under pass, drop and tarpit traffic, for Icarus
module frl_latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DESCRIPTORS = 500;
  localparam int LATENCY_LIMIT = 16;
  localparam int VERDICT_LEAST = 50;
  localparam int RESET_CYCLES = 64;
  localparam int READY_TIMEOUT = 1000;
  localparam int STALL_TIMEOUT = 100;
  localparam int DRAIN_TIMEOUT = 200;
  localparam int QUIET_CYCLES = 32;
  localparam int ERROR_LIMIT = 8;
  localparam logic [7:0] FLAG_RST = 8'h04;
  localparam logic [7:0] FLAG_ACK = 8'h10;

  // Verdict codes
  localparam logic [1:0] PASS = 2'd0;
  localparam logic [1:0] DROP = 2'd1;
  localparam logic [1:0] TARPIT = 2'd2;

  // Profile 0, which every bucket uses after the initialisation sweep: 2
  // bytes a cycle and a burst of 3,000 bytes. Banks 0 and 2 drop over the
  // limit, banks 1 and 3 tarpit.
  localparam logic [15:0] RATE = 16'd2048;
  localparam logic [23:0] BURST = 24'd3_072_000;
  localparam int FILL_CYCLES = BURST / RATE;

  // Half of the descriptors go to four heavy buckets in each bank, with
  // lengths of 1,000 to 1,514 bytes, which run their buckets dry within a few
  // packets. The rest go to the other 508 buckets, which stay full.
  localparam int HEAVY_BUCKETS = 4;

  // Ring
  localparam int RING_LATENCY = 7;
  localparam int RING_ATTEMPTS = 100;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_RESULT = 2'd3;
  localparam logic [3:0] STATUS_ACCEPTED = 4'd1;
  localparam logic [3:0] STATUS_BUSY = 4'd2;
  localparam logic [3:0] STATUS_DONE = 4'd3;
  localparam logic [3:0] STATUS_PENDING = 4'd5;

  // Bank registers
  localparam logic [15:0] PROFILE_INDEX = 16'h0018;
  localparam logic [15:0] PROFILE_RATE = 16'h0019;
  localparam logic [15:0] PROFILE_BURST = 16'h001a;
  localparam logic [15:0] PROFILE_ACTION = 16'h001b;
  localparam logic [15:0] PROFILE_COMMAND = 16'h001c;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always #0.4717 clk_core = ~clk_core;

  // The ring clock starts at an odd picosecond so that its edges never meet clk_core's
  initial begin
    #3.217;
    forever #4.0 clk_ring = ~clk_ring;
  end

  // Top
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [191:0] desc_data = 192'd0;
  logic         verdict_valid;
  logic [63:0]  verdict_data;
  logic [21:0]  scan_out;
  logic         hdr_valid = 1'b0;
  logic         hdr_ready;
  logic [255:0] hdr_data = 256'd0;
  logic         hdr_last = 1'b0;
  logic         ack_valid;
  logic [255:0] ack_data;
  logic         ack_last;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 8'd0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  frl_top u_top (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (1'b0),
    .scan_in        (22'd0),
    .scan_out       (scan_out),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .verdict_valid  (verdict_valid),
    .verdict_ready  (1'b1),
    .verdict_data   (verdict_data),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_data       (hdr_data),
    .hdr_last       (hdr_last),
    .ack_valid      (ack_valid),
    .ack_ready      (1'b1),
    .ack_data       (ack_data),
    .ack_last       (ack_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Rising edges so far, which numbers the coming edge when read at a falling edge
  int cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  int errors = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("LATENCY error at cycle %0d: %s", cycle, text);
  endfunction

  // Stimulus
  logic [31:0]  random_state = 32'h3c6e_f372;
  int           gap [DESCRIPTORS];
  logic [191:0] descriptor [DESCRIPTORS];
  int           bank_count [4];
  int           back_to_back = 0;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // One heavy packet in 16 carries RST. Over the limit in a tarpit bank it
  // is dropped, or it ends the flow's tarpit slot if it holds one. The
  // arrival time carries the descriptor's number back as a tag.
  function automatic logic [191:0] make_descriptor(int number);
    logic [191:0] data;
    int           bank;
    int           bucket;
    int           length;
    logic [7:0]   flags;
    data = 192'd0;
    bank = random_below(4);
    bank_count[bank]++;
    flags = FLAG_ACK;
    if (random_below(2) == 0) begin
      bucket = random_below(HEAVY_BUCKETS);
      length = 1000 + random_below(515);
      if (random_below(16) == 0)
        flags = FLAG_ACK | FLAG_RST;
    end else begin
      bucket = HEAVY_BUCKETS + random_below(512 - HEAVY_BUCKETS);
      length = 60 + random_below(1455);
    end
    data[10:0] = {9'(bucket), 2'(bank)};
    data[26:11] = 16'(length);
    data[58:27] = random_state;
    data[90:59] = 32'(random_below(1 << 30));
    data[106:91] = 16'hffff;
    data[114:107] = flags;
    data[146:115] = 32'(number);
    return data;
  endfunction

  // Bursts of 1 to 12 back-to-back descriptors, with short gaps or gaps long
  // enough to drain the pipeline between them
  initial begin
    int number;
    int burst;
    int pause;
    number = 0;
    pause = 0;
    while (number < DESCRIPTORS) begin
      burst = 1 + random_below(12);
      for (int position = 0; position < burst && number < DESCRIPTORS; position++) begin
        gap[number] = position == 0 ? pause : 0;
        if (number > 0 && gap[number] == 0)
          back_to_back++;
        descriptor[number] = make_descriptor(number);
        number++;
      end
      pause = random_below(4) == 0 ? 20 + random_below(20) : 1 + random_below(6);
    end
  end

  // Descriptor source, on the falling edge
  int  taken_edge [DESCRIPTORS];
  int  sent = 0;
  bit  checking = 1'b0;

  task automatic offer_all();
    int stall;
    for (int number = 0; number < DESCRIPTORS; number++) begin
      if (gap[number] > 0) begin
        desc_valid = 1'b0;
        desc_data = 192'd0;
        repeat (gap[number]) @(negedge clk_core);
      end
      desc_valid = 1'b1;
      desc_data = descriptor[number];
      stall = 0;
      while (desc_ready !== 1'b1) begin
        stall++;
        if (stall > STALL_TIMEOUT) begin
          error($sformatf("desc_ready low for %0d cycles with descriptor %0d offered", STALL_TIMEOUT, number));
          desc_valid = 1'b0;
          return;
        end
        @(negedge clk_core);
      end
      taken_edge[number] = cycle;
      sent++;
      @(negedge clk_core);
    end
    desc_valid = 1'b0;
    desc_data = 192'd0;
  endtask

  // Verdict sink, on the falling edge
  int received = 0;
  int latency_least = -1;
  int latency_most = -1;
  int verdict_count [3];
  int verdict_most [3];
  int ack_requests = 0;
  int header_number [DESCRIPTORS];

  initial
    for (int code = 0; code < 3; code++) begin
      verdict_count[code] = 0;
      verdict_most[code] = -1;
    end

  always @(negedge clk_core) begin
    int           latency;
    logic [191:0] packet;
    logic [1:0]   code;
    if (checking) begin
      if ($isunknown(verdict_valid)) begin
        error("verdict_valid is unknown");
      end else if (verdict_valid) begin
        if (received >= sent) begin
          error($sformatf("verdict %016h with no descriptor outstanding", verdict_data));
        end else begin
          packet = descriptor[received];
          code = verdict_data[1:0];
          latency = cycle - taken_edge[received];
          if (verdict_data[63:32] !== 32'(received))
            error($sformatf("verdict %016h carries tag %0d, expected %0d", verdict_data, verdict_data[63:32],
                            received));
          else if (verdict_data[31:5] !== {packet[26:11], packet[10:0]})
            error($sformatf("verdict %016h does not carry the flow and length of descriptor %0d", verdict_data,
                            received));
          else if ($isunknown(verdict_data[4:0]) || code == 2'd3)
            error($sformatf("verdict %016h has no valid code", verdict_data));
          else if (verdict_data[2] !== (code == TARPIT && verdict_data[4:3] == 2'd0))
            error($sformatf("verdict %016h: ACK requested is wrong for its code and reason", verdict_data));
          else begin
            verdict_count[code]++;
            if (latency > verdict_most[code])
              verdict_most[code] = latency;
            if (verdict_data[2]) begin
              header_number[ack_requests] = received;
              ack_requests++;
            end
          end
          if (latency_least < 0 || latency < latency_least)
            latency_least = latency;
          if (latency > latency_most)
            latency_most = latency;
        end
        received++;
      end
    end
  end

  // Header source
  // Every verdict with an ACK requested gets its header back in verdict
  // order, or the top would run out of header slot credits. Only bytes 38 to
  // 45, which pair a header with its job, are filled in.
  int headers_sent = 0;

  initial begin
    logic [191:0] packet;
    logic [511:0] header;
    int           stall;
    forever begin
      @(negedge clk_core);
      if (headers_sent < ack_requests) begin
        packet = descriptor[header_number[headers_sent]];
        header = 512'd0;
        for (int index = 0; index < 4; index++) begin
          header[8 * (38 + index) +: 8] = packet[58 - 8 * index -: 8];
          header[8 * (42 + index) +: 8] = packet[90 - 8 * index -: 8];
        end
        for (int beat = 0; beat < 2; beat++) begin
          hdr_valid = 1'b1;
          hdr_data = header[256 * beat +: 256];
          hdr_last = beat == 1;
          stall = 0;
          while (hdr_ready !== 1'b1 && stall <= STALL_TIMEOUT) begin
            stall++;
            @(negedge clk_core);
          end
          if (stall > STALL_TIMEOUT)
            error($sformatf("hdr_ready low for %0d cycles with the header of descriptor %0d offered", STALL_TIMEOUT,
                            header_number[headers_sent]));
          @(negedge clk_core);
        end
        hdr_valid = 1'b0;
        hdr_data = 256'd0;
        hdr_last = 1'b0;
        headers_sent++;
      end
    end
  end

  // ACK frames leave with ack_ready held high
  int ack_frames = 0;

  always @(negedge clk_core)
    if (checking && ack_valid === 1'b1 && ack_last === 1'b1)
      ack_frames++;

  // Ring host
  // One frame at a time: a frame's eight bytes come back from ring_out seven
  // clk_ring cycles after they were sent, with the status of the node that
  // took it.
  logic [63:0] ring_back = 64'd0;
  int          ring_bytes = 0;

  always @(negedge clk_ring)
    if (ring_out_valid === 1'b1) begin
      ring_back = {ring_back[55:0], ring_out_data};
      ring_bytes++;
    end

  task automatic ring_frame(input logic [63:0] frame, output logic [63:0] back);
    ring_bytes = 0;
    for (int index = 0; index < 8; index++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = frame[63 - 8 * index -: 8];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    repeat (RING_LATENCY + 1) @(negedge clk_ring);
    if (ring_bytes != 8)
      error($sformatf("ring frame %016h came back with %0d of its 8 bytes", frame, ring_bytes));
    back = ring_back;
  endtask

  // A write is posted until the node accepts it, then its result is polled until done
  task automatic ring_write(input int hop, input logic [15:0] address, input logic [31:0] data);
    logic [63:0] back;
    int          attempts;

    attempts = 0;
    back = 64'd0;
    while (attempts == 0 || (back[55:52] == STATUS_BUSY && attempts < RING_ATTEMPTS)) begin
      ring_frame({8'(hop), 4'd0, 2'd0, COMMAND_WRITE, address, data}, back);
      attempts++;
    end
    if (back[55:52] != STATUS_ACCEPTED) begin
      error($sformatf("ring write to hop %0d address %04h returned status %0d after %0d attempts", hop, address,
                      back[55:52], attempts));
      return;
    end

    attempts = 0;
    while (attempts == 0 || (back[55:52] == STATUS_PENDING && attempts < RING_ATTEMPTS)) begin
      ring_frame({8'(hop), 4'd0, 2'd0, COMMAND_RESULT, address, 32'd0}, back);
      attempts++;
    end
    if (back[55:52] != STATUS_DONE)
      error($sformatf("ring write to hop %0d address %04h finished with status %0d", hop, address, back[55:52]));
  endtask

  task automatic configure();
    for (int bank = 0; bank < 4; bank++) begin
      ring_write(1 + bank, PROFILE_INDEX, 32'd0);
      ring_write(1 + bank, PROFILE_RATE, {16'd0, RATE});
      ring_write(1 + bank, PROFILE_BURST, {8'd0, BURST});
      ring_write(1 + bank, PROFILE_ACTION, bank % 2 == 0 ? 32'd1 : 32'd2);
      ring_write(1 + bank, PROFILE_COMMAND, 32'd1);
    end
  endtask

  function automatic bit drained();
    return received >= sent && headers_sent >= ack_requests && ack_frames >= ack_requests;
  endfunction

  // Reset, configuration, traffic and summary
  initial begin
    int waited;
    int filled;
    bit pass;

    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    checking = 1'b1;

    waited = 0;
    while (desc_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge clk_core);
      waited++;
    end
    if (desc_ready !== 1'b1) begin
      error($sformatf("desc_ready still low %0d cycles after reset", READY_TIMEOUT));
    end else begin
      // Buckets hold time 0 from the initialisation sweep, so every bucket
      // is full once FILL_CYCLES have passed since it ended. The ring host
      // returns on a clk_ring edge, and the descriptor source must start on
      // a falling edge of clk_core.
      filled = cycle + FILL_CYCLES;
      configure();
      @(negedge clk_core);
      while (cycle < filled)
        @(negedge clk_core);
      if (errors == 0)
        offer_all();
    end

    waited = 0;
    while (!drained() && waited < DRAIN_TIMEOUT) begin
      @(negedge clk_core);
      waited++;
    end
    if (received < sent)
      error($sformatf("%0d verdicts missing %0d cycles after the last descriptor", sent - received, DRAIN_TIMEOUT));
    repeat (QUIET_CYCLES) @(negedge clk_core);

    // Summary
    $display("LATENCY descriptors per bank %0d %0d %0d %0d", bank_count[0], bank_count[1], bank_count[2],
             bank_count[3]);
    $display("LATENCY descriptors sent %0d of %0d, %0d back-to-back", sent, DESCRIPTORS, back_to_back);
    $display("LATENCY verdicts received %0d", received);
    $display("LATENCY verdicts pass %0d drop %0d tarpit %0d, at least %0d each", verdict_count[PASS],
             verdict_count[DROP], verdict_count[TARPIT], VERDICT_LEAST);
    $display("LATENCY ACK requests %0d, headers sent %0d, ACK frames %0d", ack_requests, headers_sent, ack_frames);
    $display("LATENCY minimum %0d cycles", latency_least);
    $display("LATENCY maximum by verdict pass %0d drop %0d tarpit %0d", verdict_most[PASS], verdict_most[DROP],
             verdict_most[TARPIT]);
    $display("LATENCY maximum %0d cycles, limit %0d", latency_most, LATENCY_LIMIT);
    pass = errors == 0 && sent == DESCRIPTORS && received == sent && latency_least >= 0 &&
           latency_most <= LATENCY_LIMIT && headers_sent == ack_requests && ack_frames == ack_requests;
    for (int bank = 0; bank < 4; bank++)
      pass = pass && bank_count[bank] > 0;
    for (int code = 0; code < 3; code++)
      pass = pass && verdict_count[code] >= VERDICT_LEAST;
    if (pass)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  end

endmodule
