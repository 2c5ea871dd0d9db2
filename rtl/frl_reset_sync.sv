// Reset synchroniser, active-low pin in, active-high synchronous reset out

module frl_reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic reset
);

  logic reset_n_first;
  logic reset_n_second;

  always_ff @(posedge clock) begin
    reset_n_first <= reset_n;
    reset_n_second <= reset_n_first;
  end

  assign reset = ~reset_n_second;

endmodule
