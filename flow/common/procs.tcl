# ============================================================================
# procs.tcl  Helpers shared by the layout stages
# ============================================================================

set flow_common_dir [file dirname [file normalize [info script]]]
source $flow_common_dir/kit.tcl
source $flow_common_dir/plan.tcl
source $flow_common_dir/settings.tcl

set stage_dir    $::env(PNR_DIR)
set stage_sdc    $::env(PNR_SDC)
set extra_lefs   [expr {[info exists ::env(PNR_EXTRA_LEFS)] ? $::env(PNR_EXTRA_LEFS) : {}}]
set extra_libs   [expr {[info exists ::env(PNR_EXTRA_LIBS)] ? $::env(PNR_EXTRA_LIBS) : {}}]
file mkdir $stage_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
proc read_views {corner} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::sram_lefs $::extra_lefs] {
    read_lef $lef
  }
  foreach lib [concat [corner_libs $corner] $::extra_libs] {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Constraints and wire values
# ----------------------------------------------------------------------------
# The SDC carries the clocks, port budgets and derates. The kit gives M8 and
# M9 no resistance, which stops the grid's drop analysis, so they get the
# extraction rules' values here.
proc read_constraints {} {
  read_sdc $::stage_sdc
  source $::rc_script
  foreach {layer resistance} $::upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
  set_dont_use $::dont_use_cells
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc save_stage {name} {
  write_db $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
  puts "saved $::stage_dir/$name.odb and $name.def"
}

proc load_stage {name} {
  read_views SS
  read_db $::stage_dir/$name.odb
  read_constraints
}

# From the clock tree on, setup is repaired at SS and hold at SS and FF. The
# SRAMs' typical view stands in at both corners.
set flow_corners {SS FF}

proc read_views_corners {corners} {
  define_corners {*}$corners
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::sram_lefs $::extra_lefs] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] [corner_extra_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# A hardened block's view is named for its corner (tdu_slice_ss.lib), and its
# sibling of the same corner stands in where it exists
proc corner_extra_libs {corner} {
  set libs {}
  foreach lib $::extra_libs {
    set sibling [regsub {_ss\.lib$} $lib _[string tolower $corner].lib]
    lappend libs [expr {[file exists $sibling] ? $sibling : $lib}]
  }
  return $libs
}

proc load_stage_corners {name} {
  read_views_corners $::flow_corners
  read_db $::stage_dir/$name.odb
  read_constraints
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc to_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Ports of the design that match the glob patterns, in the order of the
# patterns and by name within each
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  set names [lsort -dictionary $names]
  set found {}
  foreach pattern $patterns {
    foreach name $names {
      if {[string match $pattern $name] && $name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Spreads a group of pins evenly over a share of one die edge, on the layer's
# own tracks, in the order given.
proc place_pin_group {name pins side layer_name start end} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set die   [$block getDieArea]
  if {$side in {north south}} {
    set tracks [$grid getGridX]
    set low [$die xMin]
    set length [$die dx]
  } else {
    set tracks [$grid getGridY]
    set low [$die yMin]
    set length [$die dy]
  }
  set first [expr {$low + $start * $length}]
  set last  [expr {$low + $end * $length}]
  set usable [lmap track $tracks {expr {$track >= $first && $track <= $last ? $track : [continue]}}]
  set count [llength $pins]
  if {$count > [llength $usable]} {
    error "pin group $name: $count pins on [llength $usable] tracks"
  }
  set step [expr {max(1, [llength $usable] / max(1, $count))}]
  set index [expr {([llength $usable] - $step * ($count - 1)) / 2}]

  set width [to_um [$layer getWidth]]
  set depth 0.240
  foreach pin $pins {
    set track [to_um [lindex $usable $index]]
    switch $side {
      north {set location [list $track [to_um [$die yMax]]]; set size [list $width $depth]}
      south {set location [list $track [to_um [$die yMin]]]; set size [list $width $depth]}
      west  {set location [list [to_um [$die xMin]] $track]; set size [list $depth $width]}
      east  {set location [list [to_um [$die xMax]] $track]; set size [list $depth $width]}
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index $step
  }
  puts [format "pins %-10s %4d pins on %s %s, %2d tracks apart" $name $count $side $layer_name $step]
}

# Every signal port must have been placed by a group
proc check_pins_placed {placed} {
  set unplaced {}
  foreach pin [ports_matching *] {
    if {$pin ni $placed} {
      lappend unplaced $pin
    }
  }
  if {[llength $unplaced] > 0} {
    error "ports in no pin group: [lrange $unplaced 0 19]"
  }
}

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------
# A placed stage stops on a supply pin that is on no net, an untimed endpoint,
# an unclocked register, a loop or a generated clock without its master.
proc check_stage {name} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are on no net"
  }
  set report $::stage_dir/$name.setup.rpt
  check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops -verbose > $report
  if {[file size $report] > 0 && ![unread_inputs_only $report]} {
    error "the constraints leave gaps, listed in $report"
  }
}

# Once input delays take a reference pin on the built tree, the timer lists
# an input port that drives nothing as an unconstrained endpoint of itself.
# Such ports alone are no gap: they are counted and the stage goes on.
proc unread_inputs_only {report} {
  set channel [open $report]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {![regexp {^Warning: There are \d+ unconstrained endpoints\.$} [lindex $lines 0]]} {
    return 0
  }
  set ports {}
  foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    set port [get_ports -quiet $name]
    if {$port eq "" || [get_property $port direction] ne "input"
        || [llength [[[[ord::get_db_block] findBTerm $name] getNet] getITerms]] > 0} {
      return 0
    }
    lappend ports $name
  }
  puts "check: [llength $ports] input ports drive nothing and have no endpoint: [join $ports {, }]"
  return 1
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Whether a clock net reaches a port through buffers alone, with no clock
# gate on the way
proc free_clock_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# The leaf net of the register tree whose driver is nearest to a pin. Nets
# behind clock gates are passed over, because the pin must see a free clock.
proc nearest_leaf_net {inst pin_name} {
  set block [ord::get_db_block]
  set box [[$inst findITerm $pin_name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best "NULL"
  set best_distance inf
  set seen {}
  foreach sink [$block getInsts] {
    if {![string match SDFH* [[$sink getMaster] getName]]} {
      continue
    }
    set net [[$sink findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {![free_clock_net $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "no leaf net of the register tree for [$inst getName]"
  }
  return $best
}

# A macro's clock pin gets a buffer of its own, of the leaf buffers' size, on
# the net that feeds the nearest leaf buffer. The pin then sees about the
# registers' arrival, and its load stays off the leaf nets.
proc hang_on_register_tree {inst pin_name} {
  set block [ord::get_db_block]
  set leaf [nearest_leaf_net $inst $pin_name]
  set leaf_driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  set pin [$inst findITerm $pin_name]
  $pin disconnect
  $pin connect $net
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  puts [format "clock %-40s from %s, beside %s" [$inst getName] [$parent getName] [$leaf_driver getName]]
}

# Skew, latency and the slowest clock pin, over the corners of the session.
# The first report of a session starts the stage's file afresh.
set clock_reports {}

proc report_clock_tree {name label} {
  set report $::stage_dir/$name.clock.rpt
  if {$report ni $::clock_reports} {
    file delete $report
    lappend ::clock_reports $report
  }
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set channel [open $report a]
    puts $channel "==== $label, $scene"
    close $channel
    report_clock_skew -scenes $scene -digits 1 >> $report
    report_clock_skew -hold -scenes $scene -digits 1 >> $report
    report_clock_latency -scenes $scene -digits 1 >> $report
  }

  set slowest 0.0
  set slowest_pin ""
  set over 0
  set pins [get_pins -of_objects [get_cells -hier *] -filter "is_register_clock"]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $::clock_slew_limit} {
      incr over
    }
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin [get_full_name $pin]
    }
  }
  puts [format "clock %s: slowest clock pin %.1f ps at %s, %d of %d pins over %s ps (all corners)" \
    $label $slowest $slowest_pin $over [llength $pins] $::clock_slew_limit]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc report_stage_timing {name} {
  set report $::stage_dir/$name.timing.rpt
  report_wns -digits 1 > $report
  report_tns -digits 1 >> $report
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary >> $report
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  puts "timing: [sta::format_time [sta::worst_slack_cmd max] 1] ps worst, [sta::format_time [sta::total_negative_slack_cmd max] 1] ps total (report $report)"
}

# Worst setup and hold slack in each corner of the session, in ps, over
# every path group: the first group alone (the reset's) hid the registers'
# slack in the stage logs
proc worst_slack {side scene} {
  set worst nan
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "nan" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_corner_timing {name} {
  set report $::stage_dir/$name.hold.rpt
  set channel [open $report w]
  close $channel
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    puts [format "timing %s: setup %.1f ps, hold %.1f ps" $scene [worst_slack max $scene] [worst_slack min $scene]]
  }
}

# Markers in a report of the router's checker. A missing report counts as a
# failed check.
proc count_drc_markers {report} {
  if {![file exists $report]} {
    error "no router check report $report"
  }
  set channel [open $report r]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}

# Tracks over capacity in the global router's congestion report. The router
# writes the report only where some edge is over, and it goes on past such
# edges without an error, so the stage stops here instead.
# Overflow in gcells that no macro edge crosses. A gcell cut by the edge of a
# macro keeps only the sliver of tracks beside it, so one wire past the corner
# can overflow it while the tracks of the next gcell stand free.
proc global_route_overflow_off_macros {report} {
  if {![file exists $report]} {
    return 0
  }
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set overflow 0
  foreach {match tracks x0 y0 x1 y1} [regexp -all -inline \
      {congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set cut 0
    foreach box $macros {
      set bx0 [to_um [$box xMin]]
      set by0 [to_um [$box yMin]]
      set bx1 [to_um [$box xMax]]
      set by1 [to_um [$box yMax]]
      set overlaps [expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}]
      set inside   [expr {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1}]
      if {$overlaps && !$inside} {
        set cut 1
      }
    }
    if {!$cut} {
      incr overflow $tracks
    }
  }
  return $overflow
}

proc global_route_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report r]
  set overflow 0
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
    incr overflow $tracks
  }
  close $channel
  return $overflow
}

# Cells, taps and SRAMs over the core, as the routed target counts them.
# Fillers are left out.
proc report_utilization {window} {
  set block  [ord::get_db_block]
  set cells  0.0
  set taps   0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set taps [expr {$taps + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
  puts [format "utilization: %.1f%% (cells %.1f, taps %.1f, macros %.1f over core %.1f um2, window %s)" \
    [expr {100 * ($cells + $taps + $macros) / $core_area}] $cells $taps $macros $core_area $window]
}

# Buffers and largest fanout in the tree behind a port
proc report_scan_enable {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set buffers 0
  set loads 0
  set widest 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        incr loads
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  puts "scan enable: $loads loads behind $buffers buffers, largest fanout $widest"
}
