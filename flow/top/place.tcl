# ============================================================================
# place.tcl  Top logic placement, scan stitch and repair
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl
source $flow_common_dir/scan.tcl
source $flow_common_dir/spares.tcl
source [file dirname [info script]]/plan_top.tcl

load_stage 3_scan_swap

set block [ord::get_db_block]
set_routing_layers -signal [join $top_signal_layers -] -clock [join $top_clock_layers -]
set_max_fanout $max_fanout [current_design]

# Every port gets a buffer of its own, as the electrical sign-off asks. The
# texel outputs' buffers join their lane output clusters below.
buffer_ports -inputs -outputs

set die        [$block getDieArea]
set die_width  [to_um [$die xMax]]
set die_height [to_um [$die yMax]]
set strip      [to_um [[[$block findInst ${top_slice_prefix}0] getBBox] xMin]]
set row_pitch  [expr {$die_height / $top_rows}]
set east_edge  [expr {$die_width - $strip}]
set column     [expr {$strip + [to_um [[[$block findInst ${top_slice_prefix}0] getBBox] dx]]}]
set slice_count [expr {$top_rows * $top_columns}]

# ----------------------------------------------------------------------------
# Helpers for placing by hand
# ----------------------------------------------------------------------------
proc snap_to_row {y} {
  return [expr {round($y / $::row_height) * $::row_height}]
}

# Cells placed here stay fixed through global placement
proc fix_at {inst x y} {
  set y [snap_to_row $y]
  $inst setOrient [expr {round($y / $::row_height) % 2 == 0 ? "R0" : "MX"}]
  $inst setLocation [to_dbu [snap_down $x 0.054]] [to_dbu $y]
  $inst setPlacementStatus FIRM
  lappend ::fixed $inst
}

# Registers in the fan-in of a port, through at most three cells (the port
# buffer and the gating of a handshake output included)
proc port_registers {port patterns} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          if {[name_matches [$inst getName] $patterns] && $inst ni $found} {
            lappend found $inst
          }
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# A register and the logic that drives it and nothing else
proc private_cone {reg} {
  set cone [dict create $reg 1]
  set nets [list [[$reg findITerm D] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isOutputSignal] || [dict exists $cone $inst] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      set private 1
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$output getNet] getBTerms]] > 0} {
          set private 0
        }
        foreach load [[$output getNet] getITerms] {
          if {$load ne $output && ![dict exists $cone [$load getInst]]} {
            set private 0
          }
        }
      }
      if {!$private} {
        continue
      }
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $cone]
}

# Slice pin that feeds bit k of a crossbar input entry, whose fields are
# {lane, tag, error, data}
proc entry_pin {bit} {
  if {$bit < 128} {
    return "resp_data\[$bit\]"
  } elseif {$bit == 128} {
    return resp_error
  } elseif {$bit < 137} {
    return "resp_tag\[[expr {$bit - 129}]\]"
  }
  return "resp_lane\[[expr {$bit - 137}]\]"
}

# ----------------------------------------------------------------------------
# Crossbar inputs
# ----------------------------------------------------------------------------
# The entries of each crossbar input stand under the response pins of their
# slice. They fill columns of rows from the channel floor upward in the order
# of the pins, so each bit's entries and head sit together and the response
# runs no further along the channel than its own pins.
set fixed {}
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set slice_inst [$block findInst $top_slice_prefix$slice]
  set patterns [string map [list g_input* g_input?$slice?] $top_input_registers]
  set entries {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![[$inst getMaster] isSequential] || ![name_matches $name $patterns]
        || ![regexp {\[(\d+)\][^\[]*$} $name -> bit]} {
      continue
    }
    set pin_box [[$slice_inst findITerm [entry_pin $bit]] getBBox]
    lappend entries [list [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] $inst]
  }
  if {[llength $entries] == 0} {
    error "no crossbar input registers of slice $slice"
  }
  set entries [lsort -real -index 0 $entries]
  set floor   [expr {[to_um [[$slice_inst getBBox] yMax]] + $top_row_halo}]
  set pitch   [expr {[to_um [[[lindex $entries 0 1] getMaster] getWidth]] / $top_input_density}]
  set count   [llength $entries]
  set columns [expr {($count + $top_input_rows - 1) / $top_input_rows}]
  set x0      [expr {[lindex $entries [expr {$count / 2}] 0] - $columns * $pitch / 2}]
  set index 0
  foreach entry $entries {
    fix_at [lindex $entry 1] [expr {$x0 + ($index / $top_input_rows) * $pitch}] \
      [expr {$floor + ($index % $top_input_rows) * $row_height}]
    incr index
  }
}
set input_count [llength $fixed]

# ----------------------------------------------------------------------------
# Fill bus
# ----------------------------------------------------------------------------
# One register drives each bit of the fill bus to all eight slices. Two
# buffers in one channel, one over each column's pin of that bit, take the
# bit to the four slices of their column on M7, so the bit crosses the column
# boundary once. The bits are shared out in pin order over the channels.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set fill_pins [lsort -dictionary [lmap iterm [[$block findInst ${top_slice_prefix}0] getITerms] {
  set name [[$iterm getMTerm] getName]
  expr {[string match {fill_data\[*\]} $name] ? $name : [continue]}
}]]
set fill_buffers 0
foreach pin $fill_pins {
  regexp {\[(\d+)\]} $pin -> bit
  set row [expr {$top_fill_first_channel + $bit * $top_fill_channels / [llength $fill_pins]}]
  set y   [expr {$die_height - $row * $row_pitch - $top_channel / 2}]
  for {set side 0} {$side < $top_columns} {incr side} {
    set loads {}
    for {set slice $side} {$slice < $slice_count} {incr slice $top_columns} {
      set iterm [[$block findInst $top_slice_prefix$slice] findITerm $pin]
      lappend loads "$top_slice_prefix$slice/$pin"
      set x [to_um [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
    }
    insert_buffer -buffer_cell $top_fill_buffer -load_pins $loads -location [list $x $y] \
      -buffer_name fill_tree -net_name fill_tree
    set buffer [net_driver [$iterm getNet]]
    fix_at $buffer $x $y
    set_dont_touch [$buffer getName]
    incr fill_buffers
  }
}
puts [format "fill bus: %d buffers over the slice columns" $fill_buffers]

# ----------------------------------------------------------------------------
# Lane outputs
# ----------------------------------------------------------------------------
# Each lane output register and its private select logic form a cluster in
# the east strip, level with its texel pin. The texel pins run evenly along
# the edge, so the clusters do too, and the crossbar's wires reach them on M7
# and then on M6 across the east column.
set members {}
foreach port [ports_matching $top_texel_pins] {
  set pin_box [[$block findBTerm $port] getBBox]
  set y [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set driver [net_driver [[$block findBTerm $port] getNet]]
  set buffer [expr {$driver ne "NULL" && [[$driver getMaster] isSequential] ? {} : $driver}]
  foreach inst [port_registers $port $top_output_registers] {
    lappend members [list $y $inst $buffer]
  }
}
set members    [lsort -real -decreasing -index 0 $members]
set cap_width  [to_um [[[ord::get_db] findMaster $tap_master] getWidth]]
set slot_x0    [expr {$east_edge + $top_side_halo + $cap_width}]
set slot_x1    [expr {$die_width - $cap_width}]
set per_row    [expr {int(($slot_x1 - $slot_x0) / $top_cluster_width)}]
set band       [expr {$top_cluster_rows * $row_height}]
set output_count 0
set cone_count 0
set index 0
set y0 [expr {$die_height - $top_row_halo}]
foreach member $members {
  set x0 [expr {$slot_x0 + ($index % $per_row) * $top_cluster_width}]
  if {$index % $per_row == 0} {
    set y0 [expr {min($y0 - $band, [snap_down [expr {[lindex $member 0] - $band / 2}] $row_height])}]
    if {$y0 < $top_row_halo} {
      error "east strip: no room for [llength $members] lane output registers"
    }
  }
  incr index
  set x $x0
  set y [expr {$y0 + $band - $row_height}]
  foreach inst [concat [private_cone [lindex $member 1]] [lindex $member 2]] {
    set width [to_um [[$inst getMaster] getWidth]]
    if {$x + $width > $x0 + $top_cluster_width} {
      set x $x0
      set y [expr {$y - $row_height}]
    }
    if {$y < $y0 - 1e-6} {
      error "cluster of [[lindex $member 1] getName] does not fit its slot"
    }
    fix_at $inst $x $y
    set x [expr {$x + $width}]
    incr cone_count
  }
  incr output_count
}
if {$output_count < [llength [ports_matching $top_texel_pins]]} {
  error "only $output_count lane output registers found behind [llength [ports_matching $top_texel_pins]] texel pins"
}
# ----------------------------------------------------------------------------
# Lane arbiters
# ----------------------------------------------------------------------------
# Each lane's arbiter drives the selects of its 138 lane output clusters
# along the whole strip. Left to itself the placer puts all four arbiters
# at the middle of the strip, where their select trees meet the crossbar's
# wires into the strip, so lane k's arbiter state stands at the east end of
# channel k and its logic follows.
set arbiters 0
for {set lane 0} {$lane < $top_lanes} {incr lane} {
  set y [expr {$die_height - $lane * $row_pitch - $top_channel / 2}]
  set x [expr {$east_edge - $top_arbiter_setback}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]
        && [name_matches [$inst getName] [string map [list @ $lane] $top_arbiter_registers]]} {
      fix_at $inst $x $y
      set x [expr {$x - [to_um [[$inst getMaster] getWidth]]}]
      incr arbiters
    }
  }
}
if {$arbiters == 0} {
  error "no lane arbiter registers match $top_arbiter_registers"
}

puts [format "placed %d crossbar input registers under the slice pins, %d lane output registers in clusters of %d cells, %d arbiter registers" \
  $input_count $output_count $cone_count $arbiters]

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
global_placement -density $top_density
stitch_chains $top_chains scan_in scan_out [expr {$slice_chains * $slice_count}] \
  $scan_band $sync_first_pattern $scan_out_buffer
join_block_chains $top_slice_prefix $slice_count $slice_chains scan_out $scan_out_buffer
source [file dirname [info script]]/scan_out.tcl
check_stage 4_global_place
save_stage 4_global_place

# ----------------------------------------------------------------------------
# Placement and repair at the slow corner
# ----------------------------------------------------------------------------
# Timing-driven global placement buffered two thirds of the logic's area
# again, mostly repeaters on the long wires over the slices, and filled the
# channels with them, so the incremental pass is driven by density alone and
# the repairs below set the buffers. The cells placed by hand are released
# for repair, which resizes them, and the legalizer moves them no further
# than it must.
global_placement -incremental -density $top_density
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A small set by unit, beside the unit's registers as they were placed, for
# the legalizer to make room. The response crossbar's spares follow its input
# registers in the row channels and stay 40 um clear of the east strip, where
# the route trial overflows beside slice row 1. Placed ahead of the incremental
# global placement, the spares moved the crossbar's repeaters and raised the
# route stage's overflow from 1,551 to 2,253 tracks.
set top_spare_counts {inv 8 nand2 6 nor2 6 aoi21 3 oai21 3 aoi22 2 oai22 2 xor2 2
                      xnor2 2 mux2 4 buf 3 bufx4 2 flop 2}
set top_spare_regions [list \
  req_dist  {u_req_dist.*}         R spread $top_spare_counts \
  resp_xbar {u_resp_xbar.g_input*} R spread $top_spare_counts \
  fetch     {u_fetch.*}            R spread $top_spare_counts \
  cfg_regs  {u_cfg_regs.*}         R spread $top_spare_counts]
set spare_keepouts [list [list [expr {$east_edge - 40.0}] 0 $die_width $die_height]]
set spare_halo $top_row_halo
set spare_status PLACED
insert_spares $top_spare_regions clk

estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage_timing 4_place
report_scan_enable scan_en

# ----------------------------------------------------------------------------
# Regions of the data flow
# ----------------------------------------------------------------------------
# Where the register groups landed, against their planned areas
set inputs {}
for {set row 0} {$row < $top_rows} {incr row} {
  set top [expr {$die_height - $row * $row_pitch}]
  set patterns {}
  for {set slice [expr {$row * $top_columns}]} {$slice < ($row + 1) * $top_columns} {incr slice} {
    set patterns [concat $patterns [string map [list g_input* g_input?$slice?] $top_input_registers]]
  }
  lappend inputs input$row $patterns [list [list $strip [expr {$top - $top_channel}] $east_edge $top]]
}
set regions [concat [list \
  west  $top_west_cells  [list [list 0 0 $strip $die_height]] \
  east  $top_output_registers [list [list $east_edge 0 $die_width $die_height]] \
  north $top_north_cells [list [list 0 [expr {$die_height - $top_channel}] $die_width $die_height]]] $inputs]

foreach {name patterns boxes} $regions {
  set members 0
  set inside 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![name_matches [$inst getName] $patterns]} {
      continue
    }
    incr members
    lassign [inst_center $inst] x y
    set x [to_um $x]
    set y [to_um $y]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        incr inside
        break
      }
    }
  }
  if {$members == 0} {
    error "region $name: no register matches $patterns"
  }
  puts [format "region %-7s %5d registers, %5.1f%% in their planned area" $name $members \
    [expr {100.0 * $inside / $members}]]
}

check_stage 4_place
save_stage 4_place
