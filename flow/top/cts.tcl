# ============================================================================
# cts.tcl  Top clock trunk, taps, tree and repair at SS and FF
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/scan_order.tcl

load_stage_corners 4_place

set_routing_layers -signal [join $top_signal_layers -] -clock [join $top_clock_layers -]
set_max_fanout $max_fanout [current_design]
set_wire_rc -clock -layer $clock_wire_layer

set block    [ord::get_db_block]
set channels [row_channels]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The clock enters on the north edge. The root buffer stands in the north
# channel under the port, and the trunk runs down the column boundary, on M7
# where it crosses the slices, with a repeater in each lower channel but the
# last. A tap in each channel takes that channel's slices and registers. The
# last channel's tap hangs on the trunk itself, because a repeater there
# drove only the tap beside it and added 34 ps at SS to every sink (run
# clock-top-1).
set clock_port [$block findBTerm clk]
set port_net   [$clock_port getNet]
set port_box   [$clock_port getBBox]
set port_x     [to_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

lassign [lindex $channels 0] floor top boundary
set trunk_net [clock_net clknet_trunk_0]
set root [clock_buffer $clock_root_buffer clkbuf_trunk_root $port_net $trunk_net $port_x \
  [expr {$top - 2 * $row_height}]]
set trunk_cells [list $root]
set trunk_nets  [list $port_net $trunk_net]

set taps {}
set tap_nets {}
set row 0
foreach channel $channels {
  lassign $channel floor top boundary
  set middle [expr {($floor + $top) / 2}]
  if {$row > 0 && $row < [llength $channels] - 1} {
    set next [clock_net clknet_trunk_$row]
    lappend trunk_cells [clock_buffer $clock_root_buffer clkbuf_trunk_$row $trunk_net $next \
      [expr {$boundary + 3.0}] $middle]
    lappend trunk_nets $next
    set trunk_net $next
  }
  set tap_net [clock_net clknet_tap_$row]
  lappend taps [clock_buffer $clock_root_buffer clkbuf_tap_$row $trunk_net $tap_net $boundary $middle]
  lappend tap_nets $tap_net
  incr row
}

# ----------------------------------------------------------------------------
# Clock gates by channel
# ----------------------------------------------------------------------------
# A gate whose registers lie beside several channels gets a copy for each
# further channel that holds a group of them, beside that group, with the
# same inputs. Each lane output gate drives registers down the whole east
# strip, and on the spared layout its branch took 181 to 189 ps below the
# gate at SS after the tree, against 131 to 137 ps on the layout of release
# 1.2. The tree builder balances
# every register to the latest branch, so these few branches set the
# insertion of the whole top. Copies keep the gated registers' function
# and let each group hang on its own channel's tap. A gate that is the
# source of a generated clock (the lite clock's) stays single, since its
# copies would carry the master clock.

# A cell at the mean place of the registers of some clock pins
proc place_beside_registers {inst pins} {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}

set gate_group_minimum 8
set gate_copies 0
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]] || "[$inst getName]/GCLK" in $clock_sources} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set groups [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    set box [$iterm getBBox]
    dict lappend groups [nearest_channel $channels [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]] $iterm
  }
  if {[dict size $groups] < 2} {
    continue
  }

  # The gate keeps its largest group and moves beside it, so that it goes
  # to that group's tap. Left beside its enable logic in another channel,
  # a lane output gate was fed over the full height of the die.
  set counts [lsort -integer -decreasing -stride 2 -index 1 [dict map {row pins} $groups {llength $pins}]]
  set kept [lindex $counts 0]
  dict for {row pins} $groups {
    if {$row == $kept} {
      place_beside_registers $inst $pins
      continue
    }
    if {[llength $pins] < $gate_group_minimum} {
      continue
    }
    set copy [odb::dbInst_create $block $master "[$inst getName]_row$row"]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [clock_net "[$gated getName]_row$row"]
    [$copy findITerm GCLK] connect $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    place_beside_registers $copy $pins
    puts "clock gates: [$copy getName] takes [llength $pins] registers beside channel $row"
    incr gate_copies
  }
}
puts "clock gates: $gate_copies copies for registers beside other channels"
detailed_placement

# ----------------------------------------------------------------------------
# Sinks to the taps
# ----------------------------------------------------------------------------
# Each slice's clock pin lies on the floor of its channel. Registers and clock
# gates in the strips go to the channel nearest to them.
set moved [lrepeat [llength $taps] 0]
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] eq $root} {
    continue
  }
  set box [$iterm getBBox]
  set row [nearest_channel $channels [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $row]
  lset moved $row [expr {[lindex $moved $row] + 1}]
}
puts "clock trunk: [llength $trunk_cells] trunk buffers, taps take [join $moved {, }] sinks"

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------
# Each slice pin gets a buffer of its own right above it on its tap's net,
# held through the tree, so the pin sees the edge one stage after the tap
# with a sharp slew. Left to the builder, the pins sat two or three levels
# below the tap, 54 to 90 ps at SS after it on the spared layout. The slew
# counts as well: the slice's view puts its insertion at 193 ps at SS for
# a sharp edge and at 215 ps for an 85 ps one.
set slice_feeds {}
foreach tap $taps {
  set tap_net [[$tap findITerm Y] getNet]
  foreach iterm [$tap_net getITerms] {
    set slice [$iterm getInst]
    if {![[$slice getMaster] isBlock]} {
      continue
    }
    set box [$iterm getBBox]
    set net [clock_net clknet_[$slice getName]]
    lappend slice_feeds [clock_buffer $clock_root_buffer clkbuf_[$slice getName] $tap_net $net \
      [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {[to_um [$box yMax]] + $row_height}]]
    $iterm disconnect
    $iterm connect $net
  }
}
puts "clock slices: [llength $slice_feeds] pins fed by buffers of their own"

# ----------------------------------------------------------------------------
# Taps in step
# ----------------------------------------------------------------------------
# The trunk reaches the north tap first and the south one last. Delay buffers
# ahead of the earlier taps bring them to the last one's arrival at SS, so
# that the slices of every row see the edge together. A buffer that leaves
# its tap further from that arrival than before is taken out again.
# The trunk is priced on M7, where it is routed. Priced on the tree's M5,
# the delay buffers overshot the last tap by up to 42 ps at SS (run
# clock-top-1).
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M7
set delay_cell [lindex $clock_buffers 0]
proc tap_arrivals {taps} {
  estimate_parasitics -placement
  return [lmap tap $taps {lindex [rise_arrival [get_pins [$tap getName]/A] SS] 1}]
}
set arrivals [tap_arrivals $taps]
set target [tcl::mathfunc::max {*}$arrivals]
puts [format "clock taps: trunk reaches the taps at %s ps at SS" [join [lmap time $arrivals {format %.1f $time}] {, }]]

set delays {}
for {set row 0} {$row < [llength $taps]} {incr row} {
  set tap [lindex $taps $row]
  lassign [$tap getLocation] x y
  while {$target - [lindex $arrivals $row] > $clock_tap_step} {
    set gap [expr {$target - [lindex $arrivals $row]}]
    set inserted [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$tap getName]/A] \
      -buffer_name clkbuf_trunk_delay -net_name clknet_trunk_delay -location [list [to_um $x] [to_um $y]]]
    set delay [$block findInst [get_full_name $inserted]]
    if {$delay eq "NULL"} {
      error "no delay buffer ahead of [$tap getName]"
    }
    set arrivals [tap_arrivals $taps]
    if {abs($target - [lindex $arrivals $row]) >= $gap} {
      # remove_buffers takes every buffer of the design when it is given none
      remove_buffers [list $inserted]
      set arrivals [tap_arrivals $taps]
      break
    }
    lappend delays $delay
  }
}
set arrivals [tap_arrivals $taps]
foreach delay $delays {
  lappend trunk_cells $delay
  lappend trunk_nets [[$delay findITerm Y] getNet]
}
puts [format "clock taps: %d delay buffers, taps at %s ps at SS" [llength $delays] \
  [join [lmap time $arrivals {format %.1f $time}] {, }]]
set_wire_rc -clock -layer $clock_wire_layer
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The tree is built from the clock's source with the trunk and the slice
# feeds held, so the builder makes a tree under each tap, balances the
# branches behind the clock gates with the free ones, and gives the
# registers the slices' insertion delay from their timing views. With the
# tap nets named as -clk_nets the gated branches were built as trees of
# their own after the rest and came 200 ps late.
set_dont_touch $trunk_cells
set_dont_touch [lmap net $trunk_nets {$net getName}]
set slice_feed_nets [lmap buffer $slice_feeds {[[$buffer findITerm Y] getNet] getName}]
set_dont_touch $slice_feeds
set_dont_touch $slice_feed_nets
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_slew_aim -max_skew $clock_skew_limit
detailed_placement

# The slice step below sizes these buffers and may put delay ahead of the
# pins, then holds what it leaves
unset_dont_touch $slice_feeds
unset_dont_touch $slice_feed_nets

# ----------------------------------------------------------------------------
# Clock gates against their channel's tap
# ----------------------------------------------------------------------------
# The tree builder moves each clock gate to the middle of its registers but
# keeps its feed from the tap that it was given before. A lane's output gate,
# beside its arbiter in the north channel until then, stood in the middle of
# the east strip after the tree, fed from the north tap over 160 um, and its
# southern registers saw the edge 50 ps after the port registers' mean (run
# signoff-top-3). Giving the gates to taps by their registers before the tree
# rebuilt the whole tree with 190 more clock nets and took the route's repair
# over its overflow limit. So the tree is kept, and each gate that stands
# more than a slice row's pitch from its tap's channel gets a buffer of its
# own, a copy of the one that feeds the nearest gate of the nearest channel's
# tap, on the same net, so that it sees the edge as that gate does. Tried
# first, a register leaf net was too weak and too late, sharing the other
# gate's feed slowed both, and moving the gates a channel away too (four of
# the fetch unit's, whose registers were within the tree's spread) slowed
# the gates already on those nets by up to 24 ps. Buffers left with no load
# go.
proc tap_of_net {net tap_names} {
  while {[lsearch -exact $tap_names [$net getName]] < 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
    if {$net eq "NULL"} {
      return -1
    }
  }
  return [lsearch -exact $tap_names [$net getName]]
}

# Nets under a tap, through buffers only, that feed a clock gate
proc tap_gate_feeds {tap} {
  set feeds {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend feeds [list $net $inst]
      } elseif {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $feeds
}

proc drop_unloaded_branch {net} {
  set block [ord::get_db_block]
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      return
    }
    set parent [[$driver findITerm A] getNet]
    puts "clock gates: [$driver getName] left with no load, removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $parent
  }
}

set tap_names [lmap tap $taps {[[$tap findITerm Y] getNet] getName}]
set channel_pitch [expr {[lindex $channels 0 0] - [lindex $channels 1 0]}]
set gates_moved 0
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : ""}}] ?*]
foreach inst $gates {
  set clock_pin [$inst findITerm CLK]
  set feed [$clock_pin getNet]
  set own [tap_of_net $feed $tap_names]
  if {$own < 0} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [lindex $channels $own] floor top
  set reach [expr {max($floor - [to_um $y], [to_um $y] - $top, 0)}]
  set row [nearest_channel $channels [to_um $y]]
  if {$row == $own || $reach <= $channel_pitch} {
    continue
  }
  set best "NULL"
  set best_distance inf
  foreach candidate [tap_gate_feeds [lindex $taps $row]] {
    lassign $candidate net gate
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no clock gate under clkbuf_tap_$row to feed [$inst getName] beside"
  }
  # A buffer of its own, a copy of that feed's driver on the driver's input
  # net, beside the gate: the feed's other gates keep their load
  set driver [[$best getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_gate_$name]
  set net [odb::dbNet_create $block clknet_gate_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  $buffer setLocation $x [expr {$y - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  puts [format "clock gates: %s at %.1f %.1f from tap %d to tap %d, beside %s on %s" [$inst getName] \
    [to_um $x] [to_um $y] $own $row [$driver getName] [$parent getName]]
  drop_unloaded_branch $feed
  incr gates_moved
}
puts "clock gates: $gates_moved fed from their own channel's tap"

# ----------------------------------------------------------------------------
# Slices against their tap's registers
# ----------------------------------------------------------------------------
# A slice whose registers, by its view at SS, see the edge more than a step
# ahead of the mean of its tap's registers gets delay buffers in front of
# its clock pin, as long as each brings it nearer. A buffer adds about 30 ps,
# so the size of the pin's own driver is then chosen for the rest, among the
# sizes that keep the pin's slew within the tree's aim.
proc slice_gap {pin mean} {
  estimate_parasitics -placement
  lassign [slice_register_arrival [get_pins $pin] SS] arrival inside
  return [expr {$mean - $arrival - $inside}]
}

estimate_parasitics -placement
set slice_cells {}
foreach tap $taps {
  lassign [tap_sinks $tap] registers slices
  set times [tap_register_arrivals $registers SS]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  foreach pin $slices {
    set gap [slice_gap $pin $mean]
    while {$gap > $clock_tap_step} {
      set inserted [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
        -buffer_name clkbuf_slice_delay -net_name clknet_slice_delay]
      set next [slice_gap $pin $mean]
      if {abs($next) >= abs($gap)} {
        # remove_buffers takes every buffer of the design when it is given none
        remove_buffers [list $inserted]
        break
      }
      lappend slice_cells [$block findInst [get_full_name $inserted]]
      set gap $next
    }

    lassign [split $pin /] slice_name pin_name
    set net [[[$block findInst $slice_name] findITerm $pin_name] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[llength [$net getITerms]] != 2 || [[$driver getMaster] getName] ni $clock_buffers} {
      continue
    }
    set best [[$driver getMaster] getName]
    set best_gap [slice_gap $pin $mean]
    foreach master $clock_buffers {
      $driver swapMaster [[ord::get_db] findMaster $master]
      set gap [slice_gap $pin $mean]
      if {abs($gap) < abs($best_gap) && [get_property [get_pins $pin] slew_max] <= $clock_slew_aim} {
        set best $master
        set best_gap $gap
      }
    }
    $driver swapMaster [[ord::get_db] findMaster $best]
    lappend slice_cells $driver
  }
}
estimate_parasitics -placement
if {[llength $slice_cells] > 0} {
  set_dont_touch $slice_cells
}
puts "clock slices: [llength $slice_cells] buffers ahead of slice clock pins held"
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# The top's chains were stitched by location before the tree, so a shift
# path hopped between leaves of different gates and taps, with up to 26 ps
# of skew and 684 short shift paths on the routed top (run hold-top-2).
# Each chain keeps its flops and ends and visits one leaf after another.
# Hops over 20 um are buffered beside their driver: unbuffered, such hops
# loaded functional nets and the global route's setup repair resized 6,734
# cells and took the overflow from 1,140 to 3,116 tracks (run clock-top-1).
order_scan_chains_by_clock_leaf scan_in scan_out $sync_first_pattern $scan_out_buffer 20.0
detailed_placement

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 6_cts built
report_tap_balance 6_cts built

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing 6_cts
report_corner_timing 6_cts
report_clock_tree 6_cts repaired
report_tap_balance 6_cts repaired

check_stage 6_cts
save_stage 6_cts
