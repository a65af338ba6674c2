# ============================================================================
# spares.tcl  Spare cell set, placement and ties
# ============================================================================

# ----------------------------------------------------------------------------
# Spare types
# ----------------------------------------------------------------------------
# Cell of each type, without its threshold suffix. The kit has no MUX2 cell,
# so AO22 stands in for it, with the select and its complement on the two
# AND pairs.
set spare_cells {
  inv   INVx2        nand2 NAND2x1      nor2  NOR2x1       aoi21 AOI21x1
  oai21 OAI21x1      aoi22 AOI22x1      oai22 OAI22x1      xor2  XOR2x1
  xnor2 XNOR2x1      mux2  AO22x1       buf   BUFx2        bufx4 BUFx4
  flop  DFFHQNx1
}
set spare_tie        TIELOx1_ASAP7_75t_R
set spare_tie_fanout 16
set spare_prefix     spare_
set spare_dense_pitch 1.30

# Boxes (um) that no spare may stand in. A level may set spare_halo (um),
# kept round its macros, in place of the macros' own halo.
set spare_keepouts   {}

# Flops are RVT in every group, as all the design's flops are
proc spare_master {type vt} {
  if {$type eq "flop"} {
    set vt R
  }
  return "[dict get $::spare_cells $type]_ASAP7_75t_$vt"
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
# Types are interleaved in proportion to their counts, so that every part of
# a group holds the whole mix.
proc spare_type_sequence {counts} {
  set order {}
  dict for {type count} $counts {
    for {set index 0} {$index < $count} {incr index} {
      lappend order [list [expr {($index + 0.5) / $count}] $type]
    }
  }
  return [lmap entry [lsort -real -index 0 $order] {lindex $entry 1}]
}

proc spare_kept_out {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set edge [to_dbu 1.0]
  if {$x < [$core xMin] + $edge || $x > [$core xMax] - $edge
      || $y < [$core yMin] + $edge || $y > [$core yMax] - $edge} {
    return 1
  }
  foreach box $::spare_keepouts {
    lassign [lmap value $box {to_dbu $value}] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc spare_blocked {x y} {
  set block [ord::get_db_block]
  if {[spare_kept_out $x $y]} {
    return 1
  }
  if {![info exists ::spare_macro_boxes]} {
    set halo [to_dbu [expr {[info exists ::spare_halo] ? $::spare_halo : $::macro_halo}]]
    set ::spare_macro_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::spare_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
  }
  foreach box $::spare_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# A dense group fills a square grid outward from the middle of its registers
proc spare_dense_sites {registers count pitch} {
  set xs [lmap inst $registers {lindex [inst_center $inst] 0}]
  set ys [lmap inst $registers {lindex [inst_center $inst] 1}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set step [to_dbu $pitch]
  set sites {}
  for {set ring 0} {[llength $sites] < $count} {incr ring} {
    if {$ring > 200} {
      error "spares: no room for $count cells around ([to_um $cx], [to_um $cy])"
    }
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} {
          continue
        }
        set x [expr {$cx + $i * $step}]
        set y [expr {$cy + $j * $step}]
        if {![spare_blocked $x $y] && [llength $sites] < $count} {
          lappend sites [list $x $y]
        }
      }
    }
  }
  return $sites
}

# A spread group stands in small clusters that follow its registers: they are
# taken in bands from south to north, west to east in each band, and every
# k-th one gets a cluster beside it. Each cluster has a tie of its own, so no
# tie net runs between clusters. Clusters of five, fixed through the
# incremental placement, pushed the miss queue's logic together far enough
# to leave the slice's global route one to six tracks short on M4, and
# clusters of three left it none.
set spare_cluster_size 3

proc spare_spread_sites {registers count} {
  set band [to_dbu 5.0]
  set entries {}
  foreach inst $registers {
    lassign [inst_center $inst] x y
    if {[spare_kept_out $x $y]} {
      continue
    }
    set row [expr {$y / $band}]
    lappend entries [list $row [expr {$row % 2 ? -$x : $x}] $x $y]
  }
  set entries [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
  set clusters [expr {($count + $::spare_cluster_size - 1) / $::spare_cluster_size}]
  set total [llength $entries]
  if {$total < $clusters} {
    error "spares: $clusters clusters over only $total registers"
  }
  set step [to_dbu $::spare_dense_pitch]
  set offsets {{1 0} {2 0} {1 1} {2 1} {1 -1} {2 -1} {3 0} {3 1} {3 -1}}
  set sites {}
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set entry [lindex $entries [expr {int(($cluster + 0.5) * $total / $clusters)}]]
    set members [expr {min($::spare_cluster_size, $count - [llength $sites])}]
    set placed 0
    foreach side {1 -1} {
      foreach offset $offsets {
        set x [expr {[lindex $entry 2] + $side * [lindex $offset 0] * $step}]
        set y [expr {[lindex $entry 3] + [lindex $offset 1] * $step}]
        if {$placed < $members && ![spare_blocked $x $y]} {
          lappend sites [list $x $y $cluster]
          incr placed
        }
      }
    }
    if {$placed < $members} {
      error "spares: no room for a cluster at ([to_um [lindex $entry 2]], [to_um [lindex $entry 3]])"
    }
  }
  return $sites
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# Spares placed ahead of an incremental global placement stay fixed through
# it, so the placer makes room for them, and are released for legalization.
set spare_status FIRM

proc spare_fix_at {inst x y} {
  set y [snap_down [to_um $y] $::row_height]
  $inst setOrient [expr {round($y / $::row_height) % 2 == 0 ? "R0" : "MX"}]
  $inst setLocation [to_dbu [snap_down [to_um $x] 0.054]] [to_dbu $y]
  $inst setPlacementStatus $::spare_status
}

proc spare_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal] && [$mterm getSigType] ni {POWER GROUND CLOCK}
        && [$mterm getName] ne "CLK"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Every input of a spare is tied low, a tie cell to each small group, and its
# output is left open. Flops take the clock at the root, so that a flop that
# is used later needs no new clock wire. Gates and ties are kept from
# repair; flops stay free, because the tree builder stops on a kept sink.
proc insert_spares {regions clock_port} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set total 0
  foreach {region patterns vt layout counts} $regions {
    set registers {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isSequential] && [name_matches [$inst getName] $patterns]} {
        lappend registers $inst
      }
    }
    if {[llength $registers] == 0} {
      error "spares: region $region has no register matching $patterns"
    }
    set types [spare_type_sequence $counts]
    if {$layout eq "dense"} {
      set sites [spare_dense_sites $registers [llength $types] $::spare_dense_pitch]
    } else {
      set sites [spare_spread_sites $registers [llength $types]]
    }

    set spares {}
    set serial [dict create]
    foreach type $types site $sites {
      dict incr serial $type
      set master [$db findMaster [spare_master $type $vt]]
      if {$master eq "NULL"} {
        error "spares: no cell [spare_master $type $vt]"
      }
      set name "$::spare_prefix${region}_${type}_[dict get $serial $type]"
      set inst [odb::dbInst_create $block $master $name]
      lassign $site x y cluster
      spare_fix_at $inst $x $y
      if {$type eq "flop"} {
        [$inst findITerm CLK] connect $clock_net
      }
      lappend spares [list [expr {$cluster eq "" ? 0 : $cluster}] [expr {$y / [to_dbu 5.0]}] $x $inst]
    }

    # Ties by cluster, and in a dense group by neighbourhood, in bands
    set spares [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $spares]]]
    set ties 0
    set group {}
    set pins 0
    set group_cluster ""
    foreach entry [concat $spares {{}}] {
      lassign $entry cluster - - inst
      set inputs [expr {$inst eq "" ? {} : [spare_inputs $inst]}]
      if {$inst eq "" || $pins + [llength $inputs] > $::spare_tie_fanout || $cluster ne $group_cluster} {
        if {[llength $group] > 0} {
          incr ties
          set tie_name "$::spare_prefix${region}_tie_$ties"
          set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] $tie_name]
          set net [odb::dbNet_create $block ${tie_name}_low]
          [$tie findITerm L] connect $net
          set xs {}
          set ys {}
          foreach member $group {
            lassign [inst_center $member] x y
            lappend xs $x
            lappend ys $y
            foreach iterm [spare_inputs $member] {
              $iterm connect $net
            }
          }
          spare_fix_at $tie [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
          $tie setDoNotTouch 1
          $net setDoNotTouch 1
        }
        set group {}
        set pins 0
      }
      if {$inst ne ""} {
        lappend group $inst
        incr pins [llength $inputs]
        set group_cluster $cluster
      }
    }
    foreach entry $spares {
      set inst [lindex $entry 3]
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    puts [format "spares: %-10s %3d cells, %2d ties, %s, %s" $region [llength $spares] $ties $layout \
      [join [lmap {type count} $counts {expr {"$type $count"}}] {, }]]
    incr total [llength $spares]
  }
  puts "spares: $total cells in [expr {[llength $regions] / 5}] regions"
  return $total
}

proc release_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare_prefix* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}
