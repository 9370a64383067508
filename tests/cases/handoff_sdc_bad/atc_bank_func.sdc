# Bad input for the hand-off SDC check of the partition in mode func: it sources a machine path,
# wraps a constraint in Tcl control flow and sets no port budget, so the check must refuse it
current_design atc_bank
source /opt/signoff/sdc.tcl
create_clock -name clk -period 941.0000 [get_ports {clk}]
if {1} {
  set_clock_uncertainty -setup 28.0000 clk
}
set_clock_uncertainty -hold 8.0000 clk
