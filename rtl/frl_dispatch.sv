// Descriptor dispatch to the four banks.
//
// We decode the bank from flow index bits 1:0 and load the shared dispatch
// register when a verdict queue entry is free and the register is empty or
// being taken. Each bank sees its own req_valid and the common req_data, and
// the register holds while the addressed bank's req_ready is low.

module frl_dispatch (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         descriptor_valid,
  output logic         descriptor_taken,
  input  logic [10:0]  flow_index,
  input  logic [15:0]  length,
  input  logic [31:0]  sequence_number,
  input  logic [31:0]  acknowledgment_number,
  input  logic         syn,
  input  logic         rst,

  input  logic         queue_free,

  output logic [3:0]   req_valid,
  input  logic [3:0]   req_ready,
  output logic [90:0]  req_data
);

  logic       register_free;
  logic [3:0] bank_select;

  assign register_free = ~(|(req_valid & ~req_ready));
  assign descriptor_taken = descriptor_valid & queue_free & register_free;

  always_comb begin
    bank_select = 4'b0000;
    bank_select[flow_index[1:0]] = 1'b1;
  end

  // Bank request valids
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      req_valid <= 4'b0000;
    end else if (descriptor_taken) begin
      req_valid <= bank_select;
    end else if (register_free) begin
      req_valid <= 4'b0000;
    end
  end

  // Shared request data
  logic data_clock;

  frl_clock_gate u_data_gate (
    .clock       (clk_core),
    .enable      (descriptor_taken),
    .scan_en     (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    req_data <= {rst, syn, acknowledgment_number, sequence_number, length, flow_index[10:2]};
  end

endmodule
