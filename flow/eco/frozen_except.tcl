#!/usr/bin/env tclsh
# ============================================================================
# frozen_except.tcl  Frozen exceptions from the B0 patch's cell report
# ============================================================================

set usage "usage: tclsh frozen_except.tcl CELL_REPORT CONFIG \[-check\]"
if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr $usage
  exit 2
}
lassign $argv report config mode
if {$mode ni {"" -check}} {
  puts stderr $usage
  exit 2
}

# ----------------------------------------------------------------------------
# Cell report
# ----------------------------------------------------------------------------
set registers {}
set removed {}
set channel [open $report r]
foreach line [split [read $channel] \n] {
  if {[regexp {^endpoint\s+register:(\S+):\w+$} $line -> name]} {
    lappend registers $name
  } elseif {[regexp {^removed\s+(\S+)$} $line -> name]} {
    lappend removed $name
  } elseif {[regexp {^(endpoint|removed)\M} $line]} {
    puts stderr "$report: line not understood: $line"
    exit 1
  }
}
close $channel

# A patch always gives some register a new cone, so an empty list means the
# report is not the patch's
if {[llength $registers] == 0} {
  puts stderr "$report: no register with a new cone"
  exit 1
}

# ----------------------------------------------------------------------------
# New block of the except list
# ----------------------------------------------------------------------------
proc quoted_lines {names} {
  set lines {}
  set line " "
  foreach name [lsort -dictionary -unique $names] {
    set item " \"$name\","
    if {[string length $line] + [string length $item] > 92 && $line ne " "} {
      lappend lines $line
      set line " "
    }
    append line $item
  }
  if {$line ne " "} {
    lappend lines $line
  }
  return $lines
}

set marker "  # Written from the patch's cell report by flow/eco/frozen_except.tcl"
set block [list $marker "  # Registers given a new cone"]
lappend block {*}[quoted_lines $registers]
if {[llength $removed] > 0} {
  lappend block "  # Gates of the A0 cones, removed once nothing reads them"
  lappend block {*}[quoted_lines $removed]
}
set last [lindex $block end]
lset block end [string trimright $last ,]

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
# The block runs from the marker to the closing bracket of the except list.
set channel [open $config r]
set old [read $channel]
close $channel
set lines [split [string trimright $old \n] \n]
set start [lsearch -exact $lines $marker]
if {$start < 0} {
  puts stderr "$config: no line \"$marker\" in the except list"
  exit 1
}
set end [lsearch -exact -start $start $lines "\]"]
if {$end < 0} {
  puts stderr "$config: the except list is not closed after the marker"
  exit 1
}
set new [join [concat [lrange $lines 0 [expr {$start - 1}]] $block [lrange $lines $end end]] \n]\n

if {$mode eq "-check"} {
  if {$new ne $old} {
    puts stderr "$config: the frozen except list differs from $report; run make eco-b0-frozen"
    exit 1
  }
  puts "frozen except: [llength $registers] registers and [llength $removed] removed gates, as listed"
  exit 0
}

set channel [open $config w]
puts -nonewline $channel $new
close $channel
puts "frozen except: [llength $registers] registers and [llength $removed] removed gates written to $config"
