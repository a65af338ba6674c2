# ============================================================================
# scan_order.tcl  Slice scan chains reordered against clock skew
# ============================================================================

source $::flow_common_dir/scan.tcl

proc pin_center {pin} {
  set box [$pin getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
# Placement repair leaves inverter pairs as well as buffers on shift paths,
# so a chain is followed through both. A QN may also drive a functional
# output port, which is passed over.
proc slice_scan_element {net out_port} {
  set found {}
  set pending [list [list $net ""]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net hop
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$out_port\\\[*" [$bterm getName]]} {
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
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
        lappend pending [list [[$inst findITerm Y] getNet] $first]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan chain at net [$net getName] reaches [llength $found] elements"
  }
  return [lindex $found 0]
}

# {head flops tail} of the chain from an input port: the net that feeds its
# first SI, its flops in order, and the pin that takes its last QN towards
# the output port
proc trace_slice_chain {in_bterm out_port} {
  set net [$in_bterm getNet]
  set head "NULL"
  set flops {}
  while 1 {
    lassign [slice_scan_element $net $out_port] kind target hop
    if {$kind eq "port"} {
      regsub {^[^\[]*} [$in_bterm getName] $out_port expected
      if {[$target getName] ne $expected} {
        error "chain from [$in_bterm getName] ends on [$target getName]"
      }
      return [list $head $flops $hop]
    }
    if {$head eq "NULL"} {
      set head [[$target findITerm SI] getNet]
    }
    lappend flops $target
    set net [[$target findITerm QN] getNet]
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# A shift hop from flop a to flop b is short for hold by the late arrival at
# b less the early arrival at a, less the spread that both clock paths share
# up to the cell where they part. These are read at one corner and kept by
# instance and by clock net.
proc rise_arrival_at {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

proc read_clock_arrivals {flops scene} {
  array unset ::scan_flop
  array unset ::scan_net
  foreach flop $flops {
    set name [$flop getName]
    lassign [rise_arrival_at [get_pins $name/CLK] $scene] early late
    set net [[$flop findITerm CLK] getNet]
    set ::scan_flop($flop) [list [pin_center [$flop findITerm SI]] [pin_center [$flop findITerm QN]] \
      $early $late [$net getName]]
    while {![info exists ::scan_net([$net getName])]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set ::scan_net([$net getName]) [list "" 0.0]
        break
      }
      set inst [$driver getInst]
      lassign [rise_arrival_at [get_pins [$inst getName]/[[$driver getMTerm] getName]] $scene] early late
      set input [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
      set ::scan_net([$net getName]) [list [expr {$input eq "NULL" ? "" : [$input getName]}] \
        [expr {$late - $early}]]
      if {$input eq "NULL"} {
        break
      }
      set net $input
    }
  }
  array unset ::scan_shared
}

# Spread at the last clock net that two leaves share
proc shared_spread {leaf_a leaf_b} {
  set key $leaf_a,$leaf_b
  if {[info exists ::scan_shared($key)]} {
    return $::scan_shared($key)
  }
  set path {}
  for {set net $leaf_b} {$net ne ""} {set net [lindex $::scan_net($net) 0]} {
    dict set path $net 1
  }
  set spread 0.0
  for {set net $leaf_a} {$net ne ""} {set net [lindex $::scan_net($net) 0]} {
    if {[dict exists $path $net]} {
      set spread [lindex $::scan_net($net) 1]
      break
    }
  }
  set ::scan_shared($key) $spread
  return $spread
}

# Hold pessimism of the hop from a to b, in ps
proc hop_skew {a b} {
  lassign $::scan_flop($a) si_a qn_a early_a late_a leaf_a
  lassign $::scan_flop($b) si_b qn_b early_b late_b leaf_b
  return [expr {$late_b - $early_a - [shared_spread $leaf_a $leaf_b]}]
}

proc hop_length {a b} {
  return [manhattan [lindex $::scan_flop($a) 1] [lindex $::scan_flop($b) 0]]
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------
# A greedy walk over flops: each step takes the flop that is cheapest to
# reach, where a hop costs its length in um plus weight um for each ps of
# skew over the allowance. Backward, the walk picks the flop that is cheapest
# to come from. Flops are found in bins of 5 um, nearest bins first.
proc skew_walk {flops first forward weight allowance} {
  set bin 5.0
  set grid {}
  foreach flop $flops {
    lassign [lindex $::scan_flop($flop) 0] x y
    dict lappend grid "[expr {int($x / $bin)}] [expr {int($y / $bin)}]" $flop
  }
  set order {}
  set current $first
  set left [llength $flops]
  while {$left > 0} {
    lassign [lindex $::scan_flop($current) 0] x y
    set cx [expr {int($x / $bin)}]
    set cy [expr {int($y / $bin)}]
    set best ""
    set best_cost inf
    for {set ring 0} {$ring < 64} {incr ring} {
      if {$best ne "" && ($ring - 1) * $bin - 2.0 > $best_cost} {
        break
      }
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring} {
            continue
          }
          set key "[expr {$cx + $dx}] [expr {$cy + $dy}]"
          if {![dict exists $grid $key]} {
            continue
          }
          foreach flop [dict get $grid $key] {
            if {$forward} {
              set length [hop_length $current $flop]
              set skew [hop_skew $current $flop]
            } else {
              set length [hop_length $flop $current]
              set skew [hop_skew $flop $current]
            }
            set cost [expr {$length + $weight * max(0.0, $skew - $allowance)}]
            if {$cost < $best_cost} {
              set best $flop
              set best_cost $cost
              set best_key $key
            }
          }
        }
      }
    }
    set members [dict get $grid $best_key]
    dict set grid $best_key [lreplace $members [lsearch -exact $members $best] [lsearch -exact $members $best]]
    lappend order $best
    set current $best
    incr left -1
  }
  return $order
}

# The chain runs down the west half of its flops from the input port's side
# and back up the east half to the output port's, as it was first stitched.
# The east half is walked backward from its last flop, which is the one
# nearest to the output that is no first stage of a synchronizer.
proc order_against_skew {flops start end avoid_last weight allowance} {
  set sorted [lsort -real -index 1 [lmap flop $flops {list $flop [lindex $::scan_flop($flop) 0 0]}]]
  set half [expr {[llength $sorted] / 2}]
  set west [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set east [lmap entry [lrange $sorted $half end] {lindex $entry 0}]

  set first [lindex $west 0]
  foreach flop $west {
    if {[manhattan [lindex $::scan_flop($flop) 0] $start] < [manhattan [lindex $::scan_flop($first) 0] $start]} {
      set first $flop
    }
  }
  set last ""
  foreach flop $east {
    if {[name_matches [$flop getName] $avoid_last]} {
      continue
    }
    if {$last eq "" || [manhattan [lindex $::scan_flop($flop) 1] $end] < [manhattan [lindex $::scan_flop($last) 1] $end]} {
      set last $flop
    }
  }
  if {$last eq ""} {
    error "every flop of the chain's east half is a synchronizer's first stage"
  }
  set west_order [concat [list $first] [skew_walk [lsearch -all -inline -not -exact $west $first] $first 1 $weight $allowance]]
  set east_order [concat [list $last] [skew_walk [lsearch -all -inline -not -exact $east $last] $last 0 $weight $allowance]]
  return [concat $west_order [lreverse $east_order]]
}

# Wire (um), hops over the allowance and clock leaf crossings of an order
proc order_figures {flops allowance} {
  set length 0.0
  set over 0
  set crossings 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    set length [expr {$length + [hop_length $a $b]}]
    if {[hop_skew $a $b] > $allowance} {
      incr over
    }
    if {[lindex $::scan_flop($a) 4] ne [lindex $::scan_flop($b) 4]} {
      incr crossings
    }
  }
  return [list $length $over $crossings]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Each SI goes onto the previous flop's QN net, so the chain inverts at every
# flop as it did when it was first stitched. A hop longer than reach (um)
# gets a buffer beside the flop that drives it. Buffers and inverters left
# with no load on the old shift paths go with their nets.
proc restitch_slice_chain {head flops tail buffer_master reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set left {}
  set previous $head
  set previous_flop "NULL"
  set buffered 0
  foreach pin [concat [lmap flop $flops {$flop findITerm SI}] [list $tail]] {
    set source $previous
    if {$previous_flop ne "NULL" && $pin ne $tail \
        && [manhattan [pin_center [$previous_flop findITerm QN]] [pin_center $pin]] > $reach} {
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

  set removed 0
  foreach name $left {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set output [$net getFirstOutput]
      if {$output eq "NULL"} {
        break
      }
      set driver [$output getInst]
      if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
        break
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  return [list $removed $buffered]
}

# Every chain keeps its flops, its ports and its port buffers
proc order_slice_chains {in_port out_port scene avoid_last buffer_master reach weight allowance} {
  set block [ord::get_db_block]
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match "$in_port\\\[*" [$bterm getName]] ? [$bterm getName] : [continue]}
  }]]
  set chains {}
  set all {}
  foreach port $ports {
    set chain [trace_slice_chain [$block findBTerm $port] $out_port]
    lappend chains $port $chain
    set all [concat $all [lindex $chain 1]]
  }
  read_clock_arrivals $all $scene

  foreach {port chain} $chains {
    lassign $chain head flops tail
    lassign [order_figures $flops $allowance] length_before over_before crossings_before
    set driver [$head getFirstOutput]
    set start [pin_center [expr {$driver eq "NULL" ? [lindex [$head getBTerms] 0] : $driver}]]
    set ordered [order_against_skew $flops $start [pin_center $tail] $avoid_last $weight $allowance]
    if {[lsort $ordered] ne [lsort $flops]} {
      error "chain from $port: the order does not hold the chain's flops"
    }
    lassign [order_figures $ordered $allowance] length_after over_after crossings_after
    lassign [restitch_slice_chain $head $ordered $tail $buffer_master $reach] removed buffered
    puts [format "scan order: %-11s %5d flops, hops over %.0f ps %4d -> %3d, leaf crossings %4d -> %4d,\
      wire %7.1f -> %7.1f um, %3d shift cells removed, %2d hops buffered" $port [llength $ordered] $allowance \
      $over_before $over_after $crossings_before $crossings_after $length_before $length_after $removed $buffered]
  }
}
