# ============================================================================
# floorplan.tcl  Slice outline, SRAM placement, taps and pins
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl

read_views SS
read_verilog $::env(PNR_NETLIST)
link_design tdu_slice
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------
# Flops are counted at the area of their scan twin, which replaces them next.
proc master_area {master} {
  return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

set cell_area  0.0
set macro_area 0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_extra [expr {$scan_extra + [master_area $twin] - [master_area $master]}]
  }
}
set scan_area   [expr {$cell_area + $scan_extra}]
set routed_area [expr {$scan_area * (1.0 + $slice_layout_growth) + $macro_area}]
set core_target [expr {$routed_area / $slice_util_target}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The slice height follows from the top's aspect: rows * (h + channel) equals
# aspect * (columns * w + 2 * strip). The width solves w * h = core_target.
set strip_nominal [expr {$top_strip_max - 1.0}]
set quad_a [expr {$top_aspect * $top_columns / double($top_rows)}]
set quad_b [expr {(2.0 * $top_aspect * $strip_nominal - $top_rows * $top_channel) / double($top_rows)}]
set width  [expr {(-$quad_b + sqrt($quad_b * $quad_b + 4.0 * $quad_a * $core_target)) / (2.0 * $quad_a)}]
set width  [snap_up $width $slice_width_step]
set height [snap_up [expr {$core_target / ($width - 2 * $slice_core_margin) + 2 * $slice_core_margin}] \
  $slice_height_step]

# Grow the side whose step brings the strip back inside its limits
while {1} {
  set die_height [expr {$top_rows * ($height + $top_channel)}]
  set strip [snap_down [expr {($die_height / $top_aspect - $top_columns * $width) / 2.0}] $strip_step]
  if {$strip > $top_strip_max} {
    set width [expr {$width + $slice_width_step}]
  } elseif {$strip < $top_strip_min} {
    set height [expr {$height + $slice_height_step}]
  } else {
    break
  }
}

puts [format "slice area: cells %.1f um2, with scan %.1f um2, SRAMs %.1f um2" $cell_area $scan_area $macro_area]
puts [format "slice area: routed estimate %.1f um2 (growth %.0f%%), core for %.0f%% %.1f um2" \
  $routed_area [expr {100 * $slice_layout_growth}] [expr {100 * $slice_util_target}] $core_target]
puts [format "slice outline: %.3f x %.3f um, top strip %.3f um" $width $height $strip]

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

set x $core_left
foreach bank $banks orient $bank_orients share [concat $bank_gap_shares 0] {
  place_macro -macro_name [$bank getName] -location [list $x $core_bottom] -orientation $orient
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
