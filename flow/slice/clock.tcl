# ============================================================================
# clock.tcl  Slice clock gates and SRAM clock pins around the tree
# ============================================================================

# Clock gates keep the sizes with a 2.2 fF clock pin. The DC sizes take
# 5.9 fF, on the free-running part of the tree, where every edge is paid.
set slice_gate_dont_use {ICGx*DC_ASAP7*}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Output pin of the cell that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The clock gate that drives a net, through buffers, or NULL
proc clock_gate_of {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return $inst
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# Input pins behind a cell's output, through buffers
proc clock_sinks {inst} {
  set sinks {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc gate_clocks_macros_only {gate} {
  set sinks [clock_sinks $gate]
  foreach iterm $sinks {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return [expr {[llength $sinks] > 0}]
}

# ----------------------------------------------------------------------------
# Gates beside their registers
# ----------------------------------------------------------------------------
# Each clock gate is centred on the pins that it clocks, so that its gated
# branch starts among its registers and only its own clock pin is on the
# free tree. The legalizer then finds it a site. An SRAM's gate stays where
# placement put it: centred on the macro's clock pin, it landed among the
# pin wires at the bank's corner and left the global route short there.
proc place_clock_gates {} {
  set moved 0
  set distance 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $inst] || [$inst isFixed]} {
      continue
    }
    set sinks [clock_sinks $inst]
    if {[llength $sinks] == 0 || [gate_clocks_macros_only $inst]} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach iterm $sinks {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set master [$inst getMaster]
    set x [expr {round($x / [llength $sinks] - [$master getWidth] / 2.0)}]
    set y [expr {round($y / [llength $sinks] - [$master getHeight] / 2.0)}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {$distance + [to_um [expr {abs($x - $old_x) + abs($y - $old_y)}]]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts [format "clock gates: %d centred on their sinks, moved %.1f um on average" $moved \
    [expr {$moved > 0 ? $distance / $moved : 0.0}]]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The net that feeds the leaf buffer nearest to a pin, taken lead levels
# further up the register tree
proc sram_clock_feed {inst pin_name lead} {
  set net [nearest_leaf_net $inst $pin_name]
  set leaf_driver [[net_driver $net] getInst]
  for {set level 0} {$level <= $lead} {incr level} {
    set above [[[[net_driver $net] getInst] findITerm A] getNet]
    if {$above eq "NULL" || [net_driver $above] eq "NULL"} {
      break
    }
    set net $above
  }
  return [list $net $leaf_driver]
}

# A buffer of its own between a clock net and an SRAM clock pin, beside the
# pin
proc buffer_sram_pin {pin source master} {
  set block [ord::get_db_block]
  set inst [$pin getInst]
  set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
}

# An SRAM clock pin gets a buffer of its own, of the leaf buffers' size, so
# that no leaf carries its load, and sees the edge lead buffer stages ahead
# of the registers nearby. A gate that clocks SRAMs alone keeps a buffer of
# the same kind before each of its SRAM pins, and hangs one level higher,
# so that its SRAMs see the edge as the others do.
proc hang_sram_clock {inst pin_name lead} {
  if {![is_clock_gate $inst]} {
    lassign [sram_clock_feed $inst $pin_name $lead] feed leaf_driver
    buffer_sram_pin [$inst findITerm $pin_name] $feed [$leaf_driver getMaster]
    puts [format "clock %-40s from %s" [$inst getName] [$feed getName]]
    return
  }
  lassign [sram_clock_feed $inst $pin_name [expr {$lead + 1}]] feed leaf_driver
  set output [[$inst findITerm GCLK] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      buffer_sram_pin $iterm $output [$leaf_driver getMaster]
    }
  }
  [$inst findITerm $pin_name] connect $feed
  puts [format "clock %-40s from %s" [$inst getName] [$feed getName]]
}

# ----------------------------------------------------------------------------
# Clock network figures
# ----------------------------------------------------------------------------
# Tree cells by master, and the rising arrival at the registers' clock pins
# in each corner of the session: earliest, mean and latest, SRAMs left out.
proc report_clock_network {name label} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkbuf* [$inst getName]] || [is_clock_gate $inst]} {
      dict incr cells [regsub {_ASAP7_75t_\w+$} $master {}]
    }
  }
  set total [tcl::mathop::+ {*}[dict values $cells]]
  set channel [open $::stage_dir/$name.clock.rpt a]
  puts $channel "==== $label, clock network"
  puts $channel [format "%-12s %5d" cells $total]
  foreach master [lsort [dict keys $cells]] {
    puts $channel [format "%-12s %5d" $master [dict get $cells $master]]
  }
  set pins [get_pins -of_objects [get_cells -hier *] -filter "is_register_clock"]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set times {}
    foreach pin $pins {
      if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
        continue
      }
      with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
      if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        lappend times [expr {($early + $late) / 2.0}]
      }
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "registers %s: %d pins, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $scene \
      [llength $times] [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
    puts $channel $line
    puts "clock $label: $total cells, $line"
  }
  close $channel
}
