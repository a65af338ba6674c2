# ============================================================================
# views.tcl  Top abstract and timing view of one corner
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock to output and hide hold misses in the chip.
set corner $::env(PNR_VIEW_CORNER)
set library tdu_top_[string tolower $corner]

read_views_corners [list $corner]
read_db $stage_dir/8_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
write_timing_model -library_name $library $stage_dir/$library.lib
report_corner_timing views_$library
puts "saved $stage_dir/$library.lib"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer that the top uses is closed over the die; the pins stay on the
# edges and the supply pins on M9.
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/tdu_top.lef
  puts "saved $stage_dir/tdu_top.lef"
}
