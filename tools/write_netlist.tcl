# ============================================================================
# write_netlist.tcl  Verilog netlist of a layout database
# ============================================================================
# Run by laypnr -exit with CHECK_DB and CHECK_NETLIST set.

source [file dirname [file normalize [info script]]]/../flow/common/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
if {[info exists ::env(CHECK_EXTRA_LEFS)]} {
  foreach lef $::env(CHECK_EXTRA_LEFS) {
    read_lef $lef
  }
}

read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
