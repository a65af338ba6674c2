# ============================================================================
# signatures.tcl  Net functions of two netlists by random simulation
# ============================================================================

# Each register output, SRAM output and input port carries a random word drawn
# from its name, the same in both netlists, and every net's word is its
# function over all the patterns at once. Scan enable is held at 0.
set pattern_count 16384
set all_ones      [expr {(1 << $pattern_count) - 1}]
set held_ports    {scan_en 0}

# A function seen fewer times than this either way is too rare to be told
# from another by its word, and is never matched.
set rare_count    16

namespace eval cell_function {}

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
# Liberty functions in sum-of-products form become a proc of the input words
# for each output pin, named MASTER/PIN.
proc function_tokens {text} {
  return [regexp -all -inline {[A-Za-z_][A-Za-z0-9_\[\]]*|[!*&+|()01']} $text]
}

proc parse_sum {} {
  set terms [list [parse_product]]
  while {[lindex $::parse_tokens 0] in {+ |}} {
    set ::parse_tokens [lrange $::parse_tokens 1 end]
    lappend terms [parse_product]
  }
  return "([join $terms { | }])"
}

proc parse_product {} {
  set factors [list [parse_factor]]
  while {[lindex $::parse_tokens 0] in {* &}} {
    set ::parse_tokens [lrange $::parse_tokens 1 end]
    lappend factors [parse_factor]
  }
  return "([join $factors { & }])"
}

proc parse_factor {} {
  set token [lindex $::parse_tokens 0]
  set ::parse_tokens [lrange $::parse_tokens 1 end]
  switch -- $token {
    ! {
      return "(\$M ^ [parse_factor])"
    }
    ( {
      set inner [parse_sum]
      if {[lindex $::parse_tokens 0] ne ")"} {
        error "unbalanced function near [lindex $::parse_tokens 0]"
      }
      set ::parse_tokens [lrange $::parse_tokens 1 end]
      set result $inner
    }
    0 {
      set result 0
    }
    1 {
      set result "\$M"
    }
    default {
      if {![regexp {^[A-Za-z_]} $token]} {
        error "unexpected token $token"
      }
      lappend ::parse_inputs $token
      set result "\$$token"
    }
  }
  if {[lindex $::parse_tokens 0] eq "'"} {
    set ::parse_tokens [lrange $::parse_tokens 1 end]
    set result "(\$M ^ $result)"
  }
  return $result
}

# Kind of a master (logic, register, gate, block or physical) and, for logic,
# its output pins with their input lists
proc describe_master {name} {
  if {[info exists ::master_kind($name)]} {
    return $::master_kind($name)
  }
  set master [[ord::get_db] findMaster $name]
  set cell [get_lib_cells -quiet */$name]
  if {$master ne "NULL" && [$master isBlock]} {
    set kind block
  } elseif {$cell eq ""} {
    set kind physical
  } elseif {[get_property $cell is_sequential]} {
    set kind register
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        lappend ::clock_pins($name) [get_name $pin]
      }
    }
    if {[string match ICG* $name]} {
      set kind gate
    }
  } else {
    set kind logic
    set ::master_outputs($name) {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set text [get_property $pin function]
      if {$text eq ""} {
        error "$name/[get_name $pin] has no function"
      }
      set ::parse_tokens [function_tokens $text]
      set ::parse_inputs {}
      set body [parse_sum]
      if {[llength $::parse_tokens] > 0} {
        error "$name/[get_name $pin]: unparsed function $text"
      }
      set inputs [lsort -unique $::parse_inputs]
      proc ::cell_function::$name/[get_name $pin] [concat M $inputs] "expr {$body}"
      lappend ::master_outputs($name) [get_name $pin] $inputs
    }
  }
  set ::master_kind($name) $kind
  return $kind
}

# Pins of a sequential cell that are judged as endpoints: not the clock, and
# not the scan path
proc endpoint_pin {master pin} {
  if {[info exists ::clock_pins($master)] && $pin in $::clock_pins($master)} {
    return 0
  }
  return [expr {$pin ni {SI SE}}]
}

# ----------------------------------------------------------------------------
# Random words
# ----------------------------------------------------------------------------
proc name_word {name} {
  if {[info exists ::name_words($name)]} {
    return $::name_words($name)
  }
  set hash 2166136261
  foreach character [split $name ""] {
    set hash [expr {(($hash ^ [scan $character %c]) * 16777619) & 0x7fffffff}]
  }
  expr {srand($hash == 0 ? 1 : $hash)}
  set word 0
  for {set bit 0} {$bit < $::pattern_count} {incr bit 30} {
    set word [expr {$word | (int(rand() * 1073741824.0) << $bit)}]
  }
  set word [expr {$word & $::all_ones}]
  set ::name_words($name) $word
  return $word
}

# Cell names as both netlists give them: without the escapes of the database
# and without the suffix that synthesis appends to a register ($_DFFE_PP_)
proc register_name {name} {
  regsub {\$.*$} [string map {\\ {}} $name] {} name
  return $name
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# A netlist is kept in arrays named after its side: cell masters, pins by
# cell, drivers by net and loads by net. Supply pins are left out.
proc clear_netlist {side} {
  foreach part {master pins driver loads value port} {
    array unset ::${side}_$part
  }
}

proc add_connection {side cell pin net} {
  upvar #0 ${side}_pins pins ${side}_driver driver ${side}_loads loads ${side}_master masters
  dict set pins($cell) $pin $net
  set master $masters($cell)
  set kind [describe_master $master]
  if {$kind eq "logic"} {
    set output [dict exists $::master_outputs($master) $pin]
  } else {
    set output [is_output_pin $master $pin]
  }
  if {$output} {
    if {[info exists driver($net)]} {
      error "$side: net $net has two drivers, $driver($net) and $cell/$pin"
    }
    set driver($net) [list $cell $pin]
  } else {
    lappend loads($net) [list $cell $pin]
  }
}

proc is_output_pin {master pin} {
  if {![info exists ::pin_output($master/$pin)]} {
    set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    set ::pin_output($master/$pin) [expr {[$mterm getIoType] eq "OUTPUT"}]
  }
  return $::pin_output($master/$pin)
}

# The loaded database, with its ports. Clock nets are marked, so that no new
# logic is hung on them.
proc read_database_netlist {side} {
  upvar #0 ${side}_master masters ${side}_port ports
  clear_netlist $side
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[describe_master $master] eq "physical"} {
      continue
    }
    set masters([$inst getName]) $master
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      add_connection $side [$inst getName] [[$iterm getMTerm] getName] [$net getName]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set ports([$net getName]) [list [$bterm getName] [$bterm getIoType]]
  }
}

# A flat netlist from synthesis: one module, named pin connections, scalar
# nets or bits of bus ports
proc read_verilog_netlist {side file} {
  upvar #0 ${side}_master masters ${side}_port ports
  clear_netlist $side
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text

  set name_pattern {\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?}
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    regsub {^endmodule\M ?} $statement {} statement
    if {$statement eq "" || [regexp {^(module|wire)\M} $statement]} {
      continue
    }
    if {[regexp {^(input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+)$} $statement -> direction high low name]} {
      set direction [string toupper $direction]
      if {$high eq ""} {
        set ports($name) [list $name $direction]
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          set ports($name\[$bit\]) [list $name\[$bit\] $direction]
        }
      }
      continue
    }
    if {[regexp {^assign } $statement]} {
      error "$file: assignments are not read: $statement"
    }
    if {![regexp "^(\\S+) ($name_pattern) ?\\((.*)\\)$" $statement -> master cell body]} {
      error "$file: unparsed statement: [string range $statement 0 120]"
    }
    set cell [string trimleft [string trim $cell] \\]
    set masters($cell) $master
    if {[describe_master $master] eq "physical"} {
      error "$file: $cell is of $master, which has no timing view"
    }
    # A bus pin takes a list of nets, most significant bit first
    set net_pattern "$name_pattern|\\d+'\[bh\]\[01\]"
    foreach {-> pin bus net} [regexp -all -inline "\\.(\\w+) ?\\( ?(?:\\{(\[^\}\]*)\\}|($net_pattern))? ?\\)" $body] {
      if {$bus ne ""} {
        set bits [regexp -all -inline $net_pattern $bus]
        set index [llength $bits]
        foreach bit $bits {
          incr index -1
          add_connection $side $cell $pin\[$index\] [string trimleft $bit \\]
        }
      } elseif {$net ne ""} {
        add_connection $side $cell $pin [string trimleft $net \\]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
proc net_word {side net} {
  upvar #0 ${side}_value values
  if {[info exists values($net)]} {
    return $values($net)
  }
  upvar #0 ${side}_driver driver ${side}_port ports ${side}_master masters
  if {[regexp {^\d+'[bh]([01])$} $net -> constant]} {
    set word [expr {$constant ? $::all_ones : 0}]
  } elseif {[info exists driver($net)]} {
    lassign $driver($net) cell pin
    set master $masters($cell)
    switch [describe_master $master] {
      logic {
        set arguments [list $::all_ones]
        foreach input [dict get $::master_outputs($master) $pin] {
          upvar #0 ${side}_pins pins
          if {![dict exists $pins($cell) $input]} {
            error "$side: $cell/$input is not connected"
          }
          lappend arguments [net_word $side [dict get $pins($cell) $input]]
        }
        set word [::cell_function::$master/$pin {*}$arguments]
      }
      register - gate {
        set word [name_word "register:[register_name $cell]:$pin"]
      }
      default {
        set word [name_word "block:[register_name $cell]:$pin"]
      }
    }
  } elseif {[info exists ports($net)]} {
    set port [lindex $ports($net) 0]
    if {[dict exists $::held_ports $port]} {
      set word [expr {[dict get $::held_ports $port] ? $::all_ones : 0}]
    } else {
      set word [name_word "port:$port"]
    }
  } else {
    error "$side: net $net has no driver"
  }
  set values($net) $word
  return $word
}

# Words at every endpoint: register and clock gate inputs, SRAM inputs and
# output ports, by a name that both netlists share
proc endpoint_words {side} {
  upvar #0 ${side}_master masters ${side}_pins pins ${side}_port ports
  set words [dict create]
  foreach cell [array names masters] {
    set master $masters($cell)
    set kind [describe_master $master]
    if {$kind eq "logic"} {
      continue
    }
    dict for {pin net} $pins($cell) {
      if {[is_output_pin $master $pin]} {
        continue
      }
      if {$kind eq "block"} {
        dict set words "block:[register_name $cell]:$pin" [list $cell $pin [net_word $side $net] $net]
      } elseif {[endpoint_pin $master $pin]} {
        dict set words "register:[register_name $cell]:$pin" [list $cell $pin [net_word $side $net] $net]
      }
    }
  }
  foreach net [array names ports] {
    lassign $ports($net) port direction
    if {$direction eq "OUTPUT"} {
      dict set words "port:$port" [list "" $port [net_word $side $net] $net]
    }
  }
  return $words
}

# Function classes: a word and its complement share one key
proc word_key {word} {
  if {$word & 1} {
    set word [expr {$::all_ones ^ $word}]
  }
  return [expr {$word % 2305843009213693951}]
}

proc rare_word {word} {
  set ones 0
  set rest $word
  # Counting stops once the word is known to be common both ways
  set limit $::rare_count
  while {$rest != 0 && $ones < $limit} {
    set rest [expr {$rest & ($rest - 1)}]
    incr ones
  }
  if {$ones < $limit} {
    return 1
  }
  set ones 0
  set rest [expr {$::all_ones ^ $word}]
  while {$rest != 0 && $ones < $limit} {
    set rest [expr {$rest & ($rest - 1)}]
    incr ones
  }
  return [expr {$ones < $limit}]
}
