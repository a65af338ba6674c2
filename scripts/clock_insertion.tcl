# ============================================================================
# clock_insertion.tcl  Top clock insertion by trunk, tap and slice
# ============================================================================

source [file dirname [file normalize [info script]]]/../flow/common/procs.tcl
source $flow_common_dir/../top/clock.tcl

proc setting {name {default {}}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL clock insertion: $message"
  exit 1
}

set database [setting INSERTION_DB]
set corner   [setting INSERTION_CORNER]
set report   [setting INSERTION_REPORT]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach {name value} [list INSERTION_DB $database INSERTION_CORNER $corner INSERTION_REPORT $report] {
  if {$value eq ""} {
    fail "$name is not set"
  }
}
if {[llength $corner] != 1 || $corner ni $view_corners} {
  fail "INSERTION_CORNER must be one of $view_corners, not $corner"
}
if {[llength $extra_lefs] == 0 || [llength $extra_libs] == 0} {
  fail "no slice views given"
}

# A missing view of the corner would be replaced by its SS sibling without a
# word, so the corner's own file is asked for here
set corner_views [lmap lib $extra_libs {regsub {_ss\.lib$} $lib _[string tolower $corner].lib}]
foreach path [concat [list $database $stage_sdc $extraction_rules] $extra_lefs $corner_views] {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}
file mkdir [file dirname $report]

# ----------------------------------------------------------------------------
# Layout, constraints and parasitics
# ----------------------------------------------------------------------------
# One corner a session. With SS and FF loaded together, slew_max is the
# larger of the two, and the slice's insertion at FF was read at the SS slew
# (about 1.5 to 3.5 ps too much on the release 1.1 layout).
read_views_corners [list $corner]
read_db $database

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing

set block [ord::get_db_block]
if {[lmap scene [sta::scenes] {$scene name}] ne [list $corner]} {
  fail "the session has the scenes [lmap scene [sta::scenes] {$scene name}], not $corner alone"
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
set channel [open $report.rpt w]

proc say {line} {
  puts $::channel $line
  puts $line
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Wires and positions
# ----------------------------------------------------------------------------
# Routed length of a net by layer, in um, from its wire's segments. Vias
# count for nothing.
set layer_columns {M1-M3 M4 M5 M6 M7}

proc wire_lengths {net} {
  set lengths [dict create]
  foreach column $::layer_columns {
    dict set lengths $column 0.0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer in {M1 M2 M3}} {
      set layer M1-M3
    }
    if {![dict exists $lengths $layer]} {
      dict set lengths $layer 0.0
    }
    dict set lengths $layer [expr {[dict get $lengths $layer] + [to_um [$shape getLength]]}]
  }
  return $lengths
}

proc add_lengths {total lengths} {
  dict for {layer length} $lengths {
    dict set total $layer [expr {([dict exists $total $layer] ? [dict get $total $layer] : 0.0) + $length}]
  }
  return $total
}

proc total_length {lengths} {
  return [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
}

proc length_columns {lengths} {
  set fields [list [format %7.1f [total_length $lengths]]]
  foreach column $::layer_columns {
    lappend fields [format %6.1f [expr {[dict exists $lengths $column] ? [dict get $lengths $column] : 0.0}]]
  }
  return [join $fields " "]
}

set wire_cache [dict create]
proc net_lengths {net} {
  set name [$net getName]
  if {![dict exists $::wire_cache $name]} {
    dict set ::wire_cache $name [wire_lengths $net]
  }
  return [dict get $::wire_cache $name]
}

proc nets_lengths {nets} {
  set total [dict create]
  foreach net $nets {
    set total [add_lengths $total [net_lengths $net]]
  }
  return $total
}

# Routed length from one pin of a net to another along its wire, by layer.
# The wire's paths are joined where they share a point on a layer or meet at
# a via, and a segment is split where another one ends on it. Without such a
# connection the whole net is taken and the net is listed.
proc wire_graph {net} {
  set segments {}
  set vias {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set point [$path cget -point]
      set x [$point getX]
      set y [$point getY]
      set layer [[$path cget -layer] getName]
      while {[$paths getNextShape $step]} {
        set point [$step cget -point]
        set next_x [$point getX]
        set next_y [$point getY]
        set next_layer [[$step cget -layer] getName]
        if {[[$step cget -shape] isVia]} {
          lappend vias [list $x $y $layer $next_x $next_y $next_layer]
        } elseif {$next_x != $x || $next_y != $y} {
          lappend segments [list $layer $x $y $next_x $next_y]
        }
        set x $next_x
        set y $next_y
        set layer $next_layer
      }
    }
  }

  set points [dict create]
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    dict set points "$x0 $y0 $layer" 1
    dict set points "$x1 $y1 $layer" 1
  }
  foreach via $vias {
    lassign $via x0 y0 layer0 x1 y1 layer1
    dict set points "$x0 $y0 $layer0" 1
    dict set points "$x1 $y1 $layer1" 1
  }

  set edges [dict create]
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set along {}
    foreach key [dict keys $points] {
      lassign $key x y point_layer
      if {$point_layer eq $layer && $x >= min($x0, $x1) && $x <= max($x0, $x1)
          && $y >= min($y0, $y1) && $y <= max($y0, $y1) && ($x == $x0 || $y == $y0)} {
        lappend along [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y]
      }
    }
    set previous ""
    foreach item [lsort -real -index 0 $along] {
      lassign $item offset x y
      set key "$x $y $layer"
      if {$previous ne ""} {
        lassign $previous last last_key
        dict lappend edges $key [list $last_key [expr {$offset - $last}] $layer]
        dict lappend edges $last_key [list $key [expr {$offset - $last}] $layer]
      }
      set previous [list $offset $key]
    }
  }
  foreach via $vias {
    lassign $via x0 y0 layer0 x1 y1 layer1
    dict lappend edges "$x0 $y0 $layer0" [list "$x1 $y1 $layer1" 0 via]
    dict lappend edges "$x1 $y1 $layer1" [list "$x0 $y0 $layer0" 0 via]
  }
  return $edges
}

# The point of the wire nearest to a place, on the lowest layer among ties
proc nearest_point {edges place} {
  lassign $place x y
  set best ""
  set best_distance inf
  foreach key [dict keys $edges] {
    lassign $key point_x point_y layer
    set distance [expr {abs($point_x - $x) + abs($point_y - $y) + [string range $layer 1 end] * 1e-3}]
    if {$distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return $best
}

proc route_lengths {net from to} {
  if {![dict exists $::graph_cache [$net getName]]} {
    dict set ::graph_cache [$net getName] [wire_graph $net]
  }
  set edges [dict get $::graph_cache [$net getName]]
  set source [nearest_point $edges [lmap value $from {to_dbu $value}]]
  set target [nearest_point $edges [lmap value $to {to_dbu $value}]]
  if {$source eq "" || $target eq ""} {
    return {}
  }

  set distance [dict create $source 0]
  set previous [dict create]
  set open [list $source]
  set done [dict create]
  while {[llength $open] > 0} {
    set best 0
    for {set i 1} {$i < [llength $open]} {incr i} {
      if {[dict get $distance [lindex $open $i]] < [dict get $distance [lindex $open $best]]} {
        set best $i
      }
    }
    set key [lindex $open $best]
    set open [lreplace $open $best $best]
    if {$key eq $target} {
      break
    }
    dict set done $key 1
    foreach edge [dict get $edges $key] {
      lassign $edge next length layer
      if {[dict exists $done $next]} {
        continue
      }
      set through [expr {[dict get $distance $key] + $length}]
      if {![dict exists $distance $next]} {
        lappend open $next
      } elseif {$through >= [dict get $distance $next]} {
        continue
      }
      dict set distance $next $through
      dict set previous $next [list $key $length $layer]
    }
  }
  if {![dict exists $distance $target]} {
    return {}
  }

  set lengths [dict create]
  foreach column $::layer_columns {
    dict set lengths $column 0.0
  }
  set key $target
  while {[dict exists $previous $key]} {
    lassign [dict get $previous $key] key length layer
    if {$layer in {M1 M2 M3}} {
      set layer M1-M3
    }
    if {$layer ne "via"} {
      dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + [to_um $length]}]
    }
  }
  return $lengths
}

# Routed length of a chain of nets, each from its driver (the first from the
# clock port) to the next pin
set graph_cache [dict create]
set whole_nets {}
proc chain_lengths {nets pins} {
  set total [dict create]
  foreach net $nets pin $pins {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set from [box_center [[lindex [$net getBTerms] 0] getBBox]]
    } else {
      set from [pin_point $driver]
    }
    set lengths [route_lengths $net $from [pin_point $pin]]
    if {$lengths eq ""} {
      if {[$net getName] ni $::whole_nets} {
        lappend ::whole_nets [$net getName]
      }
      set lengths [net_lengths $net]
    }
    set total [add_lengths $total $lengths]
  }
  return $total
}

proc box_center {box} {
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_point {iterm} {
  return [box_center [$iterm getBBox]]
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc arrival {name} {
  set time [mid_arrival [get_pins $name] $::corner]
  if {$time eq ""} {
    fail "no rising arrival of core_clk at $name"
  }
  return $time
}

proc master_of {inst} {
  return [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# Each tap is followed back through its drivers to the clock port
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
  fail "no port clk"
}
set port_box [$clock_port getBBox]
set port_point [list [to_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] [to_um [$port_box yMax]]]

set taps [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match clkbuf_tap_* [$inst getName]] ? $inst : [continue]}}]]
if {[llength $taps] != $top_rows} {
  fail "[llength $taps] taps (clkbuf_tap_*) in $database, not $top_rows"
}

proc trunk_path {tap} {
  set cells [list $tap]
  set net [[$tap findITerm A] getNet]
  set nets [list $net]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength $cells] > 20} {
      fail "[$tap getName] is not reached from the clock port"
    }
    set inst [$driver getInst]
    set cells [linsert $cells 0 $inst]
    set net [[$inst findITerm A] getNet]
    set nets [linsert $nets 0 $net]
  }
  return [list $cells $nets]
}

set trunk_cells {}
set trunk_nets {}
foreach tap $taps {
  lassign [trunk_path $tap] cells nets
  dict set trunk [$tap getName] [dict create cells $cells nets $nets]
  foreach inst $cells net $nets {
    if {$inst ni $trunk_cells} {
      lappend trunk_cells $inst
      lappend trunk_nets $net
    }
  }
}
set trunk_net_names [lsort -unique [lmap net $trunk_nets {$net getName}]]

say "Clock insertion of $database at $corner, extracted for timing"
say "Arrivals of core_clk in ps, midway between early and late. Wire in um from the routed segments, vias left out."
say "Span is the Manhattan distance from the clk port at [format {%.1f %.1f} {*}$port_point] um.\n"

say "Trunk cells in the order of the path to each tap, with the net into each cell"
say [format "%-26s %-8s %7s %7s %6s %6s %6s  %-26s %5s %6s %7s %6s %6s %6s %6s %6s" Cell Master Input Output Cell Wire \
  Slew "Input net" Loads Net Path {*}$layer_columns]
foreach inst $trunk_cells net $trunk_nets {
  set name [$inst getName]
  set input [arrival $name/A]
  set output [arrival $name/Y]
  set driver [$net getFirstOutput]
  set from [expr {$driver eq "NULL" ? 0.0 : [arrival [[$driver getInst] getName]/Y]}]
  say [format "%-26s %-8s %7.1f %7.1f %6.1f %6.1f %6.1f  %-26s %5d %6.1f %s" $name [master_of $inst] $input $output \
    [expr {$output - $input}] [expr {$input - $from}] [get_property [get_pins $name/A] slew_max] [$net getName] \
    [expr {[llength [$net getITerms]] - ($driver eq "NULL" ? 0 : 1)}] [total_length [net_lengths $net]] \
    [length_columns [chain_lengths [list $net] [list [$inst findITerm A]]]]]
}
say "Cell is the cell's delay, Wire the delay from the driver's output (or the port) to the cell's input, Slew the"
say "input slew. Net is the input net's whole wire, Path its wire from the driver to this cell, by layer.\n"

say "(a) clk port to each tap"
say [format "%-13s %6s %7s %7s %6s %6s  %7s %6s %6s %6s %6s %6s %6s %6s" Tap Stages Input Output Delays Chain Wire \
  {*}$layer_columns Span Excess]
set tap_outputs [dict create]
set farthest_tap 0.0
set cell_lines {}
foreach tap $taps {
  set name [$tap getName]
  set cells [dict get $trunk $name cells]
  set nets [dict get $trunk $name nets]
  set delays [lmap inst $cells {expr {[string match clkbuf_trunk_delay* [$inst getName]] ? $inst : [continue]}}]
  set chain [expr {[llength $delays] ? [arrival $name/A] - [arrival [[lindex $delays 0] getName]/A] : 0.0}]
  set lengths [chain_lengths $nets [lmap inst $cells {$inst findITerm A}]]
  set span [manhattan $port_point [pin_point [$tap findITerm A]]]
  set farthest_tap [expr {max($farthest_tap, $span)}]
  set output [arrival $name/Y]
  dict set tap_outputs $name $output
  say [format "%-13s %3d/%-2d %7.1f %7.1f %6d %6.1f  %s %6.1f %6.1f" $name [expr {[llength $cells] - 1}] [llength $cells] \
    [arrival $name/A] $output [llength $delays] $chain [length_columns $lengths] $span [expr {[total_length $lengths] - $span}]]
  lappend cell_lines "  $name: [join [lmap inst $cells {format {%s (%s)} [$inst getName] [master_of $inst]}] {, }]"
}
say "Stages are the cells ahead of the tap's input and up to its output, Delays the tap delay buffers among them"
say "and Chain the time from the first delay buffer's input to the tap's input."
say "Wire runs along the routed nets from the port to the tap's input. Excess is the wire beyond the span."
say "Cells on each path:"
say [join $cell_lines \n]
set unique [nets_lengths [lmap name $trunk_net_names {$block findNet $name}]]
say "All [llength $trunk_net_names] trunk nets together: [format %.1f [total_length $unique]] um\
  ([join [lmap {layer length} $unique {format {%s %.1f} $layer $length}] {, }]), [llength $trunk_cells] cells\n"

# ----------------------------------------------------------------------------
# Trees under the taps
# ----------------------------------------------------------------------------
# Breadth first from the tap's output through buffers, inverters and clock
# gates. A register or slice pin is counted with the cells between it and
# the tap, and each net remembers the one that feeds its driver.
proc tap_tree {tap} {
  set start [[$tap findITerm Y] getNet]
  set tree [dict create registers {} slices {} nets [list $start] buffers 0 gates 0]
  set parents [dict create [$start getName] [list NULL 0]]
  set queue [list $start]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set depth [lindex [dict get $parents [$net getName]] 1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock]} {
        dict lappend tree slices [list $pin $depth $net]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        dict lappend tree registers [list $pin $depth]
      } else {
        if {[string match ICG* [$master getName]]} {
          dict incr tree gates
        } else {
          dict incr tree buffers
        }
        foreach out [$inst getITerms] {
          set next [$out getNet]
          if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $parents [$next getName]]} {
            dict set parents [$next getName] [list $net [expr {$depth + 1}]]
            dict lappend tree nets $next
            lappend queue $next
          }
        }
      }
    }
  }
  dict set tree parents $parents
  return $tree
}

proc input_pin {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
      return $iterm
    }
  }
  fail "[$inst getName] has no input on [$net getName]"
}

# Nets from the tap's output down to a pin's net
proc branch_nets {tree net} {
  set nets {}
  while {$net ne "NULL"} {
    set nets [linsert $nets 0 $net]
    set net [lindex [dict get $tree parents [$net getName]] 0]
  }
  return $nets
}

say "(b) each tap to the top's registers under it"
say [format "%-13s %7s %9s %8s %7s %7s %7s %7s  %7s %6s %6s %6s %6s %6s %5s %5s" Tap Tap Registers Other Stages \
  Min Mean Max Wire {*}$layer_columns Bufs Gates]
set tap_means [dict create]
set trees [dict create]
foreach tap $taps {
  set name [$tap getName]
  set tree [tap_tree $tap]
  dict set trees $name $tree
  set times {}
  set depths {}
  set other 0
  foreach register [dict get $tree registers] {
    lassign $register pin depth
    set time [mid_arrival [get_pins $pin] $corner]
    if {$time eq ""} {
      incr other
      continue
    }
    lappend times $time
    lappend depths $depth
  }
  if {[llength $times] == 0} {
    fail "no core_clk register under $name"
  }
  set mean [average $times]
  dict set tap_means $name $mean
  set stages [format "%d/%g/%d" [tcl::mathfunc::min {*}$depths] [median $depths] [tcl::mathfunc::max {*}$depths]]
  say [format "%-13s %7.1f %9d %8d %7s %7.1f %7.1f %7.1f  %s %5d %5d" $name [dict get $tap_outputs $name] \
    [llength $times] $other $stages [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
    [length_columns [nets_lengths [dict get $tree nets]]] [dict get $tree buffers] [dict get $tree gates]]
}
say "Registers are those of core_clk, Other those of the generated lite_clk. Stages count the cells after the tap"
say "(min/median/max). Wire adds up every clock net under the tap, the slices' branches and gated branches included.\n"

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
say "(c) each slice"
say [format "%-14s %-13s %7s %6s %7s %6s %7s %7s %9s %7s  %s" Pin Tap Stages Wire Pin Slew Inside Total "Tap mean" \
  Offset Cells]
set slice_pins {}
set farthest_slice 0.0
set farthest_slice_pin ""
foreach tap $taps {
  set name [$tap getName]
  set tree [dict get $trees $name]
  foreach slice [lsort -index 0 -dictionary [dict get $tree slices]] {
    lassign $slice pin depth net
    lassign [slice_register_arrival [get_pins $pin] $corner] time inside
    if {$time eq ""} {
      fail "no rising arrival of core_clk at $pin"
    }
    set nets [branch_nets $tree $net]
    set drivers [lmap branch [lrange $nets 1 end] {[$branch getFirstOutput] getInst}]
    set cells [lmap inst $drivers {format "%s (%s)" [$inst getName] [master_of $inst]}]
    lassign [split $pin /] inst_name pin_name
    set slice_pin [[$block findInst $inst_name] findITerm $pin_name]
    set inputs [lmap inst $drivers feed [lrange $nets 0 end-1] {input_pin $inst $feed}]
    set lengths [chain_lengths $nets [concat $inputs [list $slice_pin]]]
    set span [manhattan $port_point [pin_point $slice_pin]]
    if {$span > $farthest_slice} {
      set farthest_slice $span
      set farthest_slice_pin $pin
    }
    set mean [dict get $tap_means $name]
    lappend slice_pins $time
    say [format "%-14s %-13s %7d %6.1f %7.1f %6.1f %7.1f %7.1f %9.1f %+7.1f  %s" $pin $name $depth \
      [total_length $lengths] $time [get_property [get_pins $pin] slew_max] $inside [expr {$time + $inside}] \
      $mean [expr {$time + $inside - $mean}] [expr {[llength $cells] ? [join $cells {, }] : "-"}]]
  }
}
say "Stages and Wire (routed) run from the tap's output to the pin. Inside is the slice's own insertion from its view"
say "at the pin's slew (Slew), Total the arrival at its registers, Offset that less the mean of the tap's registers.\n"

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival of the rising-edge core_clk
# registers (the constraints' reference), with the slices, clock gates and
# the lite clock's registers left out. The registers on paths from and to
# the data ports that are budgeted against core_clk are listed as well.
proc is_port_pin {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc is_register_pin {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  return [expr {![get_property $cell is_macro] && ![string match ICG* $master]}]
}

proc arrival_line {title pins} {
  set times {}
  foreach pin $pins {
    set time [mid_arrival $pin $::corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    fail "no arrival of core_clk at the $title"
  }
  return [list [format "%-44s %9d %7.1f %7.1f %7.1f %7.1f" $title [llength $times] [average $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]] $times]
}

set reference_pins {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  if {[is_register_pin $pin]} {
    lappend reference_pins $pin
  }
}

set data_ports [concat $top_request_pins $top_memory_pins $top_texel_pins cfg_clk_en]
set port_cells {}
foreach pin [get_fanout -from [get_ports -filter "direction == input" $data_ports] -endpoints_only -flat] {
  if {![is_port_pin $pin] && [is_register_pin $pin]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to [get_ports -filter "direction == output" $data_ports] -startpoints_only -flat] {
  if {![is_port_pin $pin] && [is_register_pin $pin]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set port_pins {}
foreach pin $reference_pins {
  if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
    lappend port_pins $pin
  }
}

say "(d) port registers"
say [format "%-44s %9s %7s %7s %7s %7s" Registers Count Mean Min Max Spread]
lassign [arrival_line "core_clk registers (budget reference)" $reference_pins] line reference_times
say $line
say [lindex [arrival_line "registers on core_clk data port paths" $port_pins] 0]
say "Data ports: [join $data_ports {, }].\n"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
say "Insertion by part"
say [format "%-13s %8s %8s %8s %8s" Tap Trunk Tree Total "Ref mean"]
set reference_mean [average $reference_times]
foreach tap $taps {
  set name [$tap getName]
  set output [dict get $tap_outputs $name]
  set mean [dict get $tap_means $name]
  say [format "%-13s %8.1f %8.1f %8.1f %8.1f" $name $output [expr {$mean - $output}] $mean $reference_mean]
}
say "Trunk is the clk port to the tap's output, Tree the tap's output to the mean of its registers.\n"

if {[llength $whole_nets] > 0} {
  say "No routed path from driver to load on [join $whole_nets {, }], so the whole net is counted.\n"
}
say [format "Die span from the clk port: %.1f um to the farthest tap input, %.1f um to the farthest slice clk pin (%s)" \
  $farthest_tap $farthest_slice $farthest_slice_pin]
say [format "Die %.1f x %.1f um, clk port at x %.1f um on the north edge" [to_um [[$block getDieArea] dx]] \
  [to_um [[$block getDieArea] dy]] [lindex $port_point 0]]
close $channel

set outputs [dict values $tap_outputs]
puts [format "clock insertion %s: taps %.1f to %.1f ps, slice pins %.1f to %.1f ps, registers mean %.1f ps (%.1f to %.1f)" \
  $corner [tcl::mathfunc::min {*}$outputs] [tcl::mathfunc::max {*}$outputs] [tcl::mathfunc::min {*}$slice_pins] \
  [tcl::mathfunc::max {*}$slice_pins] $reference_mean [tcl::mathfunc::min {*}$reference_times] \
  [tcl::mathfunc::max {*}$reference_times]]
puts [format "clock insertion %s: trunk wire %.1f um, span %.1f um to the farthest tap and %.1f um to the farthest slice pin" \
  $corner [total_length $unique] $farthest_tap $farthest_slice]
puts "clock insertion $corner: report $report.rpt"
