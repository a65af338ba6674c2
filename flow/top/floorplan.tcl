# ============================================================================
# floorplan.tcl  Top outline, slice array, taps and pins
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl
source [file dirname [info script]]/plan_top.tcl

read_views SS
read_verilog $::env(PNR_NETLIST)
link_design tdu_top
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Outline from the slice
# ----------------------------------------------------------------------------
# Rows of slices, each with a channel above it, and a strip on the west and
# east edges that makes the die exactly as tall as the aspect asks.
set slice_master [$db findMaster tdu_slice]
set slice_width  [to_um [$slice_master getWidth]]
set slice_height [to_um [$slice_master getHeight]]
set die_height   [expr {$top_rows * ($slice_height + $top_channel)}]
set strip        [snap_down [expr {($die_height / $top_aspect - $top_columns * $slice_width) / 2.0}] \
                   $strip_step]
set die_width    [expr {$top_columns * $slice_width + 2 * $strip}]
if {$strip > $top_strip_max || $strip < $top_strip_min} {
  error [format "strip of %.3f um outside %.1f to %.1f um" $strip $top_strip_min $top_strip_max]
}
puts [format "top outline: %.3f x %.3f um, aspect %.4f, strips %.3f um, channels %.3f um" \
  $die_width $die_height [expr {$die_height / $die_width}] $strip $top_channel]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site_name
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Slice n stands in row n / columns from the north, west column first.
set slices {}
for {set index 0} {$index < $top_rows * $top_columns} {incr index} {
  set inst [$block findInst $top_slice_prefix$index]
  if {$inst eq "NULL"} {
    error "no slice instance $top_slice_prefix$index"
  }
  set row    [expr {$index / $top_columns}]
  set column [expr {$index % $top_columns}]
  set x [expr {$strip + $column * $slice_width}]
  set y [expr {$die_height - ($row + 1) * ($slice_height + $top_channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $top_slice_orient -exact
  $inst setPlacementStatus FIRM
  lappend slices $inst
  puts [format "macro %-10s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] $x $y]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows stop short of the slices' sides, so that neither the end caps nor the
# rails touch the slice's closed M1 and M2
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $top_side_halo -halo_width_y $top_row_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Lane fields in edge order. Fields are given as port, lane width, first and
# last bit, and the lanes are interleaved either by lane or by bit.
proc lane_major {fields lanes} {
  set names {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach {port width first last} $fields {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$port\[[expr {$lane * $width + $bit}]\]"
      }
    }
  }
  return $names
}

proc bit_major {fields lanes} {
  set names {}
  foreach {port width first last} $fields {
    for {set bit $first} {$bit <= $last} {incr bit} {
      for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend names "$port\[[expr {$lane * $width + $bit}]\]"
      }
    }
  }
  return $names
}

set ordered [dict create \
  request [lane_major $top_request_order $top_lanes] \
  texel   [bit_major $top_texel_order $top_lanes]]

set placed {}
foreach {group side layer start end} $top_pin_groups {
  set pins [ports_matching [set top_${group}_pins]]
  if {[dict exists $ordered $group]} {
    set order [dict get $ordered $group]
    if {[lsort $order] ne [lsort $pins]} {
      error "pin order of $group does not list its [llength $pins] ports"
    }
    set pins $order
  }
  place_pin_group $group $pins $side $layer $start $end
  set placed [concat $placed $pins]
}
check_pins_placed $placed

save_stage 1_floorplan
