# ============================================================================
# place_repair.tcl  Slice timing-driven placement and repair
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl

load_stage 5_scan_stitch

set_routing_layers -signal [join $slice_signal_layers -] -clock [join $slice_clock_layers -]
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -incremental -timing_driven -density $slice_density

# ----------------------------------------------------------------------------
# Repair at the slow corner
# ----------------------------------------------------------------------------
# Scan enable and the other wide nets get their buffer trees here.
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage_timing 6_place
report_scan_enable scan_en

# Cells, taps and SRAMs over the core, as the routed target counts them
set block  [ord::get_db_block]
set cells  0.0
set taps   0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set taps [expr {$taps + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
puts [format "utilization: %.1f%% (cells %.1f, taps %.1f, macros %.1f over core %.1f um2, window %s)" \
  [expr {100 * ($cells + $taps + $macros) / $core_area}] $cells $taps $macros $core_area $slice_util_placed]

check_stage 6_place
save_stage 6_place
