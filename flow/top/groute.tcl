# ============================================================================
# groute.tcl  Top trial global route, overflow by channel and strip
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl

load_stage 4_place

set_routing_layers -signal [join $top_signal_layers -] -clock [join $top_clock_layers -]
set_global_routing_layer_adjustment [join $top_signal_layers -] $top_route_adjustment
global_route -allow_congestion -verbose \
  -congestion_report_file $stage_dir/5_groute.congestion.rpt
write_global_route_segments $stage_dir/5_groute.segments

# ----------------------------------------------------------------------------
# Overflow by channel and strip
# ----------------------------------------------------------------------------
# The router's own report lists only the worst gcells, so each channel and
# strip is judged by its cross-sections: at every gcell step along it, the
# wires that cross the section on its routing direction's layers, against the
# tracks there that no supply shape covers, derated as the router derates them.
set block      [ord::get_db_block]
set tech       [[ord::get_db] getTech]
set die        [$block getDieArea]
set die_width  [to_um [$die xMax]]
set die_height [to_um [$die yMax]]
set strip      [to_um [[[$block findInst ${top_slice_prefix}0] getBBox] xMin]]
set row_pitch  [expr {$die_height / $top_rows}]
# Sections stand one gcell of the router apart on this kit
set step       0.57

# name, direction of travel, low and high edge across it, extent along it
set areas [list \
  [list "west strip" vertical 0 $strip 0 $die_height] \
  [list "east strip" vertical [expr {$die_width - $strip}] $die_width 0 $die_height]]
for {set row 0} {$row < $top_rows} {incr row} {
  set top [expr {$die_height - $row * $row_pitch}]
  lappend areas [list "channel $row" horizontal [expr {$top - $top_channel}] $top $strip \
    [expr {$die_width - $strip}]]
}

proc travel_layers {direction} {
  set layers {}
  set low  [[$::tech findLayer [lindex $::top_signal_layers 0]] getRoutingLevel]
  set high [[$::tech findLayer [lindex $::top_signal_layers 1]] getRoutingLevel]
  foreach layer [$::tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set level [$layer getRoutingLevel]
    if {$level >= $low && $level <= $high && [string tolower [$layer getDirection]] eq $direction} {
      lappend layers $layer
    }
  }
  return $layers
}

# Tracks of a layer between low and high, less those under supply shapes
proc free_tracks {layer direction low high} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {$direction eq "horizontal" ? [$grid getGridY] : [$grid getGridX]}]
  set covered {}
  foreach net [[ord::get_db_block] getNets] {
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

# Crossing counts along each area, as difference arrays over gcell steps
foreach area $areas {
  lassign $area name direction low high start end
  set bins [expr {int(ceil(($end - $start) / $step))}]
  set crossing($name) [lrepeat [expr {$bins + 1}] 0]
  set capacity($name) 0
  foreach layer [travel_layers $direction] {
    set travel([$layer getName]) $direction
    set capacity($name) [expr {$capacity($name) + [free_tracks $layer $direction $low $high]}]
  }
}

set scale [expr {double([$block getDbUnitsPerMicron])}]
set segments [open $stage_dir/5_groute.segments]
while {[gets $segments line] >= 0} {
  if {[llength $line] != 6} {
    continue
  }
  lassign $line x0 y0 layer x1 y1 other
  if {$layer ne $other || ![info exists travel($layer)]} {
    continue
  }
  set x0 [expr {$x0 / $scale}]
  set x1 [expr {$x1 / $scale}]
  set y0 [expr {$y0 / $scale}]
  set y1 [expr {$y1 / $scale}]
  foreach area $areas {
    lassign $area name direction low high start end
    if {$direction ne $travel($layer)} {
      continue
    }
    if {$direction eq "horizontal"} {
      set across $y0
      set from [expr {min($x0, $x1)}]
      set to [expr {max($x0, $x1)}]
    } else {
      set across $x0
      set from [expr {min($y0, $y1)}]
      set to [expr {max($y0, $y1)}]
    }
    if {$across < $low || $across > $high || $to <= $start || $from >= $end} {
      continue
    }
    set first [expr {int((max($from, $start) - $start) / $step)}]
    set last  [expr {int((min($to, $end) - $start) / $step)}]
    lset crossing($name) $first [expr {[lindex $crossing($name) $first] + 1}]
    lset crossing($name) $last [expr {[lindex $crossing($name) $last] - 1}]
  }
}
close $segments

set total 0
foreach area $areas {
  lassign $area name direction low high
  set usable [expr {int($capacity($name) * (1.0 - $top_route_adjustment))}]
  set wires 0
  set peak 0
  set overflow 0
  set crowded 0
  foreach delta $crossing($name) {
    incr wires $delta
    set peak [expr {max($peak, $wires)}]
    if {$wires > $usable} {
      incr overflow [expr {$wires - $usable}]
      incr crowded
    }
  }
  set total [expr {$total + $overflow}]
  puts [format "overflow %-10s %5.2f um wide, %4d free tracks (%4d usable), peak %4d wires (%3.0f%%), %6d tracks over in %4d of %4d sections" \
    $name [expr {$high - $low}] $capacity($name) $usable $peak [expr {100.0 * $peak / max(1, $usable)}] \
    $overflow $crowded [expr {[llength $crossing($name)] - 1}]]
}
puts "overflow total $total tracks over in channels and strips"

save_stage 5_groute
