# ============================================================================
# reserve.tcl  Slice setup reserve for stepping B0
# ============================================================================

# Stepping B0 rewires spares into the unpacker's bit-pointer loop and into
# the residuals that reach the predictor, and its wires between spares cost
# those paths 70 to 110 ps at SS. Release 1.3's A0 left them over 90 ps by
# chance, as the repairs aim only at the design's own margin. With the new
# tree and a 45 ps target, the loop came out at +87 ps at sign-off and the
# predictor paths at +58 ps, and B0 then missed setup by 21 to 37 ps. So the
# tree and route stages time these registers with more setup uncertainty
# than the SDC's 30 ps, and the repairs keep the difference in hand. Sign-off
# and the final stage read the SDC alone.
set b0_setup_reserves {
  u_decoder.u_unpacker.*pointer*  120
  u_decoder.u_predict.*            80
}

proc reserve_b0_paths {} {
  foreach {pattern uncertainty} $::b0_setup_reserves {
    set registers {}
    foreach cell [get_cells $pattern] {
      if {[get_property $cell is_sequential]} {
        lappend registers $cell
      }
    }
    if {[llength $registers] == 0} {
      error "no register matches $pattern"
    }
    set_clock_uncertainty -setup $uncertainty [get_pins -of_objects $registers -filter "is_clock"]
    puts "timing reserve: [llength $registers] registers $pattern timed with $uncertainty ps of setup uncertainty"
  }
}
