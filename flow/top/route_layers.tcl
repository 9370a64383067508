# Routing layers and the share of each that global routing holds back, for both of the route stage's
# sessions
set_routing_layers -signal M2-M7 -clock M5-M7

# Global route
# The spine's east-west wiring is the crowded part, on M2, M4 and M6. M2 keeps room for the cells'
# own pin access, and M3 and M5 for the vias that reach M2 and M4. M4, M6 and M7 hold no pins, and
# detailed routing cleared the r08 layout with no violation where global routing had counted 1,004
# tracks of overflow at a fifth of each layer held back. Run r17, with a tenth held back on those
# layers and 30% on M2, still counted 26 tracks over, one track in each of 25 gcells, every one with
# free tracks, and detailed routing then finished with no violation. Those gcells lie in the columns
# of the spine's M5 straps, 10.8 um apart, whose via stacks down to the rails take an M4 track at
# every rail (see pdn.tcl). M4, M6 and M7 kept a twentieth from then on, and M2, at the spine's 30%
# or so of cell area, a fifth. With these the second full route still left 1 to 5 tracks over in
# trial tops of run r32, one track in each gcell, every one with free tracks, on those columns in
# the spine's north half. Horizontal wires cross every strap column, the via stacks there already
# take their M4 tracks, and M4, M6 and M7 hold no cell pins, so the twentieth held back on them
# only narrowed the columns further: without it the same routes left no overflow on two of those
# tops (r32), and M2 at 15% instead of a fifth still left one track. M4, M6 and M7 therefore keep
# nothing back. With the result buffers' selects at the spine's east end, a fifth held back on M2
# left 1 to 6 tracks over there, every gcell with free tracks, and 15% left none on the same
# placements, with no violation in detailed routing (run r40). The route stops on any overflow that
# leaves no free track, and make route-overflow fails on any other.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6-M7 0
