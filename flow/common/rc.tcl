# Wire parasitics before extraction
source $kit_dir/setRC.tcl

# Clock wires are estimated on M5, where the tree is routed; the kit's default mixes in the thin
# lower layers and overstates insertion delay.
set_wire_rc -clock -layer M5
