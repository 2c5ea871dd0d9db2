// Descriptor-to-verdict latency of frl_top, for Icarus
module frl_latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DESCRIPTORS = 500;
  localparam int LATENCY_LIMIT = 16;
  localparam int RESET_CYCLES = 64;
  localparam int READY_TIMEOUT = 1000;
  localparam int STALL_TIMEOUT = 100;
  localparam int DRAIN_TIMEOUT = 200;
  localparam int QUIET_CYCLES = 32;
  localparam int ERROR_LIMIT = 8;
  localparam logic [7:0] FLAG_ACK = 8'h10;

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
  logic         hdr_ready;
  logic         ack_valid;
  logic [255:0] ack_data;
  logic         ack_last;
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
    .hdr_valid      (1'b0),
    .hdr_ready      (hdr_ready),
    .hdr_data       (256'd0),
    .hdr_last       (1'b0),
    .ack_valid      (ack_valid),
    .ack_ready      (1'b1),
    .ack_data       (ack_data),
    .ack_last       (ack_last),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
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

  // Profile 0 after the initialisation sweep has rate 0, burst 0 and action
  // pass, so every descriptor gets pass reason 1 with no ring setup. The
  // arrival time carries the descriptor's number back as a tag.
  function automatic logic [191:0] make_descriptor(int number);
    logic [191:0] data;
    int           bank;
    data = 192'd0;
    bank = random_below(4);
    bank_count[bank]++;
    data[10:0] = {9'(random_below(512)), 2'(bank)};
    data[26:11] = 16'(60 + random_below(1455));
    data[58:27] = random_state;
    data[90:59] = 32'(random_below(1 << 30));
    data[106:91] = 16'hffff;
    data[114:107] = FLAG_ACK;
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

  always @(negedge clk_core) begin
    int latency;
    if (checking) begin
      if ($isunknown(verdict_valid)) begin
        error("verdict_valid is unknown");
      end else if (verdict_valid) begin
        if (received >= sent) begin
          error($sformatf("verdict %016h with no descriptor outstanding", verdict_data));
        end else begin
          if (verdict_data[63:32] !== 32'(received))
            error($sformatf("verdict %016h carries tag %0d, expected %0d", verdict_data, verdict_data[63:32],
                            received));
          latency = cycle - taken_edge[received];
          if (latency_least < 0 || latency < latency_least)
            latency_least = latency;
          if (latency > latency_most)
            latency_most = latency;
        end
        received++;
      end
    end
  end

  // Reset, traffic and summary
  initial begin
    int waited;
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
    if (desc_ready !== 1'b1)
      error($sformatf("desc_ready still low %0d cycles after reset", READY_TIMEOUT));
    else
      offer_all();

    waited = 0;
    while (received < sent && waited < DRAIN_TIMEOUT) begin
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
    $display("LATENCY minimum %0d cycles", latency_least);
    $display("LATENCY maximum %0d cycles, limit %0d", latency_most, LATENCY_LIMIT);
    pass = errors == 0 && sent == DESCRIPTORS && received == sent && latency_least >= 0 &&
           latency_most <= LATENCY_LIMIT;
    for (int bank = 0; bank < 4; bank++)
      pass = pass && bank_count[bank] > 0;
    if (pass)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  end

endmodule
