# ============================================================================
# clock.tcl  Top clock trunk, taps and slice insertion delay
# ============================================================================

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# {floor top boundary} of each row channel in um, north row first. The channel
# lies above its slice row, and the boundary is the x of the column edge.
proc row_channels {} {
  set block [ord::get_db_block]
  set channels {}
  for {set row 0} {$row < $::top_rows} {incr row} {
    set slice [$block findInst $::top_slice_prefix[expr {$row * $::top_columns}]]
    set box [$slice getBBox]
    set floor [to_um [$box yMax]]
    lappend channels [list $floor [expr {$floor + $::top_channel}] [to_um [$box xMax]]]
  }
  return $channels
}

# Row of the channel whose middle is nearest to y (um)
proc nearest_channel {channels y} {
  set best 0
  set best_distance inf
  set row 0
  foreach channel $channels {
    lassign $channel floor top
    set distance [expr {abs($y - ($floor + $top) / 2.0)}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
    incr row
  }
  return $best
}

# ----------------------------------------------------------------------------
# Trunk cells
# ----------------------------------------------------------------------------
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer centred on x at the row under y, left for the legalizer
proc clock_buffer {master name input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set width [to_um [[$inst getMaster] getWidth]]
  $inst setLocation [to_dbu [snap_down [expr {$x - $width / 2}] 0.054]] [to_dbu [snap_down $y $::row_height]]
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Early and late rising arrival of core_clk at a pin in one scene, in ps
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

proc mid_arrival {pin scene} {
  set times [rise_arrival $pin $scene]
  if {$times eq ""} {
    return {}
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Sinks behind a tap: register clock pins and block clock pins, reached
# through buffers, inverters and clock gates
proc tap_sinks {tap} {
  set registers {}
  set blocks {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock]} {
        lappend blocks $name
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers $name
      } else {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return [list $registers $blocks]
}

# Mid arrivals of core_clk at a tap's registers in one scene. Registers of
# the generated lite clock are left out.
proc tap_register_arrivals {registers scene} {
  set times {}
  foreach pin $registers {
    set time [mid_arrival [get_pins $pin] $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

# ----------------------------------------------------------------------------
# Slice insertion delay
# ----------------------------------------------------------------------------
# The slice's timing view gives the delay from its clock pin to its registers
# as min_clock_tree_path and max_clock_tree_path tables over the pin's slew.
# The rising value at the slew is read here, so the top follows the view of
# the slice that it is built with.
proc lib_text {lib_file} {
  if {![info exists ::lib_texts($lib_file)]} {
    set channel [open $lib_file]
    set ::lib_texts($lib_file) [read $channel]
    close $channel
  }
  return $::lib_texts($lib_file)
}

proc block_tree_delay {lib_file pin side slew} {
  set text [lib_text $lib_file]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    error "no pin $pin in $lib_file"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set pattern [string map [list SIDE $side] \
    {timing_type : SIDE_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
  if {![regexp $pattern $group -> template values]} {
    error "no ${side}_clock_tree_path on $pin in $lib_file"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "no template $template in $lib_file"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  set last [expr {[llength $slews] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$slew <= [lindex $slews [expr {$i + 1}]]} {
      break
    }
  }
  set i [expr {min($i, $last - 1)}]
  lassign [lrange $slews $i [expr {$i + 1}]] s0 s1
  lassign [lrange $delays $i [expr {$i + 1}]] d0 d1
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

# The block's view of a corner among the session's hardened views
proc block_lib {master corner} {
  foreach lib [corner_extra_libs $corner] {
    if {[regexp "cell ?\\(\"?$master\"?\\)" [lib_text $lib]]} {
      return $lib
    }
  }
  error "no view of $master for corner $corner among $::extra_libs"
}

# Mid (early and late averaged) arrival at the slice's registers, by its view
proc slice_register_arrival {pin scene} {
  set arrival [mid_arrival $pin $scene]
  if {$arrival eq ""} {
    return {}
  }
  set lib [block_lib [get_property [get_cells -of_objects $pin] ref_name] $scene]
  set slew [get_property $pin slew_max]
  set inside [expr {([block_tree_delay $lib [get_name $pin] min $slew] \
                     + [block_tree_delay $lib [get_name $pin] max $slew]) / 2.0}]
  return [list $arrival $inside]
}

# ----------------------------------------------------------------------------
# Balance report
# ----------------------------------------------------------------------------
# For each tap and corner: the tap's arrival, its registers' mid arrivals and
# the slices' pin arrival plus their insertion delay, which is when their own
# registers see the edge. Offsets are slice registers less the mean of the
# top registers; the last line of each corner takes all taps together.
proc report_tap_balance {name label} {
  set report $::stage_dir/$name.taps.rpt
  set channel [open $report [expr {[file exists $report] && [info exists ::tap_reports($report)] ? "a" : "w"}]]
  set ::tap_reports($report) 1
  set block [ord::get_db_block]
  set worst 0.0
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set all {}
    foreach tap [lsort -dictionary [lmap inst [$block getInsts] \
        {expr {[string match clkbuf_tap_* [$inst getName]] ? $inst : [continue]}}]] {
      lassign [tap_sinks $tap] registers blocks
      set times [tap_register_arrivals $registers $scene]
      set all [concat $all $times]
      set mean [expr {[tcl::mathop::+ {*}$times] / max(1, [llength $times])}]
      set line [format "%s %s %s: tap %.1f ps, %d registers mean %.1f (%.1f to %.1f)" $label $scene \
        [$tap getName] [mid_arrival [get_pins [$tap getName]/Y] $scene] [llength $times] $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      foreach pin $blocks {
        lassign [slice_register_arrival [get_pins $pin] $scene] arrival inside
        set offset [expr {$arrival + $inside - $mean}]
        set worst [expr {max($worst, abs($offset))}]
        append line [format ", %s %.1f + %.1f (%+.1f)" [string map {\\ {}} $pin] $arrival $inside $offset]
      }
      puts $channel $line
      puts "clock $line"
    }
    set line [format "%s %s all taps: %d registers mean %.1f (%.1f to %.1f)" $label $scene [llength $all] \
      [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
    puts $channel $line
    puts "clock $line"
    with_output_to_variable skew {report_clock_skew -include_internal_latency -scenes $scene -digits 1}
    puts $channel $skew
  }
  close $channel
  puts [format "clock %s: slices' registers within %.1f ps of their taps' register mean" $label $worst]
}
