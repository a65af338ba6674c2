# ============================================================================
# flat_timing.tcl  Flat timing of a level and its hardened block copies
# ============================================================================
# Run by the router, one mode and one corner per session.

source [file dirname [file normalize [info script]]]/../flow/common/kit.tcl

proc setting {name {default {}}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set top        [setting FLAT_TOP]
set netlists   [setting FLAT_NETLISTS]
set sdc        [setting FLAT_SDC]
set mode       [setting FLAT_MODE]
set corner     [setting FLAT_CORNER]
set top_spef   [setting FLAT_SPEF]
set block      [setting FLAT_BLOCK]
set block_spef [setting FLAT_BLOCK_SPEF]
set instances  [setting FLAT_INSTANCES]
set signoff    [setting FLAT_SIGNOFF]
set report     [setting FLAT_REPORT]
set label      "flat timing $top $mode $corner"

set failures {}

proc say {message} {
  puts "$::label: $message"
}

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}

# A miss that still lets the figures be printed
proc miss {message} {
  puts "FAIL $::label: $message"
  lappend ::failures $message
}

proc ps {value} {
  format %.1f $value
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach {name value} [list FLAT_TOP $top FLAT_NETLISTS $netlists FLAT_SDC $sdc FLAT_MODE $mode \
                          FLAT_CORNER $corner FLAT_REPORT $report] {
  if {$value eq ""} {
    fail "$name is not set"
  }
}
# Setup at the slow corner, hold at both
set judged [dict create SS {setup hold} FF {hold}]
if {![dict exists $judged $corner]} {
  fail "no rule for corner $corner, only for [dict keys $judged]"
}
set checks [dict get $judged $corner]
if {$block ne "" && [llength $instances] == 0} {
  fail "FLAT_BLOCK is $block, but FLAT_INSTANCES names no copy"
}
foreach path [concat $netlists [list $sdc]] {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}
file mkdir [file dirname $report]

# A SPEF names its design in the header, so a file of the wrong level is
# refused before it can annotate a few nets by chance
proc spef_design {path} {
  set handle [open $path]
  set design ""
  for {set line 0} {$line < 40 && [gets $handle text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> design]} {
      break
    }
  }
  close $handle
  return $design
}

set spef_files {}
if {$top_spef eq ""} {
  miss "no parasitics given for the $top level, so its nets are timed without wires and the run is incomplete"
} elseif {![file isfile $top_spef]} {
  miss "no file $top_spef, so the nets of the $top level are timed without wires and the run is incomplete"
} else {
  lappend spef_files $top_spef $top {}
}
if {$block ne ""} {
  if {![file isfile $block_spef]} {
    miss "no file $block_spef, so the copies of $block are timed without wires and the run is incomplete"
  } else {
    foreach instance $instances {
      lappend spef_files $block_spef $block $instance
    }
  }
}
foreach {path design instance} $spef_files {
  set found [spef_design $path]
  if {$found ne $design} {
    fail "$path describes design \"$found\", not $design"
  }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# No LEF is read, so every leaf cell links from Liberty alone and a cell
# without a timing view stays an empty box, which is counted below
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design $top]} {
  fail "$top does not link"
}

# ----------------------------------------------------------------------------
# Unlinked cells and block copies
# ----------------------------------------------------------------------------
# Physical cells such as taps are instantiated without pins, and an empty box
# without pins carries no path
set leaf_cells [get_cells -hierarchical * -filter "is_hierarchical == false"]
set unlinked {}
set physical 0
foreach cell [get_cells -quiet -hierarchical * -filter "is_hierarchical == false && liberty_cell == NULL"] {
  if {[llength [get_pins -quiet -of_objects $cell]] == 0} {
    incr physical
  } else {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
say "[llength $leaf_cells] leaf cells, $physical of them physical cells without pins"
if {[llength $unlinked] > 0} {
  fail "[llength $unlinked] cells have no timing view and no module, first [join [lrange $unlinked 0 4] {, }]"
}

if {$block ne ""} {
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
      fail "no instance $instance in $top"
    }
    if {[get_property $cell ref_name] ne $block || ![get_property $cell is_hierarchical]} {
      fail "$instance is [get_property $cell ref_name], not a linked copy of $block"
    }
  }
  set unlisted {}
  foreach cell [get_cells -quiet * -filter "ref_name == $block"] {
    if {[get_full_name $cell] ni $instances} {
      lappend unlisted [get_full_name $cell]
    }
  }
  if {[llength $unlisted] > 0} {
    fail "copies of $block that are not timed with their parasitics: [join $unlisted {, }]"
  }
  say "[llength $instances] copies of $block linked from its netlist: [join $instances {, }]"
} else {
  say "one level, no block copies"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival of the built tree, as in sign-off
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

foreach {path design instance} $spef_files {
  if {$instance eq ""} {
    read_spef $path
  } else {
    read_spef -path $instance $path
  }
}

# Drivers whose nets have no parasitics, counted by the level or copy that
# holds them. Input ports count as drivers of the level. An output with no
# load, such as an adder's unused carry, needs none and is left out.
proc loaded {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set pin_name [get_full_name $pin]
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_full_name $other] ne $pin_name} {
      return 1
    }
  }

  # Inside a copy the net of a port carries the port's name, and its loads
  # lie outside the copy
  set net_name [get_full_name $net]
  if {[scope_of $net_name] ne $::top} {
    return [expr {[get_pins -quiet $net_name] ne ""}]
  }
  expr {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}

proc scope_of {pin_name} {
  foreach instance $::instances {
    if {[string first "$instance/" $pin_name] == 0} {
      return $instance
    }
  }
  return $::top
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set kind ""
set counted [dict create]
set listed  [dict create missing 0 partial 0]
set missing [dict create]
set partial [dict create]
foreach scope [concat [list $top] $instances] {
  dict set missing $scope 0
  dict set partial $scope 0
}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.} $line -> count]} {
    set kind missing
    dict set counted $kind $count
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers\.} $line -> count]} {
    set kind partial
    dict set counted $kind $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$kind eq ""} {
    fail "unparsed line of the parasitics report: $line"
  }

  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "the parasitics report names $name, which is no pin or port"
  }
  dict incr listed $kind
  if {[loaded $pin]} {
    dict incr $kind [scope_of $name]
  }
}
foreach kind {missing partial} {
  if {![dict exists $counted $kind] || [dict get $counted $kind] != [dict get $listed $kind]} {
    fail "the parasitics report does not list the drivers that it counts"
  }
}
foreach scope [concat [list $top] $instances] {
  set none [dict get $missing $scope]
  set part [dict get $partial $scope]
  say [format "%-12s %6d loaded drivers without parasitics, %6d in part" $scope $none $part]
  if {$none + $part > 0} {
    miss "$scope has [expr {$none + $part}] loaded drivers without full parasitics"
  }
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clock_pins [all_registers -clock_pins]
set unclocked 0
foreach pin $clock_pins {
  if {[llength [get_property $pin clocks]] == 0} {
    incr unclocked
  }
}
say "[llength $clock_pins] register and macro clock pins, $unclocked without a clock"
if {$unclocked > 0} {
  miss "$unclocked register clock pins receive no clock, so their paths are untimed"
}
say "note: the SRAMs are timed on their typical view with the constraints' derate, so paths through them are estimates"

# ----------------------------------------------------------------------------
# Sign-off of the level
# ----------------------------------------------------------------------------
# The level's own run times each copy by its Liberty view, so its slack
# leaves out the paths inside the copies.
proc figure {text name} {
  if {![regexp {"figures"\s*:\s*\{([^\}]*)\}} $text -> figures]} {
    return ""
  }
  if {![regexp "\"$name\"\\s*:\\s*(\[-0-9.eE+\]+)" $figures -> value] || ![string is double -strict $value]} {
    return ""
  }
  expr {$value * 1000.0}
}

set own [dict create]
set signoff_report [file join $signoff report.json]
if {$signoff eq "" || ![file isfile $signoff_report]} {
  miss "no sign-off report of $top at $signoff_report, so there is no slack of its own to set beside"
} else {
  set handle [open $signoff_report]
  set text [read $handle]
  close $handle
  foreach check $checks {
    set value [figure $text ${check}_slack_${mode}_${corner}_ns]
    if {$value eq ""} {
      miss "the sign-off report of $top has no ${check}_slack_${mode}_${corner}_ns"
    } else {
      dict set own $check $value
    }
  }
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
set delay [dict create setup max hold min]
set worst [dict create]
foreach check $checks {
  set side [dict get $delay $check]
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  dict set worst $check $wns
  set beside [expr {[dict exists $own $check] ? "[ps [dict get $own $check]] ps" : "none"}]
  say [format "%-5s WNS %9s ps  TNS %11s ps  sign-off of %s %s" $check [ps $wns] [ps $tns] $top $beside]
  if {$wns < 0} {
    miss "$check slack [ps $wns] ps, TNS [ps $tns] ps"
  }
  report_checks -path_delay $side -group_path_count 20 -fields {slew cap fanout} > $report.$check.rpt
  if {[file size $report.$check.rpt] < 100} {
    miss "no paths written to $report.$check.rpt"
  }
}

# ----------------------------------------------------------------------------
# Block copies
# ----------------------------------------------------------------------------
# Worst slack of the paths inside each copy, of those entering it from the
# level above and of those leaving it
proc worst_of {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  set slacks [lmap end $ends { get_property $end slack }]
  if {[llength $slacks] == 0} {
    return ""
  }
  tcl::mathfunc::min {*}$slacks
}

proc shown {value} {
  expr {$value eq "" ? "none" : [ps $value]}
}

set inner [dict create]
foreach pin $clock_pins {
  dict lappend inner [scope_of [get_full_name $pin]],clock $pin
}
foreach pin [all_registers -data_pins] {
  dict lappend inner [scope_of [get_full_name $pin]],data $pin
}

set block_inputs {}
foreach instance $instances {
  set inputs  [get_pins -quiet $instance/* -filter "direction == input"]
  set outputs [get_pins -quiet $instance/* -filter "direction == output"]
  lappend block_inputs {*}$inputs
  set line [format "%-12s" $instance]
  foreach check $checks {
    set side [dict get $delay $check]
    set inside ""
    if {[dict exists $inner $instance,clock] && [dict exists $inner $instance,data]} {
      set inside [worst_of $side -from [dict get $inner $instance,clock] -to [dict get $inner $instance,data]]
    }
    set entering [worst_of $side -through $inputs]
    set leaving  [worst_of $side -through $outputs]
    append line [format "  %-5s inside %8s  entering %8s  leaving %8s" \
                   $check [shown $inside] [shown $entering] [shown $leaving]]
  }
  say $line
}

# Hold from the level into the copies at the fast corner, flat against the
# level's own sign-off, which times the copies by their views.
# Removal checks on the reset pins are left out on both sides.
set hold_limit 5.0
if {$block ne "" && $corner eq "FF" && $mode eq "func"} {
  set flat_entering ""
  foreach clock [all_clocks] {
    set slack [worst_of min -through $block_inputs -path_group [get_name $clock]]
    if {$slack ne "" && ($flat_entering eq "" || $slack < $flat_entering)} {
      set flat_entering $slack
    }
  }
  set paths [file join $signoff timing $mode $corner sta.tsv]
  set into ""
  if {[file isfile $paths]} {
    set handle [open $paths]
    while {[gets $handle line] >= 0} {
      set fields [split $line \t]
      if {[lrange $fields 0 2] ne {slack min hold}} {
        continue
      }
      if {[scope_of [lindex $fields 5]] eq $top} {
        continue
      }
      set value [lindex $fields 4]
      if {![string is double -strict $value]} {
        fail "unparsed line of $paths: $line"
      }
      set slack [expr {$value * 1000.0}]
      if {$into eq "" || $slack < $into} {
        set into $slack
      }
    }
    close $handle
  }
  if {$flat_entering eq ""} {
    miss "no hold path enters a copy of $block"
  } elseif {$into eq ""} {
    miss "no hold slack into $block in the sign-off of $top ($paths), so the flat figure [ps $flat_entering] ps has nothing to meet"
  } else {
    set difference [expr {abs($flat_entering - $into)}]
    say [format "hold into %s: flat %s ps, sign-off of %s %s ps, difference %s ps (limit %s ps)" \
           $block [ps $flat_entering] $top [ps $into] [ps $difference] [ps $hold_limit]]
    if {$difference > $hold_limit} {
      miss "hold into $block differs from the sign-off of $top by [ps $difference] ps"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures] > 0} {
  puts "FAIL $label: [llength $failures] misses"
  exit 1
}
puts "PASS $label"
