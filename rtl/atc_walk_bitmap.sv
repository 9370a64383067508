// Two-level ready bitmap that steps an invalidation walk over occupied sets.
// A walk loads a copy of the occupancy bits, 20 groups of 16 with one group
// word bit for each non-empty group. The first set is found by a find-first-set
// on the group word and then on that group, and a visit clears its bit, so
// every set that was occupied at the start is visited exactly once.
module atc_walk_bitmap #(
  parameter int GROUPS = 20,
  parameter int GROUP_W = 16
) (
  input  logic                                       clk,
  input  logic                                       load,
  input  logic [GROUPS*GROUP_W-1:0]                  occupied,
  input  logic                                       visit,
  output logic                                       any,
  output logic [$clog2(GROUPS)+$clog2(GROUP_W)-1:0]  first
);

  localparam int GROUP_INDEX_W = $clog2(GROUPS);
  localparam int BIT_INDEX_W = $clog2(GROUP_W);

  logic [GROUPS-1:0][GROUP_W-1:0] copy;
  logic [GROUPS-1:0]              group_word;
  logic [GROUP_INDEX_W-1:0]       first_group;
  logic [GROUP_W-1:0]             group_bits;
  logic [BIT_INDEX_W-1:0]         first_bit;
  logic [GROUP_W-1:0]             remaining_bits;

  // First non-empty group
  always_comb begin
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_word[g]) begin
        first_group = GROUP_INDEX_W'(g);
      end
    end
  end

  assign group_bits = copy[first_group];

  // First set bit in that group
  always_comb begin
    first_bit = '0;
    for (int b = GROUP_W - 1; b >= 0; b--) begin
      if (group_bits[b]) begin
        first_bit = BIT_INDEX_W'(b);
      end
    end
  end

  assign remaining_bits = group_bits & ~(GROUP_W'(1) << first_bit);
  assign any = |group_word;
  assign first = {first_group, first_bit};

  // Copy and clear on visit
  always_ff @(posedge clk) begin
    if (load) begin
      copy <= occupied;
      for (int g = 0; g < GROUPS; g++) begin
        group_word[g] <= |occupied[g*GROUP_W +: GROUP_W];
      end
    end else if (visit) begin
      copy[first_group] <= remaining_bits;
      group_word[first_group] <= |remaining_bits;
    end
  end

endmodule
