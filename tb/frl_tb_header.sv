// Packet buffer model: returns the requested headers in verdict order
module frl_tb_header (
  input  logic         clk_core,
  input  longint       cycle,
  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [255:0] hdr_data,
  output logic         hdr_last
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [511:0] bytes;
    longint       due;
    int           beats;
  } item_t;

  item_t  queue [$];
  bit     pause = 0;
  int     gap_percent = 0;
  int     completed = 0;
  longint done_edges [$];
  bit     presenting = 0;
  int     beat = 0;
  logic [31:0] random_state = 32'h2545_f491;

  initial begin
    hdr_valid = 0;
    hdr_data = 0;
    hdr_last = 0;
  end

  function automatic bit idle_cycle();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (random_state % 100) < gap_percent;
  endfunction

  always @(negedge clk_core) begin
    if (!presenting) begin
      if (beat > 0)
        presenting = !idle_cycle();
      else if (!pause && queue.size() > 0 && queue[0].due <= cycle)
        presenting = !idle_cycle();
    end

    // Beats after the first repeat bytes 32 to 63
    hdr_valid = presenting;
    hdr_last = presenting && beat == queue[0].beats - 1;
    if (presenting)
      hdr_data = beat > 0 ? queue[0].bytes[511:256] : queue[0].bytes[255:0];
    else
      hdr_data = 0;

    if (presenting && hdr_ready) begin
      presenting = 0;
      if (beat == queue[0].beats - 1) begin
        beat = 0;
        void'(queue.pop_front());
        completed++;
        done_edges.push_back(cycle);
      end else begin
        beat++;
      end
    end
  end

  function automatic void push(input logic [511:0] bytes, input longint due);
    queue.push_back('{bytes: bytes, due: due, beats: 2});
  endfunction

  // A header sent with the wrong number of beats
  function automatic void push_beats(input logic [511:0] bytes, input longint due, input int beats);
    queue.push_back('{bytes: bytes, due: due, beats: beats});
  endfunction

  // No header started and none half sent
  function automatic bit idle();
    return !presenting && beat == 0;
  endfunction
endmodule
