# ============================================================================
# scan_out.tcl  Terminal top flops of the slice chains
# ============================================================================

# Each joined slice chain ends on a top flop beside its scan_out port. A
# slice output may arrive 508 ps into the cycle and scan_out must be reached
# by 533 ps, which leaves no time for the wire from a lower row to the north
# edge. D and SI both take the chain end, so the flop samples it in either
# mode.

set terminal_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set clock_net       [[$block findBTerm clk] getNet]
set enable_net      [[$block findBTerm scan_en] getNet]
set channel_top     [expr {$die_height - $top_row_halo - $row_height}]

# The flops join the clock net of the top's own flops, so the tree builder
# balances them with the rest
set clocked 0
foreach iterm [$clock_net getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    incr clocked
  }
}
if {$clocked == 0} {
  error "the clock net [$clock_net getName] reaches no scan flop of the top"
}

set terminals 0
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set slice_inst [$block findInst $top_slice_prefix$slice]
  for {set chain 0} {$chain < $slice_chains} {incr chain} {
    set port      [expr {$slice * $slice_chains + $chain}]
    set bterm     [$block findBTerm "scan_out\[$port\]"]
    set chain_end [[$slice_inst findITerm "scan_out\[$chain\]"] getNet]

    # Port buffer left by the join
    set buffer "NULL"
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL" || [[$buffer findITerm A] getNet] ne $chain_end} {
      error "scan_out\[$port\] is not driven through a buffer from $top_slice_prefix$slice scan_out\[$chain\]"
    }

    # Terminal flop
    set flop [odb::dbInst_create $block $terminal_master scan_terminal_$port]
    set flop_out [odb::dbNet_create $block scan_terminal_${port}_QN]
    [$flop findITerm SI]  connect $chain_end
    [$flop findITerm D]   connect $chain_end
    [$flop findITerm SE]  connect $enable_net
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm QN]  connect $flop_out
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $flop_out

    # Top row of the north channel, under the port
    set pin_box [$bterm getBBox]
    set x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    fix_at $flop [expr {$x - [to_um [$terminal_master getWidth]] / 2}] $channel_top
    fix_at $buffer [expr {$x - [to_um [[$buffer getMaster] getWidth]] / 2}] [expr {$channel_top - $row_height}]
    incr terminals
  }
}
puts "scan terminal: $terminals slice chains end on a top flop beside their scan_out port"
