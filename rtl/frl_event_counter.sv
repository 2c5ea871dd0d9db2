// Event counter of a register block, 32 bits modulo 2^32

module frl_event_counter (
  input  logic        clock,
  input  logic        reset,
  input  logic        increment,
  output logic [31:0] count
);

  // We count an event a cycle after it comes. The upper half steps when the
  // lower half is all ones, which a flag tracks a cycle ahead, so that no
  // carry runs through all 32 bits in one cycle.
  logic        counted;
  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  always_ff @(posedge clock) begin
    if (reset) begin
      counted <= 1'b0;
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else begin
      counted <= increment;

      if (counted) begin
        low <= low + 16'd1;
        high <= high + 16'(low_full);
      end

      low_full <= counted ? (low == 16'hFFFE) : (low == 16'hFFFF);
    end
  end

  assign count = {high, low};

endmodule
