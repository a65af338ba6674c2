# ============================================================================
# procs.tcl  Helpers shared by the layout stages
# ============================================================================

set flow_common_dir [file dirname [file normalize [info script]]]
source $flow_common_dir/kit.tcl
source $flow_common_dir/plan.tcl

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
  if {[file size $report] > 0} {
    error "the constraints leave gaps, listed in $report"
  }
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
