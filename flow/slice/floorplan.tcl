# ============================================================================
# floorplan.tcl  Slice outline, SRAM placement, taps and pins
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl

read_views SS
read_verilog $::env(PNR_NETLIST)
link_design tdu_slice
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is the one on the slice grids whose core is the largest that
# the routed area still fills to the utilization target, with four slice rows
# and their channels 1.4 times as tall as two columns and their strips.
set core_limit [expr {$slice_routed_area / $slice_util_target}]
set best_core  0.0
for {set columns 1} {$columns <= 200} {incr columns} {
  set w [expr {round($columns * $slice_width_step * 1000) / 1000.0}]
  for {set rows 1} {$rows <= 400} {incr rows} {
    set h [expr {round($rows * $slice_height_step * 1000) / 1000.0}]
    set core [expr {($w - 2 * $slice_core_margin) * ($h - 2 * $slice_core_margin)}]
    if {$w <= 2 * $slice_core_margin || $h <= 2 * $slice_core_margin || $core > $core_limit || $core <= $best_core} {
      continue
    }
    set die_height [expr {$top_rows * ($h + $top_channel)}]
    set s [snap_down [expr {($die_height / $top_aspect - $top_columns * $w) / 2.0}] $strip_step]
    if {$s < $top_strip_min || $s > $top_strip_max} {
      continue
    }
    if {abs($die_height / ($top_columns * $w + 2 * $s) - $top_aspect) > $top_aspect_tolerance} {
      continue
    }
    set best_core $core
    set width     $w
    set height    $h
    set strip     $s
  }
}
if {$best_core == 0.0} {
  error [format "no slice outline holds %.1f um2 at %.0f%% within the top's aspect and strip limits" \
    $slice_routed_area [expr {100 * $slice_util_target}]]
}

puts [format "slice area: routed %.1f um2, core at most %.1f um2 for %.0f%%" \
  $slice_routed_area $core_limit [expr {100 * $slice_util_target}]]
puts [format "slice outline: %.3f x %.3f um, core %.1f um2 (%.1f%%), top strip %.3f um" $width $height \
  $best_core [expr {100 * $slice_routed_area / $best_core}] $strip]

# The core stands off the die edge, so that the supply reaches the edge only
# through the M6 pins and no strap comes near the signal pins
set core_left   $slice_core_margin
set core_bottom $slice_core_margin
set core_right  [expr {$width - $slice_core_margin}]
set core_top    [expr {$height - $slice_core_margin}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site $site_name
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Banks stand on the south edge with their pins (left edge, M4) turned toward
# a logic gap. The middle gap serves two banks, so it gets a double share.
proc insts_of_master {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [[ord::get_db_block] findInst $name]
  }
  return $found
}

set banks [insts_of_master $bank_master]
if {[llength $banks] != [llength $bank_orients]} {
  error "expected [llength $bank_orients] instances of $bank_master, found [llength $banks]"
}
set bank_width [to_um [[[lindex $banks 0] getMaster] getWidth]]
set free_width [expr {$core_right - $core_left - [llength $banks] * $bank_width}]
set share_sum  [tcl::mathop::+ {*}$bank_gap_shares]

set bank_height [to_um [[[lindex $banks 0] getMaster] getHeight]]
set bank_top    [expr {ceil(($core_bottom + $bank_raise + $bank_height) / $route_gcell - 1e-6) * $route_gcell}]
set bank_bottom [expr {$bank_top - $bank_height}]

set x $core_left
foreach bank $banks orient $bank_orients share [concat $bank_gap_shares 0] {
  place_macro -macro_name [$bank getName] -location [list $x $bank_bottom] -orientation $orient
  set x [expr {$x + $bank_width + $free_width * $share / $share_sum}]
}

# The tag SRAM sits in the north-west corner under the request pins
set tags [insts_of_master $tag_master]
if {[llength $tags] != 1} {
  error "expected one instance of $tag_master, found [llength $tags]"
}
set tag      [lindex $tags 0]
set tag_high [to_um [[$tag getMaster] getHeight]]
place_macro -macro_name [$tag getName] -location [list $core_left [expr {$core_top - $tag_high}]] \
  -orientation $tag_orient

foreach inst [concat $banks $tags] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-28s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [to_um [$box xMin]] [to_um [$box yMin]]]
}

# ----------------------------------------------------------------------------
# Room for hold buffers at the SRAM pins
# ----------------------------------------------------------------------------
# A soft blockage on each macro's pin side keeps global placement out, so that
# about five hold buffers an input still fit next to the pins after the tree.
foreach inst [concat $banks $tags] {
  set box [$inst getBBox]
  set band [to_dbu $pin_side_band]
  set halo [to_dbu $macro_halo]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {min([$box xMax] + $halo + $band, [[$block getCoreArea] xMax])}]
  } else {
    set x0 [expr {max([$box xMin] - $halo - $band, [[$block getCoreArea] xMin])}]
    set x1 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin is on the north edge, in groups spread over their share of
# the edge so that the top's channel wires stay apart.
set placed {}
foreach {group start end} $slice_pin_groups {
  set pins [ports_matching [set slice_${group}_pins]]
  place_pin_group $group $pins north $slice_pin_layer $start $end
  set placed [concat $placed $pins]
}
check_pins_placed $placed

save_stage 1_floorplan
