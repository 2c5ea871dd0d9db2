// Register ring host: sends frames, collects them back and checks the ring's timing
module frl_tb_ring (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 7;

  typedef struct {
    bit         valid;
    logic [7:0] data;
    int         frame;
    int         index;
    bit         last;
  } byte_t;

  typedef struct {
    bit valid;
    int frame;
    int index;
    bit exempt;
  } log_t;

  int errors = 0;
  bit checking = 0;

  // Index of the clk_ring edge that follows the current falling edge
  longint cycle = 0;

  byte_t  transmit [$];
  log_t   sent [longint];
  int     next_frame = 0;

  logic [63:0] received [int];
  int          received_count [int];
  bit          frame_exempt [int];
  longint      frame_last_edge [int];

  // Ring reset bookkeeping, from the pin value seen by the coming edge
  int     reset_low_edges = 0;
  int     edges_since_rise = 1000;
  longint last_window_edge = -100;
  bit     burst_exempt = 0;
  bit     previous_valid = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL ring at %0t: %s", $realtime, text);
  endfunction

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
  end

  always @(negedge clk_ring) begin
    byte_t next;
    log_t  entry;
    bit    window;

    // reset window
    if (!rst_ring_n) begin
      reset_low_edges++;
      edges_since_rise = 0;
    end else begin
      reset_low_edges = 0;
      edges_since_rise++;
    end
    window = !rst_ring_n || edges_since_rise <= 4;
    if (window)
      last_window_edge = cycle;

    // returned byte
    if (checking && !rst_ring_n && reset_low_edges >= 4 && ring_out_valid)
      fail("ring_out_valid is 1 during the ring reset");
    if (checking && rst_ring_n && edges_since_rise <= 2 && ring_out_valid)
      fail("ring_out_valid is 1 within two cycles after the ring reset");
    if (sent.exists(cycle - LATENCY)) begin
      entry = sent[cycle - LATENCY];
      sent.delete(cycle - LATENCY);
      if (entry.exempt || last_window_edge >= cycle - LATENCY) begin
        if (entry.valid && entry.frame >= 0)
          frame_exempt[entry.frame] = 1;
        if (entry.valid && ring_out_valid && entry.frame >= 0) begin
          received[entry.frame][63 - 8 * entry.index -: 8] = ring_out_data;
          received_count[entry.frame]++;
        end
      end else begin
        if (checking && ring_out_valid != entry.valid)
          fail($sformatf("ring_out_valid is %0d, 7 clk_ring cycles after ring_in_valid %0d (edge %0d)",
                         ring_out_valid, entry.valid, cycle));
        if (entry.valid && ring_out_valid && entry.frame >= 0) begin
          received[entry.frame][63 - 8 * entry.index -: 8] = ring_out_data;
          received_count[entry.frame]++;
        end
      end
    end else if (checking && ring_out_valid && last_window_edge < cycle - LATENCY && cycle > 20) begin
      fail("ring_out_valid is 1 with no byte sent 7 cycles before");
    end

    // byte for the coming edge
    if (transmit.size() > 0)
      next = transmit.pop_front();
    else
      next = '{valid: 0, data: 8'h00, frame: -1, index: 0, last: 0};
    ring_in_valid = next.valid;
    ring_in_data = next.valid ? next.data : 8'h00;

    if (window)
      burst_exempt = next.valid;
    else if (!next.valid)
      burst_exempt = 0;
    else if (!previous_valid)
      burst_exempt = 0;
    previous_valid = next.valid;

    entry = '{valid: next.valid, frame: next.frame, index: next.index, exempt: window || burst_exempt};
    sent[cycle] = entry;
    if (next.valid && next.frame >= 0) begin
      if (next.last)
        frame_last_edge[next.frame] = cycle;
      if (entry.exempt)
        frame_exempt[next.frame] = 1;
    end
  end

  always @(posedge clk_ring)
    cycle <= cycle + 1;

  // Queue frames back to back; returns the number of the first
  function automatic void send(input logic [63:0] frames [$], output int first);
    first = next_frame;
    foreach (frames[i]) begin
      received[next_frame] = 64'h0;
      received_count[next_frame] = 0;
      frame_exempt[next_frame] = 0;
      for (int b = 0; b < 8; b++)
        transmit.push_back('{valid: 1, data: frames[i][63 - 8 * b -: 8], frame: next_frame, index: b,
                             last: b == 7});
      next_frame++;
    end
  endfunction

  // Queue raw bytes on consecutive cycles, numbered as frames of eight
  function automatic void send_bytes(input logic [7:0] bytes [$], output int first);
    first = next_frame;
    foreach (bytes[i]) begin
      if (i % 8 == 0) begin
        received[next_frame] = 64'h0;
        received_count[next_frame] = 0;
        frame_exempt[next_frame] = 0;
        next_frame++;
      end
      transmit.push_back('{valid: 1, data: bytes[i], frame: first + i / 8, index: i % 8,
                           last: i % 8 == 7 || i == bytes.size() - 1});
    end
  endfunction

  // Queue cycles with valid 0
  function automatic void send_idle(int cycles);
    repeat (cycles)
      transmit.push_back('{valid: 0, data: 8'h00, frame: -1, index: 0, last: 0});
  endfunction

  // True once the last byte of the frame has been taken by the ring
  function automatic bit frame_sent(int frame);
    return frame_last_edge.exists(frame) && cycle > frame_last_edge[frame];
  endfunction

  // Wait until the frame has come back, or would have
  task automatic collect(input int frame, output logic [63:0] data, output int count, output bit exempt);
    int guard;
    guard = 0;
    while (!(frame_last_edge.exists(frame) && cycle > frame_last_edge[frame] + LATENCY + 1)) begin
      @(posedge clk_ring);
      guard++;
      if (guard > 100000) begin
        fail($sformatf("frame %0d was never sent", frame));
        break;
      end
    end
    data = received[frame];
    count = received_count[frame];
    exempt = frame_exempt[frame];
    received.delete(frame);
    received_count.delete(frame);
    frame_exempt.delete(frame);
    frame_last_edge.delete(frame);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask
endmodule
