# Bank power grid: M1 and M2 rails, M5 and M6 straps, the M6 straps being the partition's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 strap offset
# A strap that ends up over a memory's edge, or the edge of its halo where the cell rows stop,
# meets the rails below only in part and gets no via there. The offset centres each VSS and VDD
# pair in the widest gap between those edges, taken modulo the strap pitch.
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set core_left [expr {[[$block getCoreArea] xMin] / $microns}]
set strap_pitch 2.7
set strap_width 0.12
set strap_spacing 0.072
set edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach x [list [$box xMin] [$box xMax]] side {-1 1} {
    set x [expr {$x / $microns}]
    foreach edge [list $x [expr {$x + $side * $macro_halo}]] {
      lappend edges [expr {fmod($edge - $core_left + 10 * $strap_pitch, $strap_pitch)}]
    }
  }
}
set edges [lsort -real $edges]
set widest 0.0
foreach low $edges high [concat [lrange $edges 1 end] [expr {[lindex $edges 0] + $strap_pitch}]] {
  if {$high - $low > $widest} {
    set widest [expr {$high - $low}]
    set gap_start $low
  }
}
set pair [expr {2 * $strap_width + $strap_spacing}]
set strap_offset [expr {fmod($gap_start + ($widest - $pair + $strap_width) / 2, $strap_pitch)}]
set strap_offset [expr {round($strap_offset * 1000) / 1000.0}]
puts "pdn: M5 straps at offset $strap_offset um, [format %.3f $widest] um gap between memory edges"

# Standard cells
# M5 straps every 2.7 um and M6 every 5.4 um hold the drop from the M6 pins to any cell to 1.8 mV
# (0.26% of 0.7 V) at 42 mW, which counts 20 mW of logic and each memory's Liberty power on top of
# its 4 or 5 mW. The worst of it lies under the 64x256 memory, in the vias from its M4 rails up to
# the M6 straps.
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# Memories
# Their supply pins are M4 rails across the whole macro, which the M5 straps above them tap.
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY MX R180} \
  -halo {2.16 2.16 2.16 2.16} -cells {fakeram_256x128 fakeram7_64x256}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
