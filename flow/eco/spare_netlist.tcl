# ============================================================================
# spare_netlist.tcl  Patch netlist out, spare-mapped netlist in
# ============================================================================

# ----------------------------------------------------------------------------
# Timing budget
# ----------------------------------------------------------------------------
# Latest arrival at each cell output pin and earliest required time at each
# cell input pin of the unchanged slice, at SS, in ps
proc record_pin_times {} {
  set ::pin_arrival [dict create]
  set ::pin_required [dict create]
  foreach pin [get_pins -of_objects [get_cells *]] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set time [get_property $pin arrival_max]
      if {$time ne "" && $time ne "INF" && $time ne "-INF"} {
        dict set ::pin_arrival [string map {\\ {}} [get_full_name $pin]] $time
      }
    } elseif {$direction eq "input"} {
      set time [get_property $pin required_max]
      if {$time ne "" && $time ne "INF" && $time ne "-INF"} {
        dict set ::pin_required [string map {\\ {}} [get_full_name $pin]] $time
      }
    }
  }
  set ::budget_period [get_property [lindex [all_clocks] 0] period]
  puts "eco: A0 times of [dict size $::pin_arrival] output pins and [dict size $::pin_required] input pins"
}

# Input delays are the A0 arrivals on the nets that the patch reads, output
# delays the room left before the earliest required time of the pins that it
# drives, both against a virtual clock of the core period
proc write_patch_budget {file inputs outputs loads} {
  set block [ord::get_db_block]
  set channel [open $file w]
  puts $channel [format "create_clock -name patch_clk -period %.1f" $::budget_period]
  foreach entry $inputs {
    lassign $entry port net_name
    set time 0.0
    foreach iterm [[$block findNet $net_name] getITerms] {
      set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isOutputSignal] && [dict exists $::pin_arrival $pin]} {
        set time [dict get $::pin_arrival $pin]
      }
    }
    puts $channel [format "set_input_delay %.1f -clock patch_clk \[get_ports %s\]" $time $port]
  }
  set earliest [dict create]
  foreach load $loads {
    lassign $load port inst pin
    set key [string map {\\ {}} $inst/$pin]
    if {[dict exists $::pin_required $key]} {
      set time [dict get $::pin_required $key]
      if {![dict exists $earliest $port] || $time < [dict get $earliest $port]} {
        dict set earliest $port $time
      }
    }
  }
  foreach entry $outputs {
    set port [lindex $entry 0]
    if {![dict exists $earliest $port]} {
      error "patch output $port drives no timed pin of the slice"
    }
    puts $channel [format "set_output_delay %.1f -clock patch_clk \[get_ports %s\]" \
      [expr {$::budget_period - [dict get $earliest $port]}] $port]
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Patch netlist
# ----------------------------------------------------------------------------
# The patch cells become one module of assignments. Nets that the patch reads
# from the slice are inputs (p), nets that the slice reads from the patch are
# outputs (q), and the rest are wires (w). The port file keeps the slice net
# of each port and every slice pin that an output drives.
proc liberty_to_verilog {text names} {
  set out {}
  foreach token [function_tokens $text] {
    switch -- $token {
      ! {append out "~"}
      * - & {append out " & "}
      + - | {append out " | "}
      ( - ) {append out $token}
      0 {append out "1'b0"}
      1 {append out "1'b1"}
      default {
        if {![dict exists $names $token]} {
          error "function $text names pin $token, which is not connected"
        }
        append out [dict get $names $token]
      }
    }
  }
  return $out
}

proc write_patch_netlist {cells verilog_file ports_file} {
  set block [ord::get_db_block]
  set patch [dict create]
  foreach name $cells {
    dict set patch $name 1
  }

  # Port or wire name of every net that a patch cell touches
  set port_names [dict create]
  set inputs {}
  set outputs {}
  set wires {}
  set loads {}
  foreach name $cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set net_name [$net getName]
      if {[dict exists $port_names $net_name]} {
        continue
      }
      set driven 0
      set outside {}
      foreach other [$net getITerms] {
        set inst_name [[$other getInst] getName]
        if {[$other isOutputSignal] && [dict exists $patch $inst_name]} {
          set driven 1
        } elseif {![$other isOutputSignal] && ![dict exists $patch $inst_name]} {
          lappend outside [list $inst_name [[$other getMTerm] getName]]
        }
      }
      if {!$driven} {
        set port p[llength $inputs]
        lappend inputs [list $port $net_name]
      } elseif {[llength $outside] > 0 || [llength [$net getBTerms]] > 0} {
        if {[llength [$net getBTerms]] > 0} {
          error "patch net $net_name drives a port of the slice"
        }
        set port q[llength $outputs]
        lappend outputs [list $port $net_name]
        foreach load $outside {
          lappend loads [concat $port $load]
        }
      } else {
        set port w[llength $wires]
        lappend wires $port
      }
      dict set port_names $net_name $port
    }
  }

  set channel [open $verilog_file w]
  puts $channel "module b0_patch ("
  set declarations [concat [lmap entry $inputs {expr {"  input  wire [lindex $entry 0]"}}] \
                           [lmap entry $outputs {expr {"  output wire [lindex $entry 0]"}}]]
  puts $channel "[join $declarations ",\n"]\n);"
  foreach wire $wires {
    puts $channel "  wire $wire;"
  }
  foreach name $cells {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set names [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set names [[$iterm getMTerm] getName] [dict get $port_names [$net getName]]
      }
    }
    foreach pin [get_lib_pins -of_objects [get_lib_cells */$master]] {
      if {[get_property $pin direction] ne "output" || ![dict exists $names [get_name $pin]]} {
        continue
      }
      set text [get_property $pin function]
      if {$text eq ""} {
        error "$master/[get_name $pin] has no function"
      }
      puts $channel "  assign [dict get $names [get_name $pin]] = [liberty_to_verilog $text $names];"
    }
  }
  puts $channel "endmodule"
  close $channel

  set channel [open $ports_file w]
  foreach entry $inputs {
    puts $channel [concat input $entry]
  }
  foreach entry $outputs {
    puts $channel [concat output $entry]
  }
  foreach entry $loads {
    puts $channel [concat load $entry]
  }
  close $channel
  write_patch_budget [file rootname $verilog_file].sdc $inputs $outputs $loads

  puts [format "eco: patch netlist of %d cells, %d inputs, %d outputs, %d slice pins driven" \
    [llength $cells] [llength $inputs] [llength $outputs] [llength $loads]]
}

# ----------------------------------------------------------------------------
# Mapped netlist
# ----------------------------------------------------------------------------
# Synthesis writes the patch as cells of the spare types, assignments of one
# net to another and constants. Cells become {name master {pin net ..}}.
proc read_mapped_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  set cells {}
  set aliases [dict create]
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    regsub {^endmodule\M ?} $statement {} statement
    if {$statement eq "" || [regexp {^(module|wire|input|output)\M} $statement]} {
      continue
    }
    if {[regexp {^assign (\S+) = (\S+)$} $statement -> target source]} {
      dict set aliases $target $source
      continue
    }
    if {![regexp {^(\S+) (\S+) ?\((.*)\)$} $statement -> master name body]} {
      error "$file: unparsed statement: [string range $statement 0 120]"
    }
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+) ?\( ?([^() ]*) ?\)} $body] {
      if {$net ne ""} {
        lappend pins $pin $net
      }
    }
    lappend cells [list [string trimleft $name \\] $master $pins]
  }
  return [list $cells $aliases]
}
