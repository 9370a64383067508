# Bank power grid: M1 and M2 rails, M5 and M6 straps, the M6 straps being the partition's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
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
