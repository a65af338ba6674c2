# ============================================================================
# scan_order.tcl  Top scan chains reordered by clock leaf
# ============================================================================

source $::flow_common_dir/scan.tcl

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

proc pin_center {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The chain element that a net reaches through buffers: {flop inst hop},
# {port bterm hop} or {block inst hop}, where hop is the pin on the net
# itself that leads there
proc next_scan_element {net} {
  set found {}
  set pending [list [list $net ""]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net hop
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm $hop]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      set first  [expr {$hop eq "" ? $iterm : $hop}]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $first]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend pending [list [[$inst findITerm Y] getNet] $first]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $inst $first]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan chain at net [$net getName] reaches [llength $found] elements"
  }
  return [lindex $found 0]
}

# {head flops tail buffers} of the chain from an input port: the net that
# feeds its first SI, its flops in order, the pin that takes its last QN
# towards the output port, and the buffers between its flops
proc trace_scan_chain {in_bterm out_port} {
  set net [$in_bterm getNet]
  set head "NULL"
  set flops {}
  set buffers 0
  while 1 {
    lassign [next_scan_element $net] kind target hop
    switch $kind {
      block {
        return {}
      }
      port {
        regsub {^[^\[]*} [$in_bterm getName] $out_port expected
        if {[$target getName] ne $expected} {
          error "chain from [$in_bterm getName] ends on [$target getName]"
        }
        return [list $head $flops $hop $buffers]
      }
    }
    set scan_input [$target findITerm SI]
    if {$head eq "NULL"} {
      set head [$scan_input getNet]
    } elseif {$hop ne $scan_input} {
      incr buffers [buffers_between $hop $scan_input]
    }
    lappend flops $target
    set net [[$target findITerm QN] getNet]
  }
}

proc buffers_between {hop scan_input} {
  set count 0
  while {$hop ne $scan_input} {
    set hop [lindex [next_scan_element [[[$hop getInst] findITerm Y] getNet]] 2]
    incr count
  }
  return $count
}

# Leaf crossings and the stitch's wire (sum of two-pin HPWL, um) of an order
proc scan_order_figures {head flops tail} {
  set crossings 0
  set length 0
  set driver [$head getFirstOutput]
  set from [pin_center [expr {$driver eq "NULL" ? [lindex [$head getBTerms] 0] : $driver}]]
  set leaf ""
  foreach flop $flops {
    set length [expr {$length + [manhattan $from [pin_center [$flop findITerm SI]]]}]
    set from [pin_center [$flop findITerm QN]]
    set clock [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne "" && $clock ne $leaf} {
      incr crossings
    }
    set leaf $clock
  }
  set length [expr {$length + [manhattan $from [pin_center $tail]]}]
  return [list $crossings [to_um $length]]
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------
# Walk over {item x y} points from start to end: nearest neighbour first,
# with the point nearest to the end kept for last, then 2-opt with both ends
# held
proc short_walk {points start end} {
  if {[llength $points] < 2} {
    return [lmap point $points {lindex $point 0}]
  }
  set last_index 0
  set best inf
  set index 0
  foreach point $points {
    set distance [manhattan [lrange $point 1 2] $end]
    if {$distance < $best} {
      set best $distance
      set last_index $index
    }
    incr index
  }
  set last [lindex $points $last_index]
  set left [lreplace $points $last_index $last_index]
  set path {}
  set here $start
  while {[llength $left] > 0} {
    set best inf
    set index 0
    foreach point $left {
      set distance [manhattan [lrange $point 1 2] $here]
      if {$distance < $best} {
        set best $distance
        set next_index $index
      }
      incr index
    }
    set point [lindex $left $next_index]
    lappend path $point
    set here [lrange $point 1 2]
    set left [lreplace $left $next_index $next_index]
  }
  lappend path $last

  set stops [concat [list $start] [lmap point $path {lrange $point 1 2}] [list $end]]
  set count [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set before_i [lindex $stops [expr {$i - 1}]]
        set after_j  [lindex $stops [expr {$j + 1}]]
        set old [expr {[manhattan $before_i [lindex $stops $i]] + [manhattan [lindex $stops $j] $after_j]}]
        set new [expr {[manhattan $before_i [lindex $stops $j]] + [manhattan [lindex $stops $i] $after_j]}]
        if {$new < $old} {
          set stops [lreplace $stops $i $j {*}[lreverse [lrange $stops $i $j]]]
          set path  [lreplace $path [expr {$i - 1}] [expr {$j - 1}] \
                       {*}[lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]]]
          set improved 1
        }
      }
    }
  }
  return [lmap point $path {lindex $point 0}]
}

# Flops of one chain grouped by the net on their CLK pins, leaves walked from
# the input port to the output port and flops walked within each leaf
proc order_by_clock_leaf {flops start end avoid_last} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set centers {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach flop $members {
      lassign [pin_center [$flop findITerm CLK]] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    lappend centers [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set leaf_order [short_walk $centers $start $end]

  set order {}
  set here $start
  for {set index 0} {$index < [llength $leaf_order]} {incr index} {
    set next [lsearch -exact -inline -index 0 $centers [lindex $leaf_order [expr {$index + 1}]]]
    set target [expr {$next eq "" ? $end : [lrange $next 1 2]}]
    set points [lmap flop [dict get $leaves [lindex $leaf_order $index]] {
      concat $flop [pin_center [$flop findITerm CLK]]
    }]
    set walk [short_walk $points $here $target]
    set order [concat $order $walk]
    set here [pin_center [[lindex $walk end] findITerm QN]]
  }

  # No chain may end on the first stage of a synchronizer
  set end_index [expr {[llength $order] - 1}]
  while {$end_index > 0 && [name_matches [[lindex $order $end_index] getName] $avoid_last]} {
    incr end_index -1
  }
  if {$end_index < [llength $order] - 1} {
    set order [concat [lreplace $order $end_index $end_index] [list [lindex $order $end_index]]]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Each SI goes straight onto the previous flop's QN net. Buffers left with
# no load on the old shift paths (hold, slew and length repairs) go with
# their nets, so the repair that follows starts from bare shift paths.
# A hop longer than reach (um) gets a buffer beside the flop that drives
# it, so that the long scan wire does not load that flop's functional net.
proc stitch_scan_order {head flops tail buffer_master reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set left {}
  set previous $head
  set previous_flop "NULL"
  set buffered 0
  foreach pin [concat [lmap flop $flops {$flop findITerm SI}] [list $tail]] {
    set source $previous
    if {$previous_flop ne "NULL" && $pin ne $tail \
        && [to_um [manhattan [pin_center [$previous_flop findITerm QN]] [pin_center $pin]]] > $reach} {
      set name [string map {\\ {} . _ [ _ ] _ $ _} [$previous_flop getName]]
      set buffer [odb::dbInst_create $block $master scanbuf_$name]
      set source [odb::dbNet_create $block scannet_$name]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $source
      lassign [$previous_flop getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr buffered
    }
    if {[$pin getNet] ne $source} {
      lappend left [[$pin getNet] getName]
      $pin disconnect
      $pin connect $source
    }
    if {$pin ne $tail} {
      set previous_flop [$pin getInst]
      set previous [[$previous_flop findITerm QN] getNet]
    }
  }
  set ::scan_order_buffered $buffered

  set removed 0
  foreach name $left {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set output [$net getFirstOutput]
      if {$output eq "NULL"} {
        break
      }
      set driver [$output getInst]
      if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
        break
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  return $removed
}

# Every chain that stays among the top's own flops is reordered. Chains
# through a hardened block, and the port ends of every chain with their
# buffers, stay as they are.
proc order_scan_chains_by_clock_leaf {in_port out_port avoid_last buffer_master reach} {
  set block [ord::get_db_block]
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match "$in_port\\\[*" [$bterm getName]] ? [$bterm getName] : [continue]}
  }]]
  set skipped 0
  foreach port $ports {
    set in_bterm [$block findBTerm $port]
    set chain [trace_scan_chain $in_bterm $out_port]
    if {$chain eq ""} {
      incr skipped
      continue
    }
    lassign $chain head flops tail buffers
    lassign [scan_order_figures $head $flops $tail] crossings_before length_before

    set leaves [llength [lsort -unique [lmap flop $flops {[[$flop findITerm CLK] getNet] getName}]]]
    set driver [$head getFirstOutput]
    set start [pin_center [expr {$driver eq "NULL" ? $in_bterm : $driver}]]
    set flops [order_by_clock_leaf $flops $start [pin_center $tail] $avoid_last]
    set removed [stitch_scan_order $head $flops $tail $buffer_master $reach]
    lassign [scan_order_figures $head $flops $tail] crossings_after length_after
    puts [format "scan order: %-12s %5d flops %4d leaves, crossings %4d -> %4d,\
      wire %8.1f -> %8.1f um, %4d shift buffers removed, %4d hops buffered" $port [llength $flops] $leaves \
      $crossings_before $crossings_after $length_before $length_after $removed $::scan_order_buffered]
  }
  puts "scan order: $skipped chains through hardened blocks left as they are"
}
