# ============================================================================
# scan.tcl  Scan flop swap and chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Every DFFHQN becomes the SDFH of the same drive and Vt. SDFH has only QN, as
# DFFHQN, so the logic is unchanged and the chains invert at every stage.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    error "scan enable port $enable_port has no net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  # Full scan: only the reset synchronizers' asynchronous flops may stay
  set left {}
  set asynchronous 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFASR* $master_name]} {
      incr asynchronous
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
  }
  if {[llength $left] > 0} {
    error "registers without a scan twin: [lrange $left 0 9]"
  }
  puts "scan swap: $swapped flops, $asynchronous asynchronous reset flops left out"
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through horizontal bands, top band first or bottom band first
proc serpentine {insts band downward} {
  set banded {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set index [expr {$y / $band}]
    dict lappend banded $index [list $x $inst]
  }
  set order {}
  set bands [lsort -integer [dict keys $banded]]
  if {$downward} {
    set bands [lreverse $bands]
  }
  set eastward 1
  foreach index $bands {
    set row [lsort -real -index 0 [dict get $banded $index]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The chain's last QN drives the scan_out port through the port buffer that
# synthesis left on the tied-off output, or through a new buffer.
proc drive_scan_out {port net_in buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver "NULL"
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $net_in
    return $driver
  }
  if {$net ne "NULL"} {
    $bterm disconnect
  }
  set out_net [odb::dbNet_create $block "scan_chain_$port"]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_buffer_$port"]
  [$buffer findITerm A] connect $net_in
  [$buffer findITerm Y] connect $out_net
  set source [lindex [lmap iterm [$net_in getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$source ne ""} {
    set box [$source getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  return $buffer
}

# Tie cells whose output no longer drives anything
proc remove_idle_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[lindex [$inst getITerms] [lsearch -exact [lmap i [$inst getITerms] {$i isOutputSignal}] 1]] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return $removed
}

# Flops are split by x into equal chains. Each chain runs down the west half of
# its strip and back up the east half, so it starts and ends near the north
# edge, where the scan ports are.
proc stitch_chains {chain_count in_port out_port first_port band avoid_last buffer_master} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [lindex [inst_center $inst] 0] $inst]
    }
  }
  set flops [lmap entry [lsort -real -index 0 $flops] {lindex $entry 1}]
  set total [llength $flops]
  if {$total < 2 * $chain_count} {
    error "only $total scan flops for $chain_count chains"
  }
  set band_dbu [to_dbu $band]

  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set half  [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band_dbu 1] \
                      [serpentine [lrange $strip $half end] $band_dbu 0]]

    # No chain may end on the first stage of a synchronizer
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [name_matches [[lindex $order $end] getName] $avoid_last]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set moved [lrange $order [expr {$end + 1}] end]
      set order [concat [lrange $order 0 [expr {$end - 1}]] $moved [list [lindex $order $end]]]
    }

    set port_index [expr {$first_port + $chain}]
    set previous [net_of_port "$in_port\[$port_index\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net $inst QN]
    }
    drive_scan_out "$out_port\[$port_index\]" $previous $buffer_master
    lappend lengths [llength $order]
  }
  puts "scan stitch: $chain_count chains of [join $lengths {, }] flops, [remove_idle_ties] idle tie cells removed"
  return $lengths
}

# Names are matched as written in the netlist, without the escapes that the
# database keeps in front of brackets
proc name_matches {name patterns} {
  set name [string map {\\ {}} $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A hardened block's chains end on its own scan outputs, which the top joins
# to its scan output ports. Block n, chain c uses top port n * chains + c.
proc join_block_chains {prefix blocks chains out_port buffer_master} {
  set block [ord::get_db_block]
  for {set index 0} {$index < $blocks} {incr index} {
    set inst [$block findInst $prefix$index]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set net [output_net $inst "scan_out\[$chain\]"]
      drive_scan_out "$out_port\[[expr {$index * $chains + $chain}]\]" $net $buffer_master
    }
  }
  puts "scan join: [expr {$blocks * $chains}] block chains to the top's scan outputs, [remove_idle_ties] idle tie cells removed"
}
