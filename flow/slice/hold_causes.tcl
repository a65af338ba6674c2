# ============================================================================
# hold_causes.tcl  Slice hold buffers counted by the paths they serve
# ============================================================================

# The repair names each buffer that it puts in for hold holdN. A buffer
# belongs to the worst hold path through it, over the corners of the session:
# a shift path into a scan input, a path from a port, a path into an SRAM pin,
# or a register to register path, tested in that order. Its bare slack is that
# path's slack less the delay of every hold buffer on it.
proc hold_path_cause {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[get_name $end] eq "SI"} {
    return scan
  }
  if {[get_property $start is_port]} {
    return input
  }
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $end] ref_name]]
  if {$master ne "NULL" && [$master isBlock]} {
    return sram
  }
  return register
}

proc hold_buffer_delay {path_end} {
  set delay 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    set time [get_property $point arrival]
    if {[regexp {^hold\d+/Y$} $pin] && $previous ne ""} {
      set delay [expr {$delay + $time - $previous}]
    }
    set previous [expr {[regexp {^hold\d+/A$} $pin] ? $time : ""}]
  }
  return $delay
}

proc report_hold_causes {name margin} {
  set causes {scan "Scan shift paths" input "Slice inputs" sram "SRAM input pins" register "Register to register"}
  set counts {}
  foreach cause [dict keys $causes] {
    dict set counts $cause [dict create buffers 0 ends {} surplus 0 least inf]
  }
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} {
      continue
    }
    incr total
    set path_end [lindex [find_timing_paths -path_delay min -through [get_pins [$inst getName]/A]] 0]
    if {$path_end eq ""} {
      error "no hold path through [$inst getName]"
    }
    set cause [hold_path_cause $path_end]
    set slack [get_property $path_end slack]
    set row [dict get $counts $cause]
    dict incr row buffers
    dict lappend row ends [get_full_name [get_property $path_end endpoint]]
    if {$slack - [hold_buffer_delay $path_end] >= $margin} {
      dict incr row surplus
    }
    dict set row least [expr {min([dict get $row least], $slack)}]
    dict set counts $cause $row
  }

  set report $::stage_dir/$name.hold_causes.rpt
  set channel [open $report w]
  puts $channel [format "%-24s %8s %10s %8s %12s" Cause Buffers Endpoints Surplus "Least slack"]
  foreach {cause title} $causes {
    set row [dict get $counts $cause]
    set least [dict get $row least]
    puts $channel [format "%-24s %8d %10d %8d %12s" $title [dict get $row buffers] \
      [llength [lsort -unique [dict get $row ends]]] [dict get $row surplus] \
      [expr {$least eq "inf" ? "-" : [format "%.1f ps" $least]}]]
  }
  puts $channel [format "%-24s %8d" Total $total]
  close $channel
  puts "timing hold buffers: $total,[join [lmap {cause title} $causes {
    format " %s %d" $cause [dict get $counts $cause buffers]}] ,] (report $report)"
}
