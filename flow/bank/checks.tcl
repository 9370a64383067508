# Stage checks that stop the flow: timing coverage, macros and supplies
set block [ord::get_db_block]
set faults {}

# Every endpoint constrained, every clock and input delay present
with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops -generated_clocks
}
if {[string trim $setup_text] ne ""} {
  lappend faults "timing setup:\n$setup_text"
}

# Macros inside the core, on the site grid and clear of each other
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {![$macro isFixed] && [$macro getPlacementStatus] ne "FIRM"} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    lappend faults "macro $name is off the site grid"
  }
  if {[$macro getOrient] ni {R0 MY MX R180}} {
    lappend faults "macro $name has orientation [$macro getOrient]"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# Supplies: every supply pin on its net, and the grid reaching every instance
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "grid $net: $message"
  }
}

if {[llength $faults]} {
  puts stderr "checks: [llength $faults] faults\n[join [lrange $faults 0 19] \n]"
  exit 1
}
puts "checks: timing coverage, [llength $macros] macros and supplies clean"
