# ============================================================================
# hold_buffers.tcl  Top hold buffers sorted by the paths they fix
# ============================================================================
# Run by the router on a saved stage of the top, with the corners of the
# flow's hold repair loaded together, as the repair saw them.

source [file dirname [file normalize [info script]]]/../flow/common/procs.tcl
source $flow_common_dir/../top/clock.tcl

proc setting {name {default {}}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL hold buffers: $message"
  exit 1
}

set database   [setting HOLD_DB]
set parasitics [setting HOLD_PARASITICS]
set corners    [setting HOLD_CORNERS {SS FF}]
set earlier    [setting HOLD_EARLIER_DEF]
set before     [setting HOLD_BEFORE_DEF]
set report     [setting HOLD_REPORT]
set label      "[file rootname [file tail $database]] [join $corners /] [file tail $parasitics]"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach {name value} [list HOLD_DB $database HOLD_PARASITICS $parasitics HOLD_REPORT $report HOLD_CORNERS $corners] {
  if {$value eq ""} {
    fail "$name is not set"
  }
}
set files [concat [list $database $stage_sdc] $extra_lefs $earlier $before]
foreach corner $corners {
  set files [concat $files [corner_extra_libs $corner]]
}
foreach path $files {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}
if {$parasitics ni {placement global_routing} && ![file isfile $parasitics]} {
  fail "HOLD_PARASITICS is neither a SPEF file nor placement or global_routing: $parasitics"
}
file mkdir [file dirname $report]

# ----------------------------------------------------------------------------
# Layout, constraints and parasitics
# ----------------------------------------------------------------------------
read_views_corners $corners
read_db $database

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

switch $parasitics {
  placement      {estimate_parasitics -placement}
  global_routing {estimate_parasitics -global_routing}
  default        {read_spef $parasitics}
}

set block [ord::get_db_block]
set scenes [lmap item [sta::scenes] {$item name}]
if {[lsort $scenes] ne [lsort $corners]} {
  fail "the session has the scenes $scenes, not the corners $corners"
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# The repair names every buffer that it inserts for hold holdN, from a count
# that it shares with its other new cells, and no other step of the flow
# uses that name. Each one must still be a buffer with one input and one
# output, and none may exist in a stage ahead of the first repair.
proc def_instances {path pattern} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  if {$start < 0 || $end < 0} {
    fail "$path has no COMPONENTS section"
  }
  set names {}
  foreach {match name} [regexp -all -inline -line "^\\s*-\\s+($pattern)\\s" [string range $text $start $end]] {
    lappend names $name
  }
  return $names
}

set buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^hold(_bound)?\d+$} [$inst getName]]} {
    continue
  }
  set library_cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
  set pins [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] || [$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {![get_property $library_cell is_buffer] || [llength $pins] != 2} {
    fail "[$inst getName] ([[$inst getMaster] getName]) is named as a hold buffer but is no buffer"
  }
  lappend buffers $inst
}
if {[llength $buffers] == 0} {
  fail "no hold buffer (holdN) in $database"
}

if {$before ne ""} {
  set early [def_instances $before {hold\d+}]
  if {[llength $early] > 0} {
    fail "[llength $early] instances named as hold buffers already stand in $before, first [lindex $early 0]"
  }
}
set cts_names {}
if {$earlier ne ""} {
  foreach name [def_instances $earlier {hold\d+}] {
    dict set cts_names $name 1
  }
}
puts "hold buffers $label: [llength $buffers] found,\
  [dict size $cts_names] of them in [expr {$earlier eq {} ? {no earlier stage} : [file tail $earlier]}]"

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------
# A buffer belongs to the group of the worst hold path through it, at the
# corner where that path is worst. The order of the tests decides where a
# path of two kinds goes: scan ahead of resets, and both ahead of the ports
# and the slice boundary.
set groups {
  input   "Input ports to the top"
  from    "Slice outputs into the top"
  scan    "Scan (shift paths, scan_en)"
  reset   "Synchronizers and resets"
  other   "Other"
}
set kinds {
  into    "top into slice inputs"
  output  "top to output ports"
  inside  "top register to top register"
}

proc is_slice_pin {name} {
  return [string match "${::top_slice_prefix}*/*" $name]
}

proc is_port {name} {
  return [expr {[string first / $name] < 0}]
}

proc path_group {start end role} {
  set end_pin [lindex [split $end /] end]
  set start_pin [lindex [split $start /] end]
  if {$end_pin in {SI SE} || [string match scan_* $start_pin] || [string match scan_* $end_pin]} {
    return scan
  }
  if {$role in {removal recovery} || $start in {rst_n cfg_rst_n test_mode}
      || [string match u_clk_rst.* $start] || [string match u_clk_rst.* $end]} {
    return reset
  }
  if {[is_slice_pin $start]} {
    return from
  }
  if {[is_port $start]} {
    return input
  }
  return other
}

proc path_kind {end} {
  if {[is_slice_pin $end]} {
    return into
  }
  if {[is_port $end]} {
    return output
  }
  return inside
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Skew is the capture clock's arrival less the launch clock's, as the hold
# check takes them: late capture less the reconvergence credit, early launch.
# A slice's registers see the edge after its clock pin by the insertion delay
# of its view, early (min) at launch and late (max) at capture. An input port
# launches at its own arrival, which is the arrival at the register that its
# delay refers to plus the minimum input delay of 0 ps.
proc clock_arrival {pin clock scene} {
  set key "[get_full_name $pin] $clock $scene"
  if {![info exists ::arrivals($key)]} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
      fail "no rising arrival of $clock at [get_full_name $pin] in $scene"
    }
    set ::arrivals($key) [list $early $late]
  }
  return $::arrivals($key)
}

proc insertion {pin side scene} {
  set key "[get_full_name $pin] $side $scene"
  if {![info exists ::insertions($key)]} {
    set lib [block_lib [get_property [get_cells -of_objects $pin] ref_name] $scene]
    set ::insertions($key) [block_tree_delay $lib [get_name $pin] $side [get_property $pin slew_max]]
  }
  return $::insertions($key)
}

proc clock_pin {pin} {
  set inst [get_cells -of_objects $pin]
  if {[is_slice_pin [get_full_name $pin]]} {
    return [get_pins [get_full_name $inst]/clk]
  }
  set clock [get_pins -quiet -of_objects $inst -filter "is_register_clock"]
  if {[llength $clock] == 0} {
    set clock [get_pins -quiet -of_objects $inst -filter "is_clock"]
  }
  if {[llength $clock] != 1} {
    fail "no single register clock pin on [get_full_name $inst]"
  }
  return $clock
}

# Scene and launch clock of a path, from its tag (index, scene, edge, clock,
# clock edge)
proc path_tag {path_end} {
  set words [[$path_end path] tag]
  lassign $words index scene edge clock clock_edge
  if {$scene ni $::scenes || $clock_edge ne "^"} {
    fail "path to [get_full_name [get_property $path_end endpoint]] has the tag '$words', not a rising clock of a scene"
  }
  return [list $scene $clock]
}

proc launch_arrival {path_end scene clock} {
  set start [get_property $path_end startpoint]
  if {[is_port [get_full_name $start]]} {
    return [get_property [lindex [get_property $path_end points] 0] arrival]
  }
  set pin [clock_pin $start]
  set arrival [lindex [clock_arrival $pin $clock $scene] 0]
  if {[is_slice_pin [get_full_name $start]]} {
    set arrival [expr {$arrival + [insertion $pin min $scene]}]
  }
  return $arrival
}

proc capture_arrival {path_end scene} {
  set arrival [expr {([$path_end target_clk_arrival] + [$path_end crpr]) * 1e12}]
  set end [get_property $path_end endpoint]
  if {[is_slice_pin [get_full_name $end]]} {
    set arrival [expr {$arrival + [insertion [clock_pin $end] max $scene]}]
  }
  return $arrival
}

# Mid (early and late averaged) arrivals take the derates out of the skew,
# which leaves the balance of the tree. A port's mid launch is the mean
# register arrival of its clock, to which its delays refer.
proc mean_arrival {clock scene} {
  if {![info exists ::means($clock,$scene)]} {
    set ::means($clock,$scene) [mean_clock_arrival $clock $scene]
  }
  return $::means($clock,$scene)
}

proc mid_of {pin clock scene} {
  lassign [clock_arrival $pin $clock $scene] early late
  set arrival [expr {($early + $late) / 2.0}]
  if {[is_slice_pin [get_full_name $pin]]} {
    set arrival [expr {$arrival + ([insertion $pin min $scene] + [insertion $pin max $scene]) / 2.0}]
  }
  return $arrival
}

proc mid_skew {path_end scene clock} {
  set start [get_property $path_end startpoint]
  if {[is_port [get_full_name $start]]} {
    set launch [mean_arrival $clock $scene]
  } else {
    set launch [mid_of [clock_pin $start] $clock $scene]
  }
  set target [$path_end target_clk_path]
  if {$target eq "NULL" || $target eq ""} {
    fail "no capture clock path to [get_full_name [get_property $path_end endpoint]]"
  }
  set capture [mid_of [$target pin] [get_name [$path_end endpoint_clock]] $scene]
  return [expr {$capture - $launch}]
}

# ----------------------------------------------------------------------------
# Worst hold path through each buffer
# ----------------------------------------------------------------------------
# The bare slack takes the cell delays of every hold buffer on the path off
# its slack. Wires and the driver's load stay as they are.
set paths {}
set rows {}
foreach inst $buffers {
  set name [$inst getName]
  set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $name/A]] 0]
  if {$path_end eq ""} {
    fail "no hold path through $name"
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set key [list $start $end]

  set own 0.0
  set previous {}
  set on_path 0
  set padding 0.0
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    set time [get_property $point arrival]
    if {[regexp {^(hold(?:_bound)?\d+)/Y$} $pin -> through] && $previous ne ""} {
      set padding [expr {$padding + $time - $previous}]
      incr on_path
      if {$through eq $name} {
        set own [expr {$time - $previous}]
      }
    }
    set previous [expr {[regexp {^hold(_bound)?\d+/A$} $pin] ? $time : ""}]
  }

  if {![dict exists $paths $key]} {
    lassign [path_tag $path_end] scene clock
    set slack [get_property $path_end slack]
    set launch [launch_arrival $path_end $scene $clock]
    set capture [capture_arrival $path_end $scene]
    dict set paths $key [dict create group [path_group $start $end [$path_end check_role]] kind [path_kind $end] \
      scene $scene slack $slack bare [expr {$slack - $padding}] skew [expr {$capture - $launch}] \
      mid [mid_skew $path_end $scene $clock] \
      launch $launch capture $capture buffers $on_path padding $padding]
  }
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  set stage [expr {[dict exists $cts_names $name] ? "cts" : "route"}]
  lappend rows [list $name [$master getName] $stage $key $own $area]
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
proc percentile {values share} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, max(0, int(round($share * ([llength $sorted] - 1)))))}]
  return [lindex $sorted $index]
}

proc spread {values} {
  if {[llength $values] == 0} {
    return [format "%6s %6s %6s %6s %6s" - - - - -]
  }
  return [format "%6.1f %6.1f %6.1f %6.1f %6.1f" [percentile $values 0] [percentile $values 0.1] \
    [percentile $values 0.5] [percentile $values 0.9] [percentile $values 1]]
}

proc field_of {key field} {
  return [dict get $::paths $key $field]
}

# Rows of a group, or of one kind within it
proc selected {group kind} {
  set chosen {}
  foreach row $::rows {
    set key [lindex $row 3]
    if {[field_of $key group] eq $group && ($kind eq "" || [field_of $key kind] eq $kind)} {
      lappend chosen $row
    }
  }
  return $chosen
}

proc selected_paths {group kind} {
  set chosen {}
  dict for {key path} $::paths {
    if {[dict get $path group] eq $group && ($kind eq "" || [dict get $path kind] eq $kind)} {
      lappend chosen $key
    }
  }
  return $chosen
}

# Buffers by the skew of their path, in 10 ps bins
proc bin_titles {edges} {
  set titles [list "<[lindex $edges 0]"]
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    lappend titles "$low..$high"
  }
  return [lappend titles ">=[lindex $edges end]"]
}

proc bin_line {title chosen field edges} {
  set counts [lrepeat [expr {[llength $edges] + 1}] 0]
  foreach row $chosen {
    set value [field_of [lindex $row 3] $field]
    set bin 0
    while {$bin < [llength $edges] && $value >= [lindex $edges $bin]} {
      incr bin
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  return [format "%-36s %s" $title [join [lmap count $counts {format %8d $count}] ""]]
}

set skew_edges {0 10 20 30 40 50}
set mid_edges  {-10 0 10 20}

set channel [open $report.rpt w]
puts $channel "Hold buffers of $database at [join $corners { and }], parasitics $parasitics, hold margin $hold_margin ps"
puts $channel "Each buffer is counted with the worst hold path through it, at that path's corner."
puts $channel "Delay, slack and skew in ps, area in um2. Distributions over paths: min, 10%, median, 90%, max."
puts $channel "Skew is late capture less early launch, as the check takes it, and mid skew the same on mid arrivals."
puts $channel "Bare slack is the slack less the delay of every hold buffer on the path."
puts $channel "A short path has a bare slack under the margin. A surplus buffer lies on a path that is not short.\n"
puts $channel [format "%-36s %7s %6s %6s %7s %7s %6s  %-34s  %-34s  %-34s  %-34s  %5s  %s" Group Buffers CTS Route Delay Area \
  Paths "Skew" "Mid skew" "Slack" "Bare slack" "Short" "Surplus"]

proc group_line {title chosen keys} {
  set cts 0
  set delay 0.0
  set area 0.0
  foreach row $chosen {
    lassign $row name master stage key own size
    incr cts [expr {$stage eq "cts"}]
    set delay [expr {$delay + $own}]
    set area [expr {$area + $size}]
  }
  set skews [lmap key $keys {field_of $key skew}]
  set mids [lmap key $keys {field_of $key mid}]
  set slacks [lmap key $keys {field_of $key slack}]
  set bare [lmap key $keys {field_of $key bare}]
  set short [llength [lmap value $bare {expr {$value < $::hold_margin ? $value : [continue]}}]]
  set surplus [llength [lmap row $chosen {expr {[field_of [lindex $row 3] bare] >= $::hold_margin ? 1 : [continue]}}]]
  return [list [format "%-36s %7d %6d %6d %7.1f %7.2f %6d  %s  %s  %s  %s  %5d  %7d" $title [llength $chosen] $cts \
    [expr {[llength $chosen] - $cts}] $delay $area [llength $keys] [spread $skews] [spread $mids] [spread $slacks] \
    [spread $bare] $short $surplus] \
    $delay $area $skews $short $surplus]
}

set skew_table {}
set mid_table {}
foreach {group title} $groups {
  set chosen [selected $group ""]
  set keys [selected_paths $group ""]
  lassign [group_line $title $chosen $keys] line delay area skews short surplus
  puts $channel $line
  puts [format "hold buffers %s: %-30s %5d buffers, %8.1f ps, %7.2f um2, skew median %s ps, bare slack below %s ps on %d of %d paths, %d buffers surplus" \
    $label $title [llength $chosen] $delay $area [expr {$skews eq {} ? "-" : [format %.1f [percentile $skews 0.5]]}] \
    $hold_margin $short [llength $keys] $surplus]
  if {$group eq "other"} {
    foreach {kind kind_title} $kinds {
      puts $channel [lindex [group_line "  $kind_title" [selected $group $kind] [selected_paths $group $kind]] 0]
    }
  }

  lappend skew_table [bin_line $title $chosen skew $skew_edges]
  lappend mid_table [bin_line $title $chosen mid $mid_edges]
}
set all_keys [dict keys $paths]
lassign [group_line Total $rows $all_keys] line delay area skews short surplus
puts $channel $line
puts "hold buffers $label: $surplus of [llength $rows] buffers surplus"

puts $channel "\nBuffers by the skew of their path (ps)"
puts $channel [format "%-36s %s" Group [join [lmap title [bin_titles $skew_edges] {format %8s $title}] ""]]
puts $channel [join $skew_table \n]

puts $channel "\nBuffers by the mid skew of their path (ps)"
puts $channel [format "%-36s %s" Group [join [lmap title [bin_titles $mid_edges] {format %8s $title}] ""]]
puts $channel [join $mid_table \n]

set corner_lines {}
foreach scene $scenes {
  set keys [lmap key $all_keys {expr {[field_of $key scene] eq $scene ? $key : [continue]}}]
  set count [llength [lmap row $rows {expr {[field_of [lindex $row 3] scene] eq $scene ? 1 : [continue]}}]]
  lappend corner_lines [format "%-36s %7d %6d  %s" "Worst at $scene" $count [llength $keys] \
    [spread [lmap key $keys {field_of $key slack}]]]
}
puts $channel "\nCorner at which each buffered path is worst, with its slack there"
puts $channel [format "%-36s %7s %6s  %-34s" Corner Buffers Paths Slack]
puts $channel [join $corner_lines \n]

# Every buffer with its path, and every path once
set buffer_channel [open $report.buffers.tsv w]
puts $buffer_channel "# Written by scripts/hold_buffers.tcl from $database"
puts $buffer_channel [join {buffer master stage group kind scene startpoint endpoint delay area skew mid_skew slack} \t]
foreach row $rows {
  lassign $row name master stage key own size
  puts $buffer_channel [join [list $name $master $stage [field_of $key group] [field_of $key kind] [field_of $key scene] \
    {*}$key [format %.1f $own] [format %.3f $size] [format %.1f [field_of $key skew]] [format %.1f [field_of $key mid]] \
    [format %.1f [field_of $key slack]]] \t]
}
close $buffer_channel

set path_channel [open $report.paths.tsv w]
puts $path_channel "# Written by scripts/hold_buffers.tcl from $database"
puts $path_channel [join {group kind scene startpoint endpoint slack bare_slack skew mid_skew launch capture buffers padding} \t]
dict for {key path} $paths {
  puts $path_channel [join [concat [dict get $path group] [dict get $path kind] [dict get $path scene] $key \
    [lmap field {slack bare skew mid launch capture buffers padding} {format %.1f [dict get $path $field]}]] \t]
}
close $path_channel

# ----------------------------------------------------------------------------
# Repair aim
# ----------------------------------------------------------------------------
# The repair stops once a path reaches the margin on the parasitics that it
# reads, so the model below takes the margin as its aim. The slack at which
# the buffered paths stand on these parasitics shows how far they moved
# after the repair. HOLD_REPAIR_SLACK sets another aim.
set repair_slack [setting HOLD_REPAIR_SLACK $hold_margin]
set buffered_slacks [lmap key $all_keys {field_of $key slack}]
set unneeded [llength [lmap key $all_keys {expr {[field_of $key bare] >= $repair_slack ? $key : [continue]}}]]
set delays [lmap row $rows {lindex $row 4}]
set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
puts $channel [format "\nRepair aim %.1f ps, margin %s ps, buffered paths now at %s ps (min, 10%%, median, 90%%, max)" \
  $repair_slack $hold_margin [string trim [spread $buffered_slacks]]]
puts $channel [format "%d of %d buffered paths would meet the aim without their buffers, mean buffer delay %.1f ps" \
  $unneeded [llength $all_keys] $step]
puts [format "hold buffers %s: buffered paths at %.1f ps median, %.1f ps least, %d of %d would meet %.1f ps without their buffers" \
  $label [percentile $buffered_slacks 0.5] [percentile $buffered_slacks 0] $unneeded [llength $all_keys] $repair_slack]

# ----------------------------------------------------------------------------
# Slices against the top
# ----------------------------------------------------------------------------
# For each slice and corner: its registers' mid arrival by its view, the mid
# arrival of the top registers that its outputs feed, the skew of its
# buffered paths, and the worst slacks across its boundary. Moving the slice
# clock later by some amount raises the hold slack out of the slice and the
# setup slack into it by about that amount, and takes it from the other two.
proc worst {side scene args} {
  set path_end [lindex [find_timing_paths -path_delay $side -scenes $scene {*}$args -group_path_count 1] 0]
  if {$path_end eq ""} {
    return -
  }
  return [format %.1f [get_property $path_end slack]]
}

proc endpoint_slacks {scene args} {
  return [lmap path_end [find_timing_paths -path_delay min -scenes $scene {*}$args -group_path_count 100000 \
    -endpoint_path_count 1] {get_property $path_end slack}]
}

# The count of buffers that a path takes is modelled as its shortfall
# against the aim over the mean delay of one buffer
proc modelled_buffers {slacks offset} {
  set count 0
  foreach slack $slacks {
    set short [expr {$::repair_slack - $slack - $offset}]
    if {$short > 0} {
      incr count [expr {int(ceil($short / $::step))}]
    }
  }
  return $count
}

set shifts [setting HOLD_SLICE_SHIFTS]
set balance {}
set projection {}
foreach scene $scenes {
  for {set index 0} {$index < $top_rows * $top_columns} {incr index} {
    set slice $top_slice_prefix$index
    set pin [get_pins $slice/clk]
    lassign [slice_register_arrival $pin $scene] arrival inside
    set outputs [get_pins $slice/* -filter "direction == output"]
    set inputs [get_pins $slice/* -filter "direction == input"]

    set keys {}
    dict for {key path} $paths {
      if {[dict get $path group] eq "from" && [dict get $path scene] eq $scene && [string match "$slice/*" [lindex $key 0]]} {
        lappend keys $key
      }
    }
    set skews [lmap key $keys {field_of $key skew}]
    set bare [lmap key $keys {field_of $key bare}]
    set count [llength [lmap row $rows {expr {[lindex $row 3] in $keys ? 1 : [continue]}}]]

    set captures {}
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -through $outputs -group_path_count 100000 \
        -endpoint_path_count 1] {
      set end [get_property $path_end endpoint]
      if {[is_port [get_full_name $end]] || [is_slice_pin [get_full_name $end]]} {
        continue
      }
      set time [mid_arrival [clock_pin $end] $scene]
      if {$time ne ""} {
        lappend captures $time
      }
    }
    if {[llength $captures] == 0} {
      fail "no top register behind the outputs of $slice"
    }
    set capture [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
    set gap [expr {$capture - $arrival - $inside}]
    lappend balance [format "%-10s %-5s %7.1f %7.1f %9.1f %8.1f %+6.1f %7d  %s  %s  %8s %8s %9s %8s" $slice $scene \
      $arrival $inside [expr {$arrival + $inside}] $capture $gap $count [spread $skews] [spread $bare] \
      [worst min $scene -through $outputs] [worst min $scene -to $inputs] \
      [worst max $scene -through $outputs] [worst max $scene -to $inputs]]

    # A slice is moved by the shift given for it, or else by its gap where
    # the top registers see the edge later
    set shift [expr {[dict exists $shifts $slice] ? [dict get $shifts $slice] : max(0, round($gap))}]
    set into [endpoint_slacks $scene -to $inputs]
    lappend projection [format "%-10s %-5s %6.0f %7d %8d %8d %8d %8d %8d" $slice $scene $shift $count \
      [modelled_buffers $bare 0] [modelled_buffers $bare $shift] [llength $into] \
      [modelled_buffers $into 0] [modelled_buffers $into [expr {-$shift}]]]
    puts [format "hold buffers %s: %s %s registers %+.1f ps against its capture registers, move %.0f ps: out %d to %d, in %d to %d modelled buffers" \
      $label $slice $scene $gap $shift [modelled_buffers $bare 0] [modelled_buffers $bare $shift] \
      [modelled_buffers $into 0] [modelled_buffers $into [expr {-$shift}]]]
  }
}

puts $channel "\nSlices against the top registers that their outputs feed (mid arrivals), and worst slacks"
puts $channel [format "%-10s %-5s %7s %7s %9s %8s %6s %7s  %-34s  %-34s  %8s %8s %9s %8s" Slice Corner Pin Inside Registers \
  Capture Gap Buffers "Skew out" "Bare slack out" "Hold out" "Hold in" "Setup out" "Setup in"]
puts $channel [join $balance \n]

puts $channel [format "\nBuffers modelled at a repair aim of %.1f ps and %.1f ps a buffer, with each slice clock moved later by Shift" \
  $repair_slack $step]
puts $channel [format "%-10s %-5s %6s %7s %8s %8s %8s %8s %8s" Slice Corner Shift Buffers "Out now" "Out then" "Paths in" \
  "In now" "In then"]
puts $channel [join $projection \n]
close $channel
puts "hold buffers $label: report $report.rpt, [dict size $paths] paths"
