# ============================================================================
# pdn.tcl  Top power grid, rails to the M8 and M9 mesh
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl
source [file dirname [info script]]/plan_top.tcl

load_stage 1_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails in the channels and strips rise by via stacks to the M7 straps, which
# also cross the slices. M8 and M9 form the mesh under the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8  -offset 2.0
# M8 and M9 carry only supply, and in sign-off their sheet resistance equals
# M7's. They get the widest strap that M8 allows, at a quarter of the bump
# pitch, so the bumps' current reaches the slices' M6 pins over more copper.
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.6   -pitch 10.8  -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 1.6   -pitch 10.8  -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
# The stacks' V6 arrays need the wider pitch as well, or their cuts stand
# 34 nm apart where the deck asks for 45
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}

# Default cut arrays break the V8 rules: the cuts are spread out
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Slice grid
# ----------------------------------------------------------------------------
# The M7 straps of the core grid cross the slices and join their M6 supply
# pins. The slice grid adds no straps of its own, because a second set would
# take a quarter of M7 over the slices, which the north-south wires need. The
# V6 cuts are spread to keep the via spacing rule. The rails stop short of the
# slices' sides, where the slice closes M1 and M2.
define_pdn_grid -name slice -macro -cells tdu_slice -voltage_domains CORE \
  -halo [list $top_side_halo 0 $top_side_halo 0]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# ----------------------------------------------------------------------------
# Edge pins clear of the rail stacks
# ----------------------------------------------------------------------------
# The rail on the die's north edge rises to M7 through a few stacks whose M5
# pads reach the edge, where the signal pins stand on M5. A pin that comes
# too near a pad moves along the edge, a whole number of M5 tracks, to the
# nearest place clear of the pad and of the other pins.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $top_edge_pin_layer]
set pitch [$layer getPitch]
set clear [to_dbu $top_edge_pin_clearance]
set pads {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend pads [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            break
          }
        }
      } elseif {[$sbox getTechLayer] eq $layer} {
        lappend pads [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend pins [list $bterm [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc too_near {x0 y0 x1 y1 boxes} {
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 + $::clear && $x1 > $ox0 - $::clear && $y0 < $oy1 + $::clear && $y1 > $oy0 - $::clear} {
      return 1
    }
  }
  return 0
}
set moved 0
for {set index 0} {$index < [llength $pins]} {incr index} {
  lassign [lindex $pins $index] bterm x0 y0 x1 y1
  if {![too_near $x0 $y0 $x1 $y1 $pads]} {
    continue
  }
  set others {}
  for {set other 0} {$other < [llength $pins]} {incr other} {
    if {$other != $index} {
      lappend others [lrange [lindex $pins $other] 1 4]
    }
  }
  set placed 0
  for {set step 1} {$step <= 40 && !$placed} {incr step} {
    foreach sign {1 -1} {
      set dx [expr {$sign * $step * $pitch}]
      if {![too_near [expr {$x0 + $dx}] $y0 [expr {$x1 + $dx}] $y1 [concat $pads $others]]} {
        foreach bpin [$bterm getBPins] {
          odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x0 + $dx}] $y0 [expr {$x1 + $dx}] $y1
        $bpin setPlacementStatus PLACED
        lset pins $index [list $bterm [expr {$x0 + $dx}] $y0 [expr {$x1 + $dx}] $y1]
        set placed 1
        incr moved
        break
      }
    }
  }
  if {!$placed} {
    error "pin [$bterm getName] finds no place clear of the rail stacks"
  }
}
puts "pdn: $moved of [llength $pins] edge pins moved clear of [llength $pads] supply shapes on $top_edge_pin_layer"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
