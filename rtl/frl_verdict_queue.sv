// Verdict queue, 16 entries in descriptor order.
//
// An entry is allocated when a descriptor is dispatched and holds the fields
// that the bank does not return. Banks answer in dispatch order after a fixed
// latency, so each response goes to the next entry in that order. The merge
// pops the head once its response is in. The free entries are the dispatch
// credit, so a response always finds its entry.

module frl_verdict_queue (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         scan_en,

  output logic         free,
  input  logic         allocate,
  input  logic [122:0] allocate_data,

  input  logic         response_valid,
  input  logic [84:0]  response_data,

  output logic         head_valid,
  output logic [122:0] head_descriptor,
  output logic [84:0]  head_response,
  input  logic         pop
);

  localparam int DEPTH = 16;

  logic [3:0]       tail;
  logic [3:0]       response_pointer;
  logic [3:0]       head;
  logic [4:0]       count;
  logic [DEPTH-1:0] answered;

  logic [122:0] descriptor_entry [DEPTH];
  logic [84:0]  response_entry [DEPTH];

  assign free = (count != 5'd16);
  assign head_valid = answered[head];
  assign head_descriptor = descriptor_entry[head];
  assign head_response = response_entry[head];

  // Pointers and occupancy
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      tail <= 4'd0;
      response_pointer <= 4'd0;
      head <= 4'd0;
      count <= 5'd0;
    end else begin
      if (allocate) begin
        tail <= tail + 4'd1;
      end
      if (response_valid) begin
        response_pointer <= response_pointer + 4'd1;
      end
      if (pop) begin
        head <= head + 4'd1;
      end
      if (allocate && !pop) begin
        count <= count + 5'd1;
      end else if (pop && !allocate) begin
        count <= count - 5'd1;
      end
    end
  end

  // Entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    logic         descriptor_clock;
    logic         response_clock;
    logic [122:0] descriptor_store;
    logic [84:0]  response_store;
    logic write_descriptor;
    logic write_response;

    assign write_descriptor = allocate & (tail == entry);
    assign write_response = response_valid & (response_pointer == entry);

    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        answered[entry] <= 1'b0;
      end else if (write_response) begin
        answered[entry] <= 1'b1;
      end else if (pop && head == entry) begin
        answered[entry] <= 1'b0;
      end
    end

    frl_clock_gate u_descriptor_gate (
      .clock       (clk_core),
      .enable      (write_descriptor),
      .scan_en     (scan_en),
      .gated_clock (descriptor_clock)
    );

    frl_clock_gate u_response_gate (
      .clock       (clk_core),
      .enable      (write_response),
      .scan_en     (scan_en),
      .gated_clock (response_clock)
    );

    always_ff @(posedge descriptor_clock) begin
      descriptor_store <= allocate_data;
    end

    always_ff @(posedge response_clock) begin
      response_store <= response_data;
    end

    assign descriptor_entry[entry] = descriptor_store;
    assign response_entry[entry] = response_store;
  end

endmodule
