// Parallel-prefix carry for Yosys's $lcu. Techmap tries map modules in name order, so the _80_ prefix puts this one ahead of the stock ripple carry (_90_lcu).

(* techmap_celltype = "$lcu" *)
module _80_frl_carry_prefix (P, G, CI, CO);
  parameter WIDTH = 2;

  (* force_downto *)
  input [WIDTH-1:0] P;
  (* force_downto *)
  input [WIDTH-1:0] G;
  input CI;
  (* force_downto *)
  output [WIDTH-1:0] CO;

  wire [1023:0] _TECHMAP_DO_ = "proc; opt -fast";

  integer level;
  integer bit_index;
  (* force_downto *)
  reg [WIDTH-1:0] propagate;
  (* force_downto *)
  reg [WIDTH-1:0] generate_;

  // Kogge-Stone: each level doubles the span that every bit has combined
  always @* begin
    propagate = P;
    generate_ = G;
    generate_[0] = G[0] | (P[0] & CI);
    for (level = 1; level < WIDTH; level = level * 2) begin
      for (bit_index = WIDTH - 1; bit_index >= level; bit_index = bit_index - 1) begin
        generate_[bit_index] = generate_[bit_index] | (propagate[bit_index] & generate_[bit_index - level]);
        propagate[bit_index] = propagate[bit_index] & propagate[bit_index - level];
      end
    end
  end

  assign CO = generate_;

endmodule
