// Free map of the 256 tarpit slots
//
// A bit per slot is 1 while the slot is free. The lowest free slot is
// offered from a register, so the lane's loop only sees a flop. A slot
// taken at B7 leaves the map a cycle later, from B8, and the offer includes
// a slot returned in the same edge. The offer is therefore stale for two
// cycles after a take, which is harmless because the tarpit unit is busy
// with the new slot's first update for exactly those cycles.

module frl_slot_map (
  input  logic         clock,
  input  logic         core_reset,

  input  logic         take,
  input  logic [7:0]   take_slot,
  input  logic         give_back,
  input  logic [7:0]   give_back_slot,

  output logic         offer_valid,
  output logic [7:0]   offer_slot,
  output logic [255:0] free_map,
  output logic [8:0]   free_count
);

  // Map
  logic [255:0] taken_mask;
  logic [255:0] returned_mask;
  logic [255:0] returned_map;

  always_comb begin
    for (int index = 0; index < 256; index++) begin
      taken_mask[index] = take && (take_slot == index[7:0]);
      returned_mask[index] = give_back && (give_back_slot == index[7:0]);
    end
  end

  assign returned_map = free_map | returned_mask;

  always_ff @(posedge clock) begin
    if (core_reset) begin
      free_map <= '1;
      free_count <= 9'd256;
    end else begin
      free_map <= returned_map & ~taken_mask;
      free_count <= free_count + {8'd0, give_back} - {8'd0, take};
    end
  end

  // Lowest free slot, as a tree of four-way choices. A choice needs only the
  // lower three of its four bits, since the fourth wins when they are clear.
  function automatic logic [1:0] lowest_of_four(input logic [2:0] present);
    if (present[0]) begin
      lowest_of_four = 2'd0;
    end else if (present[1]) begin
      lowest_of_four = 2'd1;
    end else if (present[2]) begin
      lowest_of_four = 2'd2;
    end else begin
      lowest_of_four = 2'd3;
    end
  endfunction

  logic [63:0]      free_in_4;
  logic [63:0][1:0] lowest_in_4;
  logic [15:0]      free_in_16;
  logic [15:0][3:0] lowest_in_16;
  logic [3:0]       free_in_64;
  logic [3:0][5:0]  lowest_in_64;
  logic [1:0]       quarter;

  always_comb begin
    for (int group = 0; group < 64; group++) begin
      free_in_4[group] = |returned_map[group * 4 +: 4];
      lowest_in_4[group] = lowest_of_four(returned_map[group * 4 +: 3]);
    end
    for (int group = 0; group < 16; group++) begin
      logic [1:0] part;
      part = lowest_of_four(free_in_4[group * 4 +: 3]);
      free_in_16[group] = |free_in_4[group * 4 +: 4];
      lowest_in_16[group] = {part, lowest_in_4[group * 4 + int'(part)]};
    end
    for (int group = 0; group < 4; group++) begin
      logic [1:0] part;
      part = lowest_of_four(free_in_16[group * 4 +: 3]);
      free_in_64[group] = |free_in_16[group * 4 +: 4];
      lowest_in_64[group] = {part, lowest_in_16[group * 4 + int'(part)]};
    end
    quarter = lowest_of_four(free_in_64[2:0]);
  end

  always_ff @(posedge clock) begin
    if (core_reset) begin
      offer_valid <= 1'b0;
      offer_slot <= '0;
    end else begin
      offer_valid <= |free_in_64;
      offer_slot <= {quarter, lowest_in_64[quarter]};
    end
  end

endmodule
