# Kit views and the partition's abstract for a top session
source flow/common/read_kit.tcl

read_lef $::env(TOP_BANK_LEF)
foreach corner $flow_corners {
  read_liberty -corner $corner [file join $::env(TOP_BANK_VIEWS) atc_bank_$corner.lib]
}
