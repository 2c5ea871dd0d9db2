// Two-entry skid register with ready from a flop on both sides

module frl_skid_register #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             open,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             out_free;
  logic             load_out;
  logic             load_spare;
  logic             spare_valid_next;

  assign take = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;
  assign load_out = out_free & (spare_valid | take);
  assign load_spare = take & ~out_free;
  assign spare_valid_next = spare_valid ? ~out_free : load_spare;

  // Control
  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid | take;
      end
      spare_valid <= spare_valid_next;
      in_ready <= open & ~spare_valid_next;
    end
  end

  // Data
  logic out_clock;
  logic spare_clock;

  frl_clock_gate u_out_gate (
    .clock       (clock),
    .enable      (load_out),
    .scan_en     (scan_en),
    .gated_clock (out_clock)
  );

  frl_clock_gate u_spare_gate (
    .clock       (clock),
    .enable      (load_spare),
    .scan_en     (scan_en),
    .gated_clock (spare_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= in_data;
  end

endmodule
