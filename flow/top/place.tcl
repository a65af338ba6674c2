# ============================================================================
# place.tcl  Top logic placement, scan stitch and repair
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl
source $flow_common_dir/scan.tcl

load_stage 3_scan_swap

set block [ord::get_db_block]
set_routing_layers -signal [join $top_signal_layers -] -clock [join $top_clock_layers -]
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
global_placement -density $top_density
set slice_count [expr {$top_rows * $top_columns}]
stitch_chains $top_chains scan_in scan_out [expr {$slice_chains * $slice_count}] \
  $scan_band $sync_first_pattern $scan_out_buffer
join_block_chains $top_slice_prefix $slice_count $slice_chains scan_out $scan_out_buffer
check_stage 4_global_place
save_stage 4_global_place

# ----------------------------------------------------------------------------
# Timing-driven placement and repair at the slow corner
# ----------------------------------------------------------------------------
global_placement -incremental -timing_driven -density $top_density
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
# The register groups are not fenced, because fences split them from their
# logic and crowded the channels. Where the placer put them is reported.
set die        [$block getDieArea]
set die_width  [to_um [$die xMax]]
set die_height [to_um [$die yMax]]
set strip      [to_um [[[$block findInst ${top_slice_prefix}0] getBBox] xMin]]
set row_pitch  [expr {$die_height / $top_rows}]
set east_edge  [expr {$die_width - $strip}]

set regions [list \
  west  $top_west_cells  [list 0 0 $strip $die_height] \
  east  $top_east_cells  [list $east_edge 0 $die_width $die_height] \
  north $top_north_cells [list 0 [expr {$die_height - $top_channel}] $die_width $die_height]]
for {set row 0} {$row < $top_rows} {incr row} {
  set top [expr {$die_height - $row * $row_pitch}]
  set patterns {}
  for {set column 0} {$column < $top_columns} {incr column} {
    lappend patterns "$top_input_cells\\\[[expr {$row * $top_columns + $column}]\\\].*"
  }
  lappend regions input$row $patterns \
    [list [expr {$east_edge - $top_input_length}] [expr {$top - $top_channel}] $die_width $top]
}

foreach {name patterns box} $regions {
  lassign $box x0 y0 x1 y1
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
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      incr inside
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
