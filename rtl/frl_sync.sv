// Two-flop synchroniser for level signals

module frl_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] synced
);

  // We place plain kit flops by name so that scan insertion and the
  // crossing check can find both stages. The cell has only an inverted
  // output, and the two inversions cancel.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : bit_sync
    logic first_n;

    DFFHQNx1_ASAP7_75t_R stage_first (
      .CLK (clock),
      .D   (data[bit_index]),
      .QN  (first_n)
    );

    DFFHQNx1_ASAP7_75t_R stage_second (
      .CLK (clock),
      .D   (first_n),
      .QN  (synced[bit_index])
    );
  end

endmodule
