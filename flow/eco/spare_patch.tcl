# ============================================================================
# spare_patch.tcl  Stepping B0 on spare cells, metal only
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/spares.tcl
source [file dirname [info script]]/signatures.tcl
source [file dirname [info script]]/spare_netlist.tcl

set start_db   $::env(ECO_START)
set netlist    $::env(ECO_NETLIST)
set mapped     $::env(ECO_SPARE_NETLIST)
set ports_file $::env(ECO_PATCH_PORTS)

read_views SS
read_db $start_db
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal [join $slice_signal_layers -] -clock [join $slice_clock_layers -]
set_global_routing_layer_adjustment [join $slice_signal_layers -] $route_adjustment
set_global_routing_layer_adjustment M2 $route_adjustment_across
set_global_routing_layer_adjustment M4 $route_adjustment_across

# Every cell of the start, with its master and place, to prove at the end
# that the change moved, resized, added and removed none
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Patch, as mapped onto the spare types
# ----------------------------------------------------------------------------
lassign [read_mapped_netlist $mapped] patch_cells aliases
set input_nets [dict create]
set port_loads [dict create]
set channel [open $ports_file]
foreach line [split [string trim [read $channel]] \n] {
  switch [lindex $line 0] {
    input {
      dict set input_nets [lindex $line 1] [lindex $line 2]
    }
    output {
    }
    load {
      dict lappend port_loads [lindex $line 1] [lrange $line 2 3]
    }
    default {
      error "$ports_file: unparsed line: $line"
    }
  }
}
close $channel

proc spare_type_of {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} cell
  dict for {type name} $::spare_cells {
    if {$name eq $cell} {
      return $type
    }
  }
  return ""
}

set mapped_count [dict create]
foreach cell $patch_cells {
  lassign $cell name master pins
  set type [spare_type_of $master]
  if {$type eq ""} {
    error "mapped patch cell $name is a $master, which is no spare type"
  }
  dict incr mapped_count $type
}
puts "eco: patch maps onto [llength $patch_cells] spare cells: [join [lmap {type count} $mapped_count {expr {"$type $count"}}] {, }]"

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------
# A spare is free while every input is on its tie and its output drives
# nothing.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && $pin ne "CLK"} {
      if {$net eq "NULL" || ![string match $::spare_prefix*_tie_* [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_prefix* $name] || [string match *_tie_* $name]} {
    continue
  }
  set type [spare_type_of [[$inst getMaster] getName]]
  if {$type ne "" && [spare_free $inst]} {
    dict lappend free $type $inst
  }
}

# ----------------------------------------------------------------------------
# Binding
# ----------------------------------------------------------------------------
# Each patch cell is wanted at the middle of the slice cells that its nets
# reach, found again over four rounds for cells that reach only other patch
# cells. Pairs of a patch cell and a free spare of its type are then taken
# from the shortest distance up, each cell and each spare once. The mapping
# is timed with the views of one threshold, so a spare of another threshold
# counts as 20 um further away. Without that, the code 7 decode took RVT
# spares of the predictor's group, 62 ps each at SS against 25.

proc net_of_name {name} {
  while {[dict exists $::aliases $name]} {
    set name [dict get $::aliases $name]
  }
  return $name
}

proc fixed_points {net} {
  set points {}
  if {[dict exists $::input_nets $net]} {
    set slice_net [$::block findNet [dict get $::input_nets $net]]
    if {$slice_net eq "NULL"} {
      error "no net [dict get $::input_nets $net] in the start database"
    }
    foreach iterm [$slice_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [inst_center [$iterm getInst]]
      }
    }
  }
  foreach alias [concat $net [dict keys [dict filter $::aliases value $net]]] {
    if {[dict exists $::port_loads $alias]} {
      foreach load [dict get $::port_loads $alias] {
        lappend points [inst_center [$::block findInst [lindex $load 0]]]
      }
    }
  }
  return $points
}

proc index_nets {} {
  set ::net_cells [dict create]
  foreach cell $::patch_cells {
    lassign $cell name master pins
    foreach {pin net} $pins {
      dict lappend ::net_cells [net_of_name $net] $name
    }
  }
}

proc place_wanted {} {
  index_nets
  set ::wanted [dict create]
  for {set round 0} {$round < 4} {incr round} {
    foreach cell $::patch_cells {
      lassign $cell name master pins
      set xs {}
      set ys {}
      foreach {pin net} $pins {
        set net [net_of_name $net]
        foreach point [fixed_points $net] {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
        foreach other [dict get $::net_cells $net] {
          if {$other ne $name && [dict exists $::wanted $other]} {
            lassign [dict get $::wanted $other] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] > 0} {
        dict set ::wanted $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
}

place_wanted
dict for {type count} $mapped_count {
  set available [expr {[dict exists $free $type] ? [llength [dict get $free $type]] : 0}]
  if {$available < $count} {
    error "the patch needs $count spare $type cells, and $available are free"
  }
}

set other_threshold [to_dbu 20.0]
set pairs {}
foreach cell $patch_cells {
  lassign $cell name master pins
  if {![dict exists $wanted $name]} {
    error "patch cell $name reaches no cell of the slice"
  }
  lassign [dict get $wanted $name] x y
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> threshold
  foreach inst [dict get $free [spare_type_of $master]] {
    lassign [inst_center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {![string match *_$threshold [[$inst getMaster] getName]]} {
      incr distance $other_threshold
    }
    lappend pairs [list $distance $name $inst]
  }
}
set bound [dict create]
set taken [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance name inst
  if {[dict exists $bound $name] || [dict exists $taken $inst]} {
    continue
  }
  lassign [dict get $wanted $name] x y
  lassign [inst_center $inst] sx sy
  dict set bound $name [list $inst [expr {abs($sx - $x) + abs($sy - $y)}]]
  dict set taken $inst 1
}
set distances [lmap {name entry} $bound {to_um [lindex $entry 1]}]
puts [format "eco: %d patch cells bound to spares, %.1f um from where they are wanted on average, %.1f um at most" \
  [dict size $bound] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]

# ----------------------------------------------------------------------------
# Refinement
# ----------------------------------------------------------------------------
# The first binding places each cell for itself. Each bound cell then moves
# to a free spare of its type and threshold nearby, or trades spares with a
# bound cell of its type, wherever that shortens the half-perimeter of its
# nets, until a pass moves nothing.
set refine_radius [to_dbu 15.0]
set fixed_cache [dict create]
foreach net [dict keys $net_cells] {
  dict set fixed_cache $net [fixed_points $net]
}
set cell_nets [dict create]
foreach cell $patch_cells {
  lassign $cell name master pins
  dict set cell_nets $name [lsort -unique [lmap {pin net} $pins {net_of_name $net}]]
  dict set cell_master $name $master
}
set place_of [dict create]
dict for {name entry} $bound {
  dict set place_of $name [inst_center [lindex $entry 0]]
}

proc net_length {net} {
  set points [dict get $::fixed_cache $net]
  foreach name [dict get $::net_cells $net] {
    lappend points [dict get $::place_of $name]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
              + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc cells_length {names} {
  set nets {}
  foreach name $names {
    lappend nets {*}[dict get $::cell_nets $name]
  }
  set total 0
  foreach net [lsort -unique $nets] {
    incr total [net_length $net]
  }
  return $total
}

set free_spares [dict create]
dict for {type insts} $free {
  foreach inst $insts {
    if {![dict exists $taken $inst]} {
      dict lappend free_spares $type $inst
    }
  }
}
set before [cells_length [dict keys $bound]]
for {set pass 0} {$pass < 8} {incr pass} {
  set moves 0
  foreach name [dict keys $bound] {
    set master [dict get $cell_master $name]
    set type [spare_type_of $master]
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> threshold
    set inst [lindex [dict get $bound $name] 0]
    lassign [dict get $place_of $name] x y
    set best [cells_length [list $name]]
    set choice {}

    # A free spare nearby
    set candidates [expr {[dict exists $free_spares $type] ? [dict get $free_spares $type] : {}}]
    foreach other $candidates {
      if {![string match *_$threshold [[$other getMaster] getName]]} {
        continue
      }
      lassign [inst_center $other] ox oy
      if {abs($ox - $x) + abs($oy - $y) > $refine_radius} {
        continue
      }
      dict set place_of $name [list $ox $oy]
      set length [cells_length [list $name]]
      if {$length < $best} {
        set best $length
        set choice [list free $other]
      }
    }
    dict set place_of $name [list $x $y]

    # A trade with a bound cell of the same type
    set alone [cells_length [list $name]]
    foreach {partner entry} $bound {
      if {$partner eq $name || [dict get $cell_master $partner] ne $master} {
        continue
      }
      lassign [dict get $place_of $partner] px py
      if {abs($px - $x) + abs($py - $y) > $refine_radius} {
        continue
      }
      set pair [list $name $partner]
      set now [cells_length $pair]
      dict set place_of $name [list $px $py]
      dict set place_of $partner [list $x $y]
      set traded [cells_length $pair]
      dict set place_of $name [list $x $y]
      dict set place_of $partner [list $px $py]
      if {$traded < $now && $alone - ($now - $traded) < $best} {
        set best [expr {$alone - ($now - $traded)}]
        set choice [list trade $partner]
      }
    }

    if {$choice eq ""} {
      continue
    }
    lassign $choice kind other
    if {$kind eq "free"} {
      set list [dict get $free_spares $type]
      set index [lsearch -exact $list $other]
      dict set free_spares $type [lreplace $list $index $index $inst]
      dict set bound $name [list $other 0]
      dict set place_of $name [inst_center $other]
    } else {
      set partner_inst [lindex [dict get $bound $other] 0]
      dict set bound $name [list $partner_inst 0]
      dict set bound $other [list $inst 0]
      dict set place_of $name [inst_center $partner_inst]
      dict set place_of $other [inst_center $inst]
    }
    incr moves
  }
  if {$moves == 0} {
    break
  }
}
set after [cells_length [dict keys $bound]]
dict for {name entry} $bound {
  lassign [dict get $wanted $name] x y
  lassign [dict get $place_of $name] sx sy
  dict set bound $name [list [lindex $entry 0] [expr {abs($sx - $x) + abs($sy - $y)}]]
}
puts [format "eco: refinement in %d passes took the patch nets from %.0f to %.0f um of half-perimeter" \
  [expr {$pass + 1}] [to_um $before] [to_um $after]]

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------
# Routes of the touched nets are updated when the session closes
global_route -start_incremental

set touched [dict create]
set new_nets [dict create]
proc patch_net {net} {
  set net [net_of_name $net]
  if {[regexp {^1'b0$} $net]} {
    error "the mapped patch needs a constant, which no free spare provides"
  }
  if {[dict exists $::input_nets $net]} {
    return [$::block findNet [dict get $::input_nets $net]]
  }
  if {![dict exists $::new_nets $net]} {
    dict set ::new_nets $net [odb::dbNet_create $::block b0_spare_net_[dict size $::new_nets]]
  }
  return [dict get $::new_nets $net]
}

proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    dict set ::touched [$old getName] 1
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

set used [dict create]
foreach cell $patch_cells {
  lassign $cell name master pins
  set inst [lindex [dict get $bound $name] 0]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    rewire [$inst findITerm $pin] [patch_net $net]
  }
  dict incr used [spare_type_of $master]
}

# Slice pins that the patch drives, such as the loop registers' data pins,
# leave their A0 nets. The A0 cells behind those nets stay in place.
set moved_loads 0
dict for {port loads} $port_loads {
  set net [patch_net $port]
  foreach load $loads {
    lassign $load inst_name pin
    rewire [[$block findInst $inst_name] findITerm $pin] $net
    incr moved_loads
  }
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# A0 gates whose outputs B0 no longer reads would still switch with their
# inputs and load those nets. A logic cell is dead when no output reaches a
# port or a pin of a live cell. Registers, clock gates and SRAMs are never
# dead, so the search starts at cells that drive nothing and walks back
# through their fan-in.
proc reaches_live {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && ![dict exists $::dead [[$load getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc logic_cell {inst} {
  return [expr {[describe_master [[$inst getMaster] getName]] eq "logic"}]
}

set dead [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[logic_cell $inst] && ![reaches_live $inst]} {
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set inst [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $dead [$inst getName]]} {
    continue
  }
  dict set dead [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach source [$net getITerms] {
      set driver [$source getInst]
      if {[$source isOutputSignal] && ![dict exists $dead [$driver getName]]
          && [logic_cell $driver] && ![reaches_live $driver]} {
        lappend queue $driver
      }
    }
  }
}

# Spare ties with their level and the loads that each can still take
set tie_nets [dict create]
set tie_room [dict create]
foreach inst [$block getInsts] {
  if {![string match $spare_prefix*_tie_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set master [[$inst getMaster] getName]
      describe_master $master
      set level [expr {[::cell_function::$master/[[$iterm getMTerm] getName] 1] & 1}]
      set loads [expr {[llength [$net getITerms]] - 1}]
      dict set tie_nets [$net getName] [list $inst $level]
      dict set tie_room [$inst getName] [expr {$spare_tie_fanout - $loads}]
    }
  }
}

# Inputs of the dead cells that are still on logic nets. Free spares are dead
# as well, and already tied. A dead cell on the clock tree, or one kept from
# change, fails the stage, because the frozen tree and dont-touch must hold.
set dead_inputs [dict create]
foreach name [lsort [dict keys $dead]] {
  set inst [dict get $dead $name]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $tie_nets [$net getName]]} {
      continue
    }
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      error "dead cell $name reads clock net [$net getName], which the frozen clock tree keeps"
    }
    lappend inputs $iterm
  }
  if {[llength $inputs] == 0} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    error "dead cell $name ([[$inst getMaster] getName]) is dont-touch, and its inputs cannot be tied"
  }
  dict set dead_inputs $name $inputs
}

# Each input goes to the nearest spare tie that has room. A cell with every
# input constant has a constant output at either level, so the tie is taken
# whatever its level. The slice's spare ties are all low.
set tied_pins {}
set ties_used [dict create]
dict for {name inputs} $dead_inputs {
  set inst [dict get $dead $name]
  lassign [inst_center $inst] x y
  set nearest {}
  dict for {net_name entry} $tie_nets {
    lassign [inst_center [lindex $entry 0]] tx ty
    lappend nearest [list [expr {abs($tx - $x) + abs($ty - $y)}] $net_name]
  }
  set nearest [lsort -integer -index 0 $nearest]
  foreach iterm $inputs {
    set choice {}
    foreach candidate $nearest {
      lassign $candidate distance net_name
      set tie [lindex [dict get $tie_nets $net_name] 0]
      if {[dict get $tie_room [$tie getName]] > 0} {
        set choice $candidate
        break
      }
    }
    if {$choice eq ""} {
      error "no spare tie has room for [string map {\\ {}} $name]/[[$iterm getMTerm] getName]\
        ([dict size $tie_nets] ties of at most $spare_tie_fanout loads)"
    }
    lassign $choice distance net_name
    lassign [dict get $tie_nets $net_name] tie level
    set net [$block findNet $net_name]
    set old [$iterm getNet]
    $net setDoNotTouch 0
    rewire $iterm $net
    dict incr tie_room [$tie getName] -1
    dict incr ties_used [$tie getName]
    lappend tied_pins [list $name [[$iterm getMTerm] getName] \
      [expr {$old eq "NULL" ? "-" : [$old getName]}] [$tie getName] $level $distance]
  }
}

# Every dead cell must now see only tie nets
dict for {name inputs} $dead_inputs {
  foreach iterm $inputs {
    if {[$iterm getNet] eq "NULL" || ![dict exists $tie_nets [[$iterm getNet] getName]]} {
      error "dead cell $name still reads [[$iterm getMTerm] getName] from a logic net"
    }
  }
}
set distances [lmap entry $tied_pins {to_um [lindex $entry 5]}]
puts [format "eco: %d dead cells tied, %d inputs taken off their nets onto %d spare ties, %.1f um at most" \
  [dict size $dead_inputs] [llength $tied_pins] [dict size $ties_used] \
  [expr {[llength $distances] > 0 ? [tcl::mathfunc::max {*}$distances] : 0.0}]]
puts "eco: [expr {[dict size $dead] - [dict size $dead_inputs]}] more dead cells were on ties already or have no input"

foreach inst [$block getInsts] {
  if {[string match $spare_prefix*_tie_* [$inst getName]]} {
    [[$inst findITerm L] getNet] setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every endpoint must now agree with the resynthesized B0 netlist, and every
# cell must stand as it stood in A0, with its master.
set inserted_ports {scan_out*}
proc compared_end {key} {
  foreach pattern $::inserted_ports {
    if {[string match port:$pattern $key]} {
      return 0
    }
  }
  return [expr {![string match register:spare_* $key]}]
}
read_verilog_netlist b0 $netlist
read_database_netlist a0
set a0_ends [endpoint_words a0]
set b0_ends [endpoint_words b0]
set differ {}
dict for {key entry} $b0_ends {
  if {![compared_end $key]} {
    continue
  }
  if {![dict exists $a0_ends $key]} {
    error "endpoint $key of the B0 netlist has no partner in the patched slice"
  }
  if {[lindex [dict get $a0_ends $key] 2] != [lindex $entry 2]} {
    lappend differ $key
  }
}
if {[llength $differ] > 0} {
  error "after the patch [llength $differ] endpoints still differ, such as [lrange $differ 0 4]"
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
  } elseif {[dict get $start_cells $name] ne $now} {
    lappend changed "$name changed"
  }
}
if {[llength $changed] > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "the metal-only patch changed cells: [lrange $changed 0 9]"
}
puts [format "eco: every endpoint agrees, %d spares used, %d slice pins moved to the patch, no cell added, removed, moved or resized" \
  [dict size $bound] $moved_loads]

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
set record [open $stage_dir/eco_spares.cells.rpt w]
puts $record "# spares used, with the distance from where the patch cell is wanted (um)"
foreach cell $patch_cells {
  lassign $cell name master pins
  lassign [dict get $bound $name] inst distance
  puts $record [format "used     %-28s %-24s %6.1f" [$inst getName] [[$inst getMaster] getName] [to_um $distance]]
}
puts $record "# dead cells with their inputs tied: pin, old net, tie, level, distance (um)"
foreach entry $tied_pins {
  lassign $entry name pin old tie level distance
  puts $record [format "tied     %-32s %-40s %-24s %d %6.1f" [string map {\\ {}} $name/$pin] \
    [string map {\\ {}} $old] $tie $level [to_um $distance]]
}
puts $record "# nets routed again"
dict for {name -} $touched {
  if {[$block findNet $name] ne "NULL"} {
    puts $record "net      [string map {\\ {}} $name]"
  }
}
close $record
puts "eco: spares used by type: [join [lmap {type count} $used {expr {"$type $count"}}] {, }]"

global_connect
estimate_parasitics -placement
report_stage_timing eco_spares

set loop_path [lindex [find_timing_paths -path_delay max -group_path_count 1 \
  -from [get_pins u_decoder.u_unpacker.pointer*/CLK] -to [get_pins u_decoder.u_unpacker.pointer*/D]] 0]
puts [format "timing loop: %.1f ps at SS, placed" [get_property $loop_path slack]]

check_stage eco_spares
save_stage eco_spares
