# ============================================================================
# views.tcl  Slice abstract and timing view of one corner
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock to output and hide hold misses at the top.
set corner $::env(PNR_VIEW_CORNER)
set library tdu_slice_[string tolower $corner]

read_views_corners [list $corner]
read_db $stage_dir/9_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
write_timing_model -library_name $library $stage_dir/$library.lib
report_clock_tree views_$library $corner
report_corner_timing views_$library
puts "saved $stage_dir/$library.lib"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer that the slice uses is closed over its whole outline, so the top
# crosses it on M7 alone. Pins stay on M5 at the north edge, supply on M6.
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/tdu_slice.lef
  puts "saved $stage_dir/tdu_slice.lef"
}
