# ASAP7 Liberty by corner, in the order that the tools need
set kit_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set kit_vts {LVT RVT SLVT}

# Standard cells come first, since the first file sets the time unit (ps). The memories have a
# typical view only, which serves every corner.
proc kit_libs {corner} {
  global kit_dir kit_vts
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt $kit_vts {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib.gz]] 0]
    }
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  }
  lappend files $kit_dir/lib/NLDM/fakeram_256x128.lib $kit_dir/lib/NLDM/fakeram7_64x256.lib
  return $files
}

set kit_lefs [list \
  $kit_dir/lef/asap7_tech_1x_201209.lef \
  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $kit_dir/lef/fakeram_256x128.lef \
  $kit_dir/lef/fakeram7_64x256.lef]

# Cells that the flow never chooses
# The x1p and xp sizes crowd the pins, DFFHQx4 has no scan twin, and scan flops and clock gates
# come only by hand.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Fill, in each threshold voltage, since a gap takes the implant of its neighbours
set kit_fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend kit_fillers ${cell}_ASAP7_75t_$vt
  }
}
