# ============================================================================
# eqcheck_placed.tcl  Placed netlist and its copy for equivalence
# ============================================================================
# Run by laypnr -exit with PLACED_DB, PLACED_NETLIST, EQUIV_NETLIST and
# EQUIV_REMOVE_PORTS set.

source [file dirname [file normalize [info script]]]/../flow/common/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_db $::env(PLACED_DB)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Whole netlist
# ----------------------------------------------------------------------------
write_verilog $::env(PLACED_NETLIST)

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------
# The ports go from this session's copy only. Their nets stay as internal
# wires, so the chain ends and the port buffers are kept.
set removed {}
foreach bus $::env(EQUIV_REMOVE_PORTS) {
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus || [string match "${bus}\\\[*\\\]" $name]} {
      odb::dbBTerm_destroy $bterm
      incr count
    }
  }
  if {$count == 0} {
    error "no port $bus in [$block getName]"
  }
  lappend removed "$bus ($count bits)"
}
puts "equivalence copy: removed ports [join $removed {, }]"

# ----------------------------------------------------------------------------
# Cells without logic
# ----------------------------------------------------------------------------
# Tap, filler and decap cells have power pins only and no timing view, so
# the checker cannot read them. A master with any signal pin always stays.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[lsearch -exact $physical $name] >= 0} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $name
  }
}
puts "equivalence copy: left out [llength $physical] masters without signal pins: $physical"

if {[llength $physical]} {
  write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
} else {
  write_verilog $::env(EQUIV_NETLIST)
}
