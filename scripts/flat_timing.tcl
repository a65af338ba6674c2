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
set coupling   [setting FLAT_COUPLING 0]
set top_def    [setting FLAT_TOP_DEF]
set block_def  [setting FLAT_BLOCK_DEF]
set block_lef  [setting FLAT_BLOCK_LEF]
set scripts    [file dirname [file normalize [info script]]]
set label      "flat timing $top $mode $corner"

# Worst setup and hold must keep this much (ps) in every reading
set bar        [setting FLAT_SLACK_BAR 3.0]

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

# The copy that holds a pin or net, or the level itself
proc scope_of {pin_name} {
  foreach instance $::instances {
    if {[string first "$instance/" $pin_name] == 0} {
      return $instance
    }
  }
  return $::top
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
if {$coupling} {
  if {$block eq ""} {
    fail "the coupling bound needs block copies, and FLAT_BLOCK is not set"
  }
  foreach {name value} [list FLAT_TOP_DEF $top_def FLAT_BLOCK_DEF $block_def FLAT_BLOCK_LEF $block_lef] {
    if {$value eq "" || ![file isfile $value]} {
      fail "the coupling bound needs $name, and \"$value\" is no file"
    }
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
# Port reference
# ----------------------------------------------------------------------------
# Port budgets count from the register nearest the mean clock arrival. The
# level's sign-off leaves the copies out of that mean as macros, while here
# their registers would count, and another register would be picked. The
# query of the constraints is answered with the register that the sign-off
# chose in this mode and corner, so both runs hold each port to one reference.
set facts [file join $signoff timing $mode $corner sta.tsv]
set fact_rows [dict create]
if {$signoff eq "" || ![file isfile $facts]} {
  miss "no timing facts of the sign-off of $top at $facts, so the port references are unchecked"
} else {
  set handle [open $facts]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    dict lappend fact_rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $handle
  if {![dict exists $fact_rows end]} {
    miss "$facts is cut off, with no end row"
  }
}

proc fact_rows {kind} {
  expr {[dict exists $::fact_rows $kind] ? [dict get $::fact_rows $kind] : {}}
}

set signoff_reference [dict create]
foreach row [fact_rows reference] {
  lassign $row clock pin latency
  if {[llength $row] != 3 || ![string is double -strict $latency]} {
    fail "unparsed reference row of $facts: [join $row { }]"
  }
  if {[dict exists $signoff_reference $clock] && [lindex [dict get $signoff_reference $clock] 0] ne $pin} {
    miss "the sign-off of $top counts $clock from two registers, [lindex [dict get $signoff_reference $clock] 0] and $pin"
  }
  dict set signoff_reference $clock [list $pin [expr {$latency * 1000.0}]]
}
if {[dict exists $fact_rows end] && [dict size $signoff_reference] == 0} {
  miss "no reference row in $facts, so the port references are unchecked"
}

# The constraints' helper calls all_registers from this namespace, so this
# proc answers it before the global command. A level without a sign-off
# reference falls back to its own registers, which fails above.
namespace eval ::clock_arrival {}
proc ::clock_arrival::all_registers {args} {
  set at [lsearch -exact $args -rise_clock]
  set clock [expr {$at >= 0 ? [get_name [lindex $args $at+1]] : ""}]
  if {[dict exists $::signoff_reference $clock]} {
    set name [lindex [dict get $::signoff_reference $clock] 0]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      return $pin
    }
    miss "the port reference of $clock in the sign-off of $::top, $name, is no pin here"
  }
  set own {}
  foreach pin [::all_registers {*}$args] {
    if {[scope_of [get_full_name $pin]] eq $::top} {
      lappend own $pin
    }
  }
  return $own
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's constraints enable preset and clear arcs for its port gates,
# while the block's own constraints leave them untimed. Inside a copy the
# clear arc of the reset register would time the release of the row reset
# as a data path, which it is not, so the copies keep their own rule.
if {$block ne "" && $::sta_preset_clear_arcs_enabled} {
  set block_clears {}
  foreach instance $instances {
    foreach cell [get_cells -quiet $instance/*] {
      if {[string match DFFASRHQN* [get_property $cell ref_name]]} {
        lappend block_clears $cell
      }
    }
  }
  if {[llength $block_clears] > 0} {
    set_disable_timing -from RESETN -to QN $block_clears
  }
  say "clear arcs left untimed in [llength $block_clears] reset registers of the copies"
}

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
# Port reference against sign-off
# ----------------------------------------------------------------------------
# Every input and output delay as read here and as the sign-off of the level
# read it, in ps. A file gives its time unit by the period of a clock.
proc port_delays {path} {
  set delays [dict create]
  set scale ""
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {$scale eq "" && [regexp {^create_clock -name (\S+) -period ([-0-9.eE+]+)} $line -> clock period]} {
      set known [get_clocks -quiet $clock]
      if {$known eq ""} {
        close $handle
        fail "$path creates clock $clock, which these constraints do not"
      }
      set scale [expr {[get_property $known period] / $period}]
      continue
    }
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    set pattern {^(set_\w+_delay) ([-0-9.eE+]+) -clock \[get_clocks \{([^\}]*)\}\] (.*?)\s*\[get_ports \{([^\}]*)\}\]$}
    if {![regexp $pattern $line -> command value clock options port] || $scale eq ""} {
      close $handle
      fail "unparsed port delay in $path: $line"
    }
    set reference ""
    regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $options -> reference
    regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $options {} options
    set key [concat $command $port $clock [lsort [lsearch -all -inline -not -exact $options -add_delay]]]
    dict set delays $key [list [expr {$value * $scale}] $reference]
  }
  close $handle
  return $delays
}

# Clock latency at a pin, midway between early and late, as sign-off counts it
proc latency_at {pin_name clock} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin_name]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc shown_delay {delay} {
  if {$delay eq "none"} {
    return none
  }
  lassign $delay value reference
  format "%.3f ps from %s" $value [expr {$reference eq "" ? "the clock" : $reference}]
}

write_sdc -no_timestamp -digits 6 $report.sdc
set flat_delays [port_delays $report.sdc]
if {[dict size $flat_delays] == 0} {
  miss "the constraints as read here set no port delay"
}
set effective [file join $signoff timing $mode $corner effective.sdc]
if {$signoff eq "" || ![file isfile $effective]} {
  miss "no constraints as read by the sign-off of $top at $effective, so the port delays are unchecked"
} else {
  set signoff_delays [port_delays $effective]
  set differing {}
  foreach key [lsort -unique [concat [dict keys $flat_delays] [dict keys $signoff_delays]]] {
    set here  [expr {[dict exists $flat_delays $key] ? [dict get $flat_delays $key] : "none"}]
    set there [expr {[dict exists $signoff_delays $key] ? [dict get $signoff_delays $key] : "none"}]
    if {$here eq "none" || $there eq "none" || abs([lindex $here 0] - [lindex $there 0]) > 0.01 \
          || [lindex $here 1] ne [lindex $there 1]} {
      lappend differing "$key: flat [shown_delay $here], sign-off [shown_delay $there]"
    }
  }
  say "[dict size $flat_delays] port delays, [llength $differing] differ from the sign-off of $top in value or reference"
  if {[llength $differing] > 0} {
    miss "[llength $differing] port delays differ from the sign-off of $top, first [join [lrange $differing 0 1] {; }]"
  }
}

# The reference of each clock, and its latency here and in sign-off
set sinks [dict create]
foreach row [fact_rows sink] {
  lassign $row clock pin latency
  if {[string is double -strict $latency]} {
    dict lappend sinks $clock [expr {$latency * 1000.0}]
  }
}
set used_clocks [lsort -unique [lmap key [dict keys $flat_delays] { lindex $key 2 }]]
foreach clock $used_clocks {
  if {[dict size $signoff_reference] > 0 && ![dict exists $signoff_reference $clock]} {
    miss "port delays count from $clock, for which the sign-off of $top gives no reference row"
  }
}
dict for {clock row} $signoff_reference {
  lassign $row pin latency
  set used {}
  dict for {key value} $flat_delays {
    if {[lindex $key 2] eq $clock} {
      lappend used [lindex $value 1]
    }
  }
  set used [lsort -unique $used]
  set here [expr {[llength $used] == 1 && [lindex $used 0] ne "" ? [latency_at [lindex $used 0] $clock] : ""}]
  say [format "port reference %s: flat %s at %s ps, sign-off %s at %.3f ps" $clock [join $used {, }] \
         [expr {$here eq "" ? "none" : [format %.3f $here]}] $pin $latency]
  if {[dict exists $sinks $clock]} {
    set values [dict get $sinks $clock]
    say [format "sign-off of %s takes the mean of %d registers of its own for %s: %.3f ps" \
           $top [llength $values] $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  if {$used ne [list $pin]} {
    miss "the port delays of $clock count from [join $used {, }], not from $pin as in the sign-off of $top"
  }
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
# The router's timer takes inputs of one gate that carry the same signal as
# switching together, and the sign-off's timer takes them one by one. Both
# levels are read here the router's way, the earlier one for hold: on the
# top of release 1.3 it put a crossbar path through an OA332 with A2 and A3
# on one net at +1.0 ps of hold at FF, where the top's own sign-off read
# +9.4 ps.
set delay [dict create setup max hold min]

# Worst and total slack of each check, beside the level's own sign-off, with
# the worst paths written to a report
proc time_design {suffix remark} {
  foreach check $::checks {
    set side [dict get $::delay $check]
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    set beside [expr {[dict exists $::own $check] ? "[ps [dict get $::own $check]] ps" : "none"}]
    say [format "%-5s WNS %9s ps  TNS %11s ps  sign-off of %s %s%s" $check [ps $wns] [ps $tns] $::top $beside $remark]
    if {$wns < $::bar} {
      miss "$check slack [ps $wns] ps, under the bar of [ps $::bar] ps, TNS [ps $tns] ps$remark"
    }
    set path $::report.$check$suffix.rpt
    report_checks -path_delay $side -group_path_count 20 -fields {slew cap fanout} > $path
    if {[file size $path] < 100} {
      miss "no paths written to $path"
    }
  }
}

time_design "" ""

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

proc time_copies {remark} {
  foreach instance $::instances {
    set inputs  [get_pins -quiet $instance/* -filter "direction == input"]
    set outputs [get_pins -quiet $instance/* -filter "direction == output"]
    set line [format "%-12s" $instance]
    foreach check $::checks {
      set side [dict get $::delay $check]
      set inside ""
      if {[dict exists $::inner $instance,clock] && [dict exists $::inner $instance,data]} {
        set inside [worst_of $side -from [dict get $::inner $instance,clock] -to [dict get $::inner $instance,data]]
      }
      set entering [worst_of $side -through $inputs]
      set leaving  [worst_of $side -through $outputs]
      append line [format "  %-5s inside %8s  entering %8s  leaving %8s" \
                     $check [shown $inside] [shown $entering] [shown $leaving]]
    }
    say $line$remark
  }
}

time_copies ""

set block_inputs {}
foreach instance $instances {
  lappend block_inputs {*}[get_pins -quiet $instance/* -filter "direction == input"]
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
  set into ""
  foreach row [fact_rows slack] {
    if {[lrange $row 0 1] ne {min hold} || [scope_of [lindex $row 4]] eq $top} {
      continue
    }
    set value [lindex $row 3]
    if {![string is double -strict $value]} {
      fail "unparsed slack row of $facts: [join $row { }]"
    }
    set slack [expr {$value * 1000.0}]
    if {$into eq "" || $slack < $into} {
      set into $slack
    }
  }
  if {$flat_entering eq ""} {
    miss "no hold path enters a copy of $block"
  } elseif {$into eq ""} {
    miss "no hold slack into $block in the sign-off of $top ($facts), so the flat figure [ps $flat_entering] ps has nothing to meet"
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
# Coupling across the level boundary
# ----------------------------------------------------------------------------
# Neither level extracts the capacitance between the level's M6 over a copy
# and the copy's M5 under it. It is bounded here as if the other layer were
# full, and added to ground in copies of the SPEF files, because set_load on
# a net replaces the extracted wire capacitance instead of adding to it.
proc wire_capacitance {name} {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    return ""
  }
  expr {[$net wire_capacitance [sta::cmd_corner] max] * 1e15}
}

# The most loaded net of a list, named without brackets so it can be found
proc heaviest {path} {
  set handle [open $path]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] net length added
    if {[string first {[} $net] < 0} {
      close $handle
      return [list $net $added]
    }
  }
  close $handle
  return {}
}

# Slack of every endpoint under a limit, by check
proc endpoint_slacks {limit} {
  set found [dict create]
  foreach check $::checks {
    set side [dict get $::delay $check]
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max $limit] {
      dict set found "$check [get_full_name [get_property $end endpoint]]" [get_property $end slack]
    }
  }
  return $found
}

if {$coupling} {
  source [file join $scripts .. flow common settings.tcl]
  set factor [setting FLAT_COUPLING_MILLER 1]
  set window [setting FLAT_COUPLING_WINDOW 100]
  set bound_dir $report.coupling
  file delete -force $bound_dir
  file mkdir $bound_dir
  set command [list python3 [file join $scripts coupling_bound.py] --rules $extraction_rules \
                 --block $block --copies [llength $instances] --top-def $top_def --block-def $block_def --block-lef $block_lef \
                 --top-spef $top_spef --block-spef $block_spef --miller $factor --out $bound_dir]
  set status [catch {exec {*}$command 2>@1} output]
  foreach line [split $output \n] {
    say $line
  }
  if {$status != 0 || ![file isfile $bound_dir/top.spef] || ![file isfile $bound_dir/block.spef]} {
    miss "the coupling bound could not be made, so it is unchecked"
  } else {
    set before_bound [endpoint_slacks $window]
    set probes [list [heaviest $bound_dir/top.nets.tsv]]
    lassign [heaviest $bound_dir/block.nets.tsv] net added
    lappend probes [list [lindex $instances 0]/$net $added]
    set before {}
    foreach probe $probes {
      lappend before [wire_capacitance [lindex $probe 0]]
    }

    read_spef $bound_dir/top.spef
    foreach instance $instances {
      read_spef -path $instance $bound_dir/block.spef
    }
    file delete $bound_dir/top.spef $bound_dir/block.spef

    # The heaviest net of each level must carry exactly its added capacitance
    foreach probe $probes old $before {
      lassign $probe name added
      set new [wire_capacitance $name]
      if {$old eq "" || $new eq ""} {
        miss "no net $name to see the coupling bound on"
        continue
      }
      say [format "coupling bound on %s: wire %.3f fF, then %.3f fF, %.3f fF added" $name $old $new [expr {$new - $old}]]
      if {abs($new - $old - $added) > 0.01} {
        miss "net $name took [format %.3f [expr {$new - $old}]] fF of the $added fF of its bound"
      }
    }

    set remark " with the coupling bound"
    time_design .coupling $remark
    time_copies $remark

    # Endpoints short of the bar with the bound or without it, each with both
    # slacks. The file keeps its name, which the hold-end list is made from.
    set with_bound [endpoint_slacks $window]
    set short [dict create]
    dict for {key slack} $with_bound {
      if {$slack < $bar} {
        dict set short $key $slack
      }
    }
    dict for {key slack} $before_bound {
      if {$slack < $bar && ![dict exists $short $key]} {
        dict set short $key [expr {[dict exists $with_bound $key] ? [dict get $with_bound $key] : ""}]
      }
    }
    set listing [open $bound_dir/negative.tsv w]
    puts $listing "check\tendpoint\twithout_ps\twith_ps"
    set shown 0
    set ranked {}
    dict for {key slack} $short {
      set without [expr {[dict exists $before_bound $key] ? [dict get $before_bound $key] : ""}]
      set least [tcl::mathfunc::min {*}[lsearch -all -inline -not -exact [list $slack $without] ""]]
      lappend ranked [list $key $least $without $slack]
    }
    foreach entry [lsort -real -index 1 $ranked] {
      lassign $entry key - without with
      set without [expr {$without eq "" ? "over $window" : [ps $without]}]
      set with [expr {$with eq "" ? "over $window" : [ps $with]}]
      puts $listing "[join $key \t]\t$without\t$with"
      if {$shown < 20} {
        say "short of the bar: $key, $without ps without the coupling bound, $with ps with"
        incr shown
      }
    }
    close $listing
    say "[dict size $short] endpoints short of the [ps $bar] ps bar with or without the coupling bound,\
      listed in $bound_dir/negative.tsv"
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
