# ============================================================================
# clock_slew.tcl  Clock tree slew against the constraints' limit
# ============================================================================
# Run by laypnr -exit, one corner and one mode per session.

source [file dirname [file normalize [info script]]]/../flow/common/kit.tcl

set constraints_dir $::env(CHECK_CONSTRAINTS)
set sdc             $::env(CHECK_SDC)
set mode            $::env(CHECK_MODE)
set corner          $::env(CHECK_CORNER)
set database        $::env(CHECK_DB)
set report          $::env(CHECK_REPORT)
set extra_lefs      [expr {[info exists ::env(CHECK_EXTRA_LEFS)] ? $::env(CHECK_EXTRA_LEFS) : {}}]
set extra_libs      [expr {[info exists ::env(CHECK_EXTRA_LIBS)] ? $::env(CHECK_EXTRA_LIBS) : {}}]
set label           "clock slew $corner $mode"

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Is a limit written at all
# ----------------------------------------------------------------------------
proc limit_lines {folder} {
  set found {}
  foreach path [lsort [glob -nocomplain -directory $folder *.sdc]] {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set number 0
    foreach line $lines {
      incr number
      set line [string trim $line]
      if {![string match #* $line] && [regexp {set_max_transition\s.*-clock_path} $line]} {
        lappend found "$path:$number"
      }
    }
  }
  foreach child [lsort [glob -nocomplain -directory $folder -type d *]] {
    lappend found {*}[limit_lines $child]
  }
  return $found
}

if {![file isdirectory $constraints_dir]} {
  fail "no constraints folder $constraints_dir"
}
set written [limit_lines $constraints_dir]
if {[llength $written] == 0} {
  puts "$label: not required, no set_max_transition -clock_path under $constraints_dir"
  exit 0
}
puts "$label: limits written at [join $written {, }]"

# ----------------------------------------------------------------------------
# Views and database
# ----------------------------------------------------------------------------
foreach path [list $database $sdc] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $extra_lefs] {
  read_lef $lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
foreach pattern $extra_libs {
  set lib [string map [list @corner@ [string tolower $corner]] $pattern]
  if {![file exists $lib]} {
    fail "no $corner timing view $lib"
  }
  read_liberty $lib
}
read_db $database

# ----------------------------------------------------------------------------
# Clock-path limits as the constraints set them
# ----------------------------------------------------------------------------
# The command is wrapped while the SDC is read, so the limits come from the
# same text and the same object queries that timing uses.
set clock_limit [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex $args end-1]
    foreach object [lindex $args end] {
      set name [get_name $object]
      if {[get_clocks -quiet $name] eq ""} {
        fail "set_max_transition -clock_path names $name, which is no clock"
      }
      if {![dict exists $::clock_limit $name] || $value < [dict get $::clock_limit $name]} {
        dict set ::clock_limit $name $value
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_sdc $sdc
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

if {[dict size $clock_limit] == 0} {
  fail "the limits are written, but mode $mode reads none of them"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
source $rc_script
set_propagated_clock [all_clocks]

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  puts "$label: parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "$label: the database is not routed, so parasitics are placement estimates"
}

# ----------------------------------------------------------------------------
# Every pin of the clock tree
# ----------------------------------------------------------------------------
set tree_pins [dict create]
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects $net] {
    dict set tree_pins [get_full_name $pin] $pin
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set tree_pins [get_full_name $source] $source
  }
}
if {[dict size $tree_pins] == 0} {
  fail "no clock tree pin found"
}

set checked 0
set over {}
set worst_slack ""
set worst_line ""
dict for {name pin} $tree_pins {
  set limit ""
  set names {}
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    lappend names $clock_name
    if {[dict exists $clock_limit $clock_name]} {
      set value [dict get $clock_limit $clock_name]
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  if {$limit eq ""} {
    continue
  }
  set slew [get_property $pin slew_max]
  incr checked
  set slack [expr {$limit - $slew}]
  set line [format "%10.1f %10.1f %10.1f  %-12s %s" $slew $limit $slack [join $names ,] $name]
  if {$slack < 0} {
    lappend over [list $slack $line]
  }
  if {$worst_slack eq "" || $slack < $worst_slack} {
    set worst_slack $slack
    set worst_line $line
  }
}

set handle [open $report w]
puts $handle [format "%10s %10s %10s  %-12s %s" slew limit slack clocks pin]
foreach entry [lsort -real -index 0 $over] {
  puts $handle [lindex $entry 1]
}
puts $handle "worst: $worst_line"
close $handle

if {$checked == 0} {
  fail "none of [dict size $tree_pins] clock tree pins is on a clock with a limit"
}
puts "$label: $checked clock tree pins, [llength $over] over the limit, worst:"
puts "$label: [string trim $worst_line]"
if {[llength $over] > 0} {
  fail "[llength $over] clock tree pins over the limit, listed in $report"
}
puts "PASS $label"
