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
# M1 to M5 are closed over the whole outline. M6 holds only the supply
# straps, which the abstract lists as the supply pins, so its closing
# rectangle is taken out and the top routes across the slice on M6 between
# the straps and on M7. Signal pins stay on M5 at the north edge.
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/tdu_slice.lef

  set block [ord::get_db_block]
  set signal_m6 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6"} {
        incr signal_m6
      }
    }
  }
  if {$signal_m6 > 0} {
    error "$signal_m6 signal shapes on M6, which the abstract leaves open"
  }

  set lef [open $stage_dir/tdu_slice.lef]
  set text [read $lef]
  close $lef
  set outline [format "RECT  0 0 %s %s ;" [to_um [[$block getDieArea] xMax]] [to_um [[$block getDieArea] yMax]]]
  set closing "    LAYER M6 ;\n     $outline\n"
  if {[string first $closing $text] < 0} {
    error "abstract has no closing rectangle on M6 to open ($outline)"
  }
  set lef [open $stage_dir/tdu_slice.lef w]
  puts -nonewline $lef [string map [list $closing ""] $text]
  close $lef
  puts "saved $stage_dir/tdu_slice.lef, M6 open between the supply straps"
}
