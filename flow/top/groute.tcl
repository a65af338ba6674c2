# ============================================================================
# groute.tcl  Top trial global route, use of channels and strips
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl
source [file dirname [info script]]/plan_top.tcl

load_stage 4_place

set_routing_layers -signal [join $top_signal_layers -] -clock [join $top_clock_layers -]
set_global_routing_layer_adjustment [join $top_signal_layers -] $top_route_adjustment
global_route -allow_congestion -verbose \
  -congestion_report_file $stage_dir/5_groute.congestion.rpt
write_global_route_segments $stage_dir/5_groute.segments

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# The router's own report lists only the worst gcells, so each channel, strip
# and corridor is judged by its cross-sections: at every gcell step along it,
# the wires that cross the section on its direction's layers, against the
# tracks there that no supply shape covers, derated as the router derates them.
set block      [ord::get_db_block]
set tech       [[ord::get_db] getTech]
set die        [$block getDieArea]
set die_width  [to_um [$die xMax]]
set die_height [to_um [$die yMax]]
set strip      [to_um [[[$block findInst ${top_slice_prefix}0] getBBox] xMin]]
set row_pitch  [expr {$die_height / $top_rows}]
set east_edge  [expr {$die_width - $strip}]
# Sections stand one gcell of the router apart on this kit
set step       0.57

# name, direction of travel, low and high edge across it, extent along it,
# layers, and whether the plan sets a limit on it
set vertical   [list M3 M5 M7]
set horizontal [list M2 M4 M6]
set areas [list \
  [list "west strip"    vertical 0 $strip 0 $die_height $vertical strip] \
  [list "east strip"    vertical $east_edge $die_width 0 $die_height $vertical strip] \
  [list "west corridor" vertical $strip [expr {$strip + $top_corridor_width}] 0 $die_height M7 none] \
  [list "east corridor" vertical [expr {$east_edge - $top_corridor_width}] $east_edge 0 $die_height M7 none]]
for {set row 0} {$row < $top_rows} {incr row} {
  set top [expr {$die_height - $row * $row_pitch}]
  lappend areas [list "channel $row" horizontal [expr {$top - $top_channel}] $top $strip $east_edge \
    $horizontal channel]
}

# Tracks of a layer between low and high, less those under supply shapes
proc free_tracks {layer_name direction low high} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set tracks [expr {$direction eq "horizontal" ? [$grid getGridY] : [$grid getGridX]}]
  set covered {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$direction eq "horizontal"} {
          lappend covered [list [$box yMin] [$box yMax]]
        } else {
          lappend covered [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set free 0
  set low_dbu [to_dbu $low]
  set high_dbu [to_dbu $high]
  foreach track $tracks {
    if {$track < $low_dbu || $track > $high_dbu} {
      continue
    }
    set open 1
    foreach span $covered {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set open 0
        break
      }
    }
    incr free $open
  }
  return $free
}

foreach area $areas {
  lassign $area name direction low high start end layers
  set bins [expr {int(ceil(($end - $start) / $step))}]
  foreach layer $layers {
    set crossing($name,$layer) [lrepeat [expr {$bins + 1}] 0]
    set capacity($name,$layer) [free_tracks $layer $direction $low $high]
    set direction_of($layer) $direction
  }
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Counted as difference arrays over the sections of each area and layer
set scale [expr {double([$block getDbUnitsPerMicron])}]
set counted 0
set segments [open $stage_dir/5_groute.segments]
while {[gets $segments line] >= 0} {
  if {[llength $line] != 6} {
    continue
  }
  lassign $line x0 y0 layer x1 y1 other
  if {$layer ne $other || ![info exists direction_of($layer)]} {
    continue
  }
  if {$direction_of($layer) eq "horizontal"} {
    set across [expr {$y0 / $scale}]
    set from [expr {min($x0, $x1) / $scale}]
    set to [expr {max($x0, $x1) / $scale}]
  } else {
    set across [expr {$x0 / $scale}]
    set from [expr {min($y0, $y1) / $scale}]
    set to [expr {max($y0, $y1) / $scale}]
  }
  foreach area $areas {
    lassign $area name direction low high start end layers
    if {$direction ne $direction_of($layer) || $layer ni $layers
        || $across < $low || $across > $high || $to <= $start || $from >= $end} {
      continue
    }
    set first [expr {int((max($from, $start) - $start) / $step)}]
    set last  [expr {int((min($to, $end) - $start) / $step)}]
    lset crossing($name,$layer) $first [expr {[lindex $crossing($name,$layer) $first] + 1}]
    lset crossing($name,$layer) $last [expr {[lindex $crossing($name,$layer) $last] - 1}]
    incr counted
  }
}
close $segments
if {$counted == 0} {
  error "no route segment crosses a channel or strip, so the trial cannot be judged"
}

# ----------------------------------------------------------------------------
# Use of each area
# ----------------------------------------------------------------------------
# Peaks are taken over the sum of the area's layers, and each layer's own peak
# is listed beside it.
set total 0
set failures {}
foreach area $areas {
  lassign $area name direction low high start end layers limit
  set free 0
  set sums {}
  set layer_peaks {}
  foreach layer $layers {
    set free [expr {$free + $capacity($name,$layer)}]
    set wires 0
    set peak 0
    set index 0
    foreach delta $crossing($name,$layer) {
      incr wires $delta
      set peak [expr {max($peak, $wires)}]
      if {$index < [llength $sums]} {
        lset sums $index [expr {[lindex $sums $index] + $wires}]
      } else {
        lappend sums $wires
      }
      incr index
    }
    lappend layer_peaks [format "%s %d/%d" $layer $peak [expr {int($capacity($name,$layer) * (1.0 - $top_route_adjustment))}]]
  }
  set usable [expr {int($free * (1.0 - $top_route_adjustment))}]
  set peak 0
  set overflow 0
  set crowded 0
  foreach wires [lrange $sums 0 end-1] {
    set peak [expr {max($peak, $wires)}]
    if {$wires > $usable} {
      incr overflow [expr {$wires - $usable}]
      incr crowded
    }
  }
  set use [expr {double($peak) / max(1, $usable)}]
  puts [format "overflow %-13s %5.2f um, %4d free tracks (%4d usable), peak %4d wires (%3.0f%%), %6d tracks over in %4d of %4d sections; %s" \
    $name [expr {$high - $low}] $free $usable $peak [expr {100.0 * $use}] $overflow $crowded \
    [expr {[llength $sums] - 1}] [join $layer_peaks ", "]]
  if {$limit eq "none"} {
    continue
  }
  set total [expr {$total + $overflow}]
  if {$overflow > 0} {
    lappend failures "$name overflows"
  }
  if {$limit eq "channel" && $use > $top_channel_limit} {
    lappend failures [format "%s at %.0f%%" $name [expr {100.0 * $use}]]
  }
}
puts "overflow total $total tracks over in channels and strips"

# The sections sum a strip's or channel's tracks across its width and leave
# the slices out, so the router's own count stands beside them
set router_overflow [global_route_overflow $stage_dir/5_groute.congestion.rpt]
puts "overflow router $router_overflow tracks over its adjusted capacity"
if {$router_overflow > 0} {
  lappend failures "router $router_overflow tracks over"
}

save_stage 5_groute

# Verdict against the plan
if {[llength $failures] > 0} {
  puts "overflow verdict: over the plan ([join $failures {, }])"
} else {
  puts "overflow verdict: within the plan"
}
