# ============================================================================
# patch.tcl  Stepping B0 logic change on the routed slice
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl
source [file dirname [info script]]/signatures.tcl
source [file dirname [info script]]/spare_netlist.tcl

set start_db   $::env(ECO_START)
set netlist    $::env(ECO_NETLIST)
set cell_limit $::env(ECO_CELL_LIMIT)

read_views SS
read_db $start_db
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# For a metal-only change, the A0 arrival at every output pin and the
# required time at every input pin, ahead of any edit, give the patch's
# timing budget
if {[info exists ::env(ECO_PATCH_NETLIST)]} {
  estimate_parasitics -placement
  record_pin_times
}

set_routing_layers -signal [join $slice_signal_layers -] -clock [join $slice_clock_layers -]
set_global_routing_layer_adjustment [join $slice_signal_layers -] $route_adjustment
set_global_routing_layer_adjustment M2 $route_adjustment_across
set_global_routing_layer_adjustment M4 $route_adjustment_across

# ----------------------------------------------------------------------------
# Endpoints that change
# ----------------------------------------------------------------------------
# The scan outputs are tied in the synthesized netlist and join the chains in
# the layout, so they are not compared.
set inserted_ports {scan_out*}

read_database_netlist a0
read_verilog_netlist b0 $netlist
set a0_ends [endpoint_words a0]
set b0_ends [endpoint_words b0]

# Spare flops are not in the synthesized netlist, and their tied inputs are
# not compared either.
proc compared_end {key} {
  foreach pattern $::inserted_ports {
    if {[string match port:$pattern $key]} {
      return 0
    }
  }
  return [expr {![string match register:spare_* $key]}]
}

foreach {side other} {a0 b0 b0 a0} {
  foreach key [dict keys [set ${side}_ends]] {
    if {[compared_end $key] && ![dict exists [set ${other}_ends] $key]} {
      error "endpoint $key of $side has no partner in $other"
    }
  }
}

proc changed_ends {} {
  set changed {}
  dict for {key entry} $::b0_ends {
    if {[compared_end $key] && [lindex [dict get $::a0_ends $key] 2] != [lindex $entry 2]} {
      lappend changed $key
    }
  }
  return $changed
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

set changed [changed_ends]
puts "eco: [llength $changed] of [dict size $b0_ends] endpoints change"
if {[llength $changed] == 0} {
  error "the new netlist changes no endpoint"
}

# Every connection made or broken is kept, so that only those nets are
# routed again
set new_cells {}
set touched [dict create]
set removed {}

proc new_cell {master} {
  set name b0_eco_[llength $::new_cells]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  lappend ::new_cells $name
  return $inst
}

proc new_net {} {
  set name b0_eco_net_[llength $::new_cells]
  dict set ::touched $name 1
  return [odb::dbNet_create $::block $name]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getName] 1
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# Routes of the touched nets are updated when the session closes
global_route -start_incremental

# ----------------------------------------------------------------------------
# Flat subblock residuals
# ----------------------------------------------------------------------------
# Every residual of code 7 is zero in B0. The routed slice forms its
# residuals from the field bits of the subblock register through logic that
# synthesis merged with the dequantizer, and any width gives a zero residual
# from zero field bits. So each field bit is held at zero while the code is 7,
# at the register's output, and all the logic behind it stays. The register
# keeps its function, and its scan path keeps the ungated output.
set code_bits      {0 1 2}
set flat_decoder   NOR3x1_ASAP7_75t_SL
set flat_fanout    9
set field_gate     OR2x2_ASAP7_75t_SL

set subblock [dict create]
foreach cell [array names a0_master] {
  if {[regexp {^u_decoder\.u_unpacker\.subblock\\\[(\d+)\\\]} $cell -> bit]} {
    dict set subblock $bit $cell
  }
}
set field_bits [lmap bit [lsort -integer [dict keys $subblock]] {expr {$bit in $code_bits ? [continue] : $bit}}]
if {[llength $field_bits] != 36} {
  error "expected 36 field bits of the subblock register, found [llength $field_bits]"
}

proc subblock_output {bit} {
  return [[[$::block findInst [dict get $::subblock $bit]] findITerm QN] getNet]
}

# The flops hold the inverted bit (QN), so the decode of code 7 (all ones) is
# a NOR of their outputs, and a field bit is held by an OR with it. The field bits lie
# on the slice's worst paths, so the decode is copied to keep its fanout low.
set code_nets [lmap bit $code_bits {subblock_output $bit}]
set copies    [expr {([llength $field_bits] + $flat_fanout - 1) / $flat_fanout}]
set flat_nets {}
for {set copy 0} {$copy < $copies} {incr copy} {
  set decoder [new_cell $flat_decoder]
  set net [new_net]
  foreach pin {A B C} source $code_nets {
    connect_pin $decoder $pin $source
  }
  connect_pin $decoder Y $net
  lappend flat_nets $net
}

# A scan input, or a hold buffer that leads only to scan inputs, stays on the
# ungated output. The chain passes a field bit on through such buffers where
# the scan path needed hold delay.
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isOutputSignal] && ![scan_only $load]} {
        return 0
      }
    }
  }
  return 1
}

set index 0
foreach bit $field_bits {
  set output [subblock_output $bit]
  set gate [new_cell $field_gate]
  set gated [new_net]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal] && ![scan_only $iterm]} {
      connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $gated
    }
  }
  connect_pin $gate A $output
  connect_pin $gate B [lindex $flat_nets [expr {$index * $copies / [llength $field_bits]}]]
  connect_pin $gate Y $gated
  incr index
}

read_database_netlist a0
set a0_ends [endpoint_words a0]
set left [changed_ends]
puts "eco: [llength $field_bits] field bits held at zero under code 7, [llength $left] endpoints left"

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------
# Each endpoint that still differs takes the cone of the synthesized netlist,
# which stops wherever the routed slice already carries a function.
set a0_by_key [dict create]
foreach net [array names a0_driver] {
  set master $a0_master([lindex $a0_driver($net) 0])
  if {[info exists a0_port($net)] || [[$block findNet $net] getSigType] eq "CLOCK"
      || [describe_master $master] eq "gate"} {
    continue
  }
  dict lappend a0_by_key [word_key [net_word a0 $net]] $net
}

# Existing net with a word as {polarity buffered loads net}: the same
# polarity first, then a net driven by logic rather than a buffer, then the
# one with the fewest loads
proc find_existing {word} {
  if {[rare_word $word]} {
    return {}
  }
  set key [word_key $word]
  if {![dict exists $::a0_by_key $key]} {
    return {}
  }
  set found {}
  foreach net [dict get $::a0_by_key $key] {
    set value [net_word a0 $net]
    if {$value == $word} {
      set polarity 0
    } elseif {$value == ($::all_ones ^ $word)} {
      set polarity 1
    } else {
      continue
    }
    set buffered [regexp {^(BUF|HB)} $::a0_master([lindex $::a0_driver($net) 0])]
    set loads [expr {[info exists ::a0_loads($net)] ? [llength $::a0_loads($net)] : 0}]
    lappend found [list $polarity $buffered $loads $net]
  }
  if {[llength $found] == 0} {
    return {}
  }
  return [lindex [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $found]]] 0]
}

set eco_inverter INVx2_ASAP7_75t_R

proc build_net {b0_net} {
  if {[info exists ::built($b0_net)]} {
    return $::built($b0_net)
  }
  set word [net_word b0 $b0_net]
  set match [find_existing $word]
  if {$match ne "" && [lindex $match 0] == 0} {
    set ::built($b0_net) [lindex $match 3]
    return $::built($b0_net)
  }
  if {[regexp {^\d+'[bh]([01])$} $b0_net -> constant]} {
    set inst [new_cell [expr {$constant ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set net [new_net]
    connect_pin $inst [expr {$constant ? "H" : "L"}] $net
    set ::built($b0_net) [$net getName]
    return $::built($b0_net)
  }
  if {![info exists ::b0_driver($b0_net)]} {
    error "no net of the routed slice carries port or register net $b0_net"
  }
  lassign $::b0_driver($b0_net) cell pin
  set master $::b0_master($cell)
  if {[describe_master $master] ne "logic"} {
    error "no net of the routed slice carries the output of $cell"
  }
  set inputs [dict get $::master_outputs($master) $pin]

  # An inverter on the complement is taken where the synthesized cell would
  # need new cells behind it
  if {$match ne ""} {
    set direct 1
    foreach input $inputs {
      set found [find_existing [net_word b0 [dict get $::b0_pins($cell) $input]]]
      if {$found eq "" || [lindex $found 0] != 0} {
        set direct 0
      }
    }
    if {!$direct} {
      set inst [new_cell $::eco_inverter]
      set net [new_net]
      connect_pin $inst A [$::block findNet [lindex $match 3]]
      connect_pin $inst Y $net
      set ::built($b0_net) [$net getName]
      return $::built($b0_net)
    }
  }

  set sources {}
  foreach input $inputs {
    lappend sources $input [build_net [dict get $::b0_pins($cell) $input]]
  }
  set inst [new_cell $master]
  set net [new_net]
  foreach {input source} $sources {
    connect_pin $inst $input [$::block findNet $source]
  }
  connect_pin $inst $pin $net
  set ::built($b0_net) [$net getName]
  return $::built($b0_net)
}

set coned $left
set old_drivers {}
foreach key $left {
  lassign [dict get $a0_ends $key] cell pin word a0_net
  if {$cell eq ""} {
    error "output port $pin changes, and ports are not patched"
  }
  if {[info exists a0_driver($a0_net)]} {
    lappend old_drivers [lindex $a0_driver($a0_net) 0]
  }
  set source [$block findNet [build_net [lindex [dict get $b0_ends $key] 3]]]
  connect_pin [$block findInst $cell] $pin $source
}

# Dead logic behind the old drivers
set queue [lsort -unique $old_drivers]
while {[llength $queue] > 0} {
  set name [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [describe_master [[$inst getMaster] getName]] ne "logic"} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"
        && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
      $iterm disconnect
    }
  }
  lappend removed [plain_name $name]
  odb::dbInst_destroy $inst
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend queue [[$iterm getInst] getName]
      }
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    } else {
      dict set touched [$net getName] 1
    }
  }
}

# The edited slice must now agree with the new netlist at every endpoint
read_database_netlist a0
set a0_ends [endpoint_words a0]
set left [changed_ends]
if {[llength $left] > 0} {
  error "after the patch [llength $left] endpoints still differ, such as [lrange $left 0 4]"
}
puts [format "eco: %d cells added, %d removed, %d nets touched, every endpoint agrees" \
  [llength $new_cells] [llength $removed] [dict size $touched]]
if {[llength $new_cells] > $cell_limit} {
  error "the patch adds [llength $new_cells] cells, over the limit of $cell_limit"
}

# ----------------------------------------------------------------------------
# Patch netlist for the spare cells
# ----------------------------------------------------------------------------
# For a metal-only change the patch ends here: its cells are written out as
# logic equations, with the nets of the routed slice as ports, for synthesis
# onto the spare types, and nothing is saved.
if {[info exists ::env(ECO_PATCH_NETLIST)]} {
  write_patch_netlist $new_cells $::env(ECO_PATCH_NETLIST) $::env(ECO_PATCH_PORTS)
  exit
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# A new cell starts at the middle of the cells that it connects to, and the
# legalizer then moves only new cells: every other cell is locked around it.
set new_insts [lmap name $new_cells {$block findInst $name}]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "[$inst getName] connects to no placed cell"
  }
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------------
set rerouted 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: $rerouted nets to route again"

# ----------------------------------------------------------------------------
# Record and reports
# ----------------------------------------------------------------------------
set record [open $stage_dir/eco_patch.cells.rpt w]
puts $record "# endpoints given a new cone"
foreach key $coned {
  puts $record "endpoint $key"
}
puts $record "# cells added"
foreach inst $new_insts {
  puts $record "added    [$inst getName]    [[$inst getMaster] getName]"
}
puts $record "# cells removed"
foreach name $removed {
  puts $record "removed  $name"
}
puts $record "# nets routed again"
dict for {name -} $touched {
  if {[$block findNet $name] ne "NULL"} {
    puts $record "net      [plain_name $name]"
  }
}
close $record

global_connect
estimate_parasitics -placement
report_stage_timing eco_patch

set loop_path [lindex [find_timing_paths -path_delay max -group_path_count 1 \
  -from [get_pins u_decoder.u_unpacker.pointer*/CLK] -to [get_pins u_decoder.u_unpacker.pointer*/D]] 0]
puts [format "timing loop: %.1f ps at SS, placed" [get_property $loop_path slack]]

check_stage eco_patch
save_stage eco_patch
