#!/usr/bin/env tclsh
# ============================================================================
# b0_cell_diff.tcl  Cells that differ between A0 and B0 unpackers
# ============================================================================

set root  [pwd]
set limit 200
set patch eco/b0_code7_flat.patch
set work  build/decoder/b0_cell_diff

foreach {option value} $argv {
  switch -- $option {
    -limit  { set limit $value }
    -patch  { set patch $value }
    -work   { set work $value }
    default {
      puts stderr "b0_cell_diff: unknown option $option"
      exit 2
    }
  }
}

proc fail {message} {
  puts stderr "b0_cell_diff: FAIL: $message"
  exit 1
}

# ============================================================================
# Copies of the RTL
# ============================================================================

set work [file normalize $work]
file delete -force $work
file mkdir $work/a0/rtl $work/b0/rtl

set sources {tdu_pkg.sv tdu_code_length.sv tdu_unpacker.sv}
foreach build {a0 b0} {
  foreach source $sources {
    if {![file exists $root/rtl/$source]} {
      fail "rtl/$source is missing"
    }
    file copy $root/rtl/$source $work/$build/rtl/$source
  }
}

if {![file exists $root/$patch]} {
  fail "$patch is missing"
}
if {[catch {exec patch -p1 --batch --forward -d $work/b0 -i [file normalize $root/$patch]} message]} {
  fail "$patch does not apply: $message"
}
puts [string trim $message]

# ============================================================================
# Synthesis at the slow corner
# ============================================================================

# Both builds are flat, and every register keeps its source name, so that
# registers pair up by name.

set platform /opt/orfs/flow/platforms/asap7
if {[info exists env(PLATFORM_DIR)]} {
  set platform $env(PLATFORM_DIR)
}
set libraries [list \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz]
set period_ps 938
set threads   4

foreach library $libraries {
  if {![file exists $library]} {
    fail "$library is missing"
  }
}

proc synthesize_unpacker {folder} {
  global libraries period_ps threads
  set script [open $folder/synth.tcl w]
  foreach library $libraries {
    puts $script "read_liberty $library"
  }
  puts $script "set_dont_use {SDF* ICG* DFFL* DFFASR* DHL* DLL* DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7*}"
  puts $script "set_thread_count $threads"
  puts $script "read_rtl -top tdu_unpacker {rtl/tdu_pkg.sv rtl/tdu_code_length.sv rtl/tdu_unpacker.sv}"
  puts $script "set_design_rules -same_polarity"
  puts $script "set_register_policy keep"
  puts $script "set_keep_registers"
  puts $script "synthesize -period $period_ps"
  puts $script "report_results"
  puts $script "write_netlist unpacker.v"
  close $script
  set here [pwd]
  cd $folder
  set status [catch {exec gatesyn synth.tcl >& synth.log}]
  cd $here
  if {$status} {
    fail "synthesis in $folder failed, see $folder/synth.log"
  }
  if {![file exists $folder/unpacker.v]} {
    fail "synthesis in $folder wrote no netlist"
  }
}

synthesize_unpacker $work/a0
synthesize_unpacker $work/b0

# ============================================================================
# Cell functions from Liberty
# ============================================================================

# Output pins of a cell as {pin function}; registers are marked apart
set cell_outputs [dict create]
set sequential   [dict create]

proc read_liberty_cells {library} {
  global cell_outputs sequential
  if {[string match *.gz $library]} {
    set text [exec gzip -dc $library]
  } else {
    set channel [open $library]
    set text [read $channel]
    close $channel
  }
  set cell ""
  set pin  ""
  foreach line [split $text \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell $name
      set pin  ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*(ff|latch)\s*\(} $line] && $cell ne ""} {
      dict set sequential $cell 1
    } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function] && $cell ne "" && $pin ne ""} {
      dict lappend cell_outputs $cell [list $pin $function]
    }
  }
}

foreach library $libraries {
  read_liberty_cells $library
}

# Sum of products as {constant 0|1} or {terms {{input negated} ..} ..}
proc parse_function {cell text} {
  set text [string map {( "" ) "" " " ""} $text]
  if {$text eq "0" || $text eq "1"} {
    return [list constant $text]
  }
  set terms {}
  foreach term [split $text +] {
    set factors {}
    foreach factor [split $term *] {
      if {![regexp {^(!?)([A-Za-z][A-Za-z0-9_]*)$} $factor -> bang input]} {
        fail "$cell: unparsed function $text"
      }
      lappend factors [list $input [expr {$bang eq "!"}]]
    }
    lappend terms $factors
  }
  return [list terms $terms]
}

proc cell_function {type} {
  regsub {x[0-9]+(p[0-9]+)?(DC)?_ASAP7.*$} $type {} function
  return $function
}

proc output_pins {type} {
  set pins {}
  foreach entry [dict get $::cell_outputs $type] {
    lappend pins [lindex $entry 0]
  }
  return $pins
}

# ============================================================================
# Netlist reader
# ============================================================================

# A dict of cells (name -> {type pins}), aliases (net -> net) and drivers
# (net -> {cell pin})
proc read_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text

  set cells [dict create]
  set alias [dict create]
  foreach statement [split $text \;] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    regsub {^endmodule\M\s*} $statement {} statement
    if {$statement eq "" || [regexp {^(module|input|output|inout|wire)\M} $statement]} {
      continue
    }
    if {[regexp {^assign (\\\S+ |\S+) ?= ?(\\\S+ |\S+)$} $statement -> left right]} {
      dict set alias [string trim $left] [string trim $right]
      continue
    }
    if {![regexp {^(\S+) (\\\S+ |\S+) ?\((.*)\)$} $statement -> type name body]} {
      fail "$file: unparsed statement: [string range $statement 0 120]"
    }
    set name [string trim $name]
    set pins [dict create]
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*((?:\\\S+ |[^()\s]+))\s*\)} $body] {
      dict set pins $pin [string trim $net]
    }
    if {[dict size $pins] == 0} {
      fail "$file: instance $name has no pins"
    }
    if {![dict exists $::cell_outputs $type]} {
      fail "$file: cell type $type is not in the libraries"
    }
    dict set cells $name [list $type $pins]
  }

  set driver [dict create]
  dict for {cell entry} $cells {
    lassign $entry type pins
    foreach pin [output_pins $type] {
      if {[dict exists $pins $pin]} {
        dict set driver [dict get $pins $pin] [list $cell $pin]
      }
    }
  }
  if {[dict size $cells] == 0} {
    fail "$file holds no cells"
  }
  return [dict create cells $cells alias $alias driver $driver]
}

proc register_name {name} {
  regsub {^\\} $name {} name
  regsub {\$.*$} $name {} name
  return $name
}

# ============================================================================
# Functions by simulation
# ============================================================================

# Every register output and input port carries the same random word in both
# netlists, drawn from its name, and every net is evaluated on all the
# patterns at once.
set patterns 8192
set all_ones [expr {(1 << $patterns) - 1}]

proc name_seed {name} {
  set hash 2166136261
  foreach character [split $name ""] {
    set hash [expr {(($hash ^ [scan $character %c]) * 16777619) & 0x7fffffff}]
  }
  return [expr {$hash == 0 ? 1 : $hash}]
}

proc random_word {name} {
  global patterns all_ones
  expr {srand([name_seed $name])}
  set word 0
  for {set bit 0} {$bit < $patterns} {incr bit 30} {
    set word [expr {$word | (int(rand() * 1073741824.0) << $bit)}]
  }
  return [expr {$word & $all_ones}]
}

# A function and its complement share one number
set form_number [dict create]

proc form_of {word} {
  global all_ones form_number
  if {$word & 1} {
    set word [expr {~$word & $all_ones}]
  }
  if {![dict exists $form_number $word]} {
    dict set form_number $word [dict size $form_number]
  }
  return [dict get $form_number $word]
}

proc net_value {build net} {
  upvar #0 values_$build values netlist_$build netlist
  if {[dict exists $values $net]} {
    return [dict get $values $net]
  }
  if {[regexp {^\d+'[bh]([01])$} $net -> constant]} {
    set value [expr {$constant ? $::all_ones : 0}]
  } elseif {[dict exists $netlist alias $net]} {
    set value [net_value $build [dict get $netlist alias $net]]
  } elseif {[dict exists $netlist driver $net]} {
    lassign [dict get $netlist driver $net] cell pin
    set value [pin_value $build $cell $pin]
  } else {
    set value [random_word "port:$net"]
  }
  dict set values $net $value
  return $value
}

proc pin_value {build cell pin} {
  upvar #0 netlist_$build netlist
  lassign [dict get $netlist cells $cell] type pins
  if {[dict exists $::sequential $type]} {
    return [random_word "register:[register_name $cell]:$pin"]
  }
  foreach entry [dict get $::cell_outputs $type] {
    if {[lindex $entry 0] eq $pin} {
      lassign [parse_function $type [lindex $entry 1]] kind body
    }
  }
  if {$kind eq "constant"} {
    return [expr {$body ? $::all_ones : 0}]
  }
  set result 0
  foreach term $body {
    set product $::all_ones
    foreach factor $term {
      lassign $factor input negated
      if {![dict exists $pins $input]} {
        fail "$cell: input $input is not connected"
      }
      set value [net_value $build [dict get $pins $input]]
      if {$negated} {
        set value [expr {~$value & $::all_ones}]
      }
      set product [expr {$product & $value}]
    }
    set result [expr {$result | $product}]
  }
  return $result
}

proc net_forms {build} {
  upvar #0 netlist_$build netlist values_$build values
  set values [dict create]
  set forms  [dict create]
  dict for {cell entry} [dict get $netlist cells] {
    lassign $entry type pins
    dict for {pin net} $pins {
      if {$pin ne "CLK"} {
        dict set forms [form_of [net_value $build $net]] 1
      }
    }
  }
  return $forms
}

# ============================================================================
# Net correspondence and cell keys
# ============================================================================

# Ports, register outputs and kept source names correspond by name
proc named_class {build net} {
  upvar #0 netlist_$build netlist
  if {[regexp {^\d+'[bh]([01])$} $net -> constant]} {
    return "constant:$constant"
  }
  if {![dict exists $netlist driver $net]} {
    return "port:$net"
  }
  lassign [dict get $netlist driver $net] cell pin
  if {[dict exists $::sequential [lindex [dict get $netlist cells $cell] 0]]} {
    return "register:[register_name $cell]:$pin"
  }
  if {![regexp {^_[0-9]+_$} $net]} {
    return "name:$net"
  }
  return ""
}

# Pins of one letter (A1, A2) are interchangeable, and so are such groups, in
# the gate families listed.
proc key_of {type groups} {
  set inputs {}
  if {[regexp {^(AND|NAND|OR|NOR|XOR|XNOR|AO|OA|AOI|OAI|FA|MAJ|MAJI)[0-9]*$} [cell_function $type]]} {
    dict for {letter classes} $groups {
      lappend inputs [lsort $classes]
    }
    set inputs [lsort $inputs]
  } else {
    dict for {letter classes} $groups {
      lappend inputs [list $letter $classes]
    }
  }
  return "$type $inputs"
}

proc input_groups {build cell class_command} {
  upvar #0 netlist_$build netlist
  lassign [dict get $netlist cells $cell] type pins
  set groups [dict create]
  foreach pin [lsort [dict keys $pins]] {
    if {$pin in [output_pins $type]} {
      continue
    }
    regexp {^([A-Z]+)} $pin -> letter
    dict lappend groups $letter [{*}$class_command $build [dict get $pins $pin]]
  }
  return $groups
}

proc resolve {build net} {
  upvar #0 netlist_$build netlist
  while {[dict exists $netlist alias $net]} {
    set net [dict get $netlist alias $net]
  }
  return $net
}

# First pass: structure alone, from the named nets forward
proc structural_class {build net} {
  upvar #0 structural_$build memo netlist_$build netlist
  set net [resolve $build $net]
  if {[dict exists $memo $net]} {
    return [dict get $memo $net]
  }
  set class [named_class $build $net]
  if {$class eq ""} {
    lassign [dict get $netlist driver $net] cell pin
    set class "cell:[structural_key $build $cell]:$pin"
  }
  dict set memo $net $class
  return $class
}

proc structural_key {build cell} {
  upvar #0 netlist_$build netlist
  set type [lindex [dict get $netlist cells $cell] 0]
  if {[dict exists $::sequential $type]} {
    return "$type [register_name $cell]"
  }
  return [key_of $type [input_groups $build $cell structural_class]]
}

# Second pass: a net keeps its structural class where the other netlist has
# the same driver, and else goes by its function where the other netlist
# computes it.
proc net_class {build net} {
  upvar #0 classes_$build memo netlist_$build netlist
  upvar #0 other_structure other_structure other_forms other_forms
  set net [resolve $build $net]
  if {[dict exists $memo $net]} {
    return [dict get $memo $net]
  }
  set class [named_class $build $net]
  if {$class eq ""} {
    lassign [dict get $netlist driver $net] cell pin
    set structural [structural_key $build $cell]
    set form [form_of [net_value $build $net]]
    if {[dict exists $other_structure $structural]} {
      set class "cell:$structural:$pin"
    } elseif {[dict exists $other_forms $form]} {
      set class "function:$form"
    } else {
      set class "cell:[cell_key $build $cell]:$pin"
    }
  }
  dict set memo $net $class
  return $class
}

proc cell_key {build cell} {
  upvar #0 netlist_$build netlist
  set type [lindex [dict get $netlist cells $cell] 0]
  if {[dict exists $::sequential $type]} {
    return "$type [register_name $cell]"
  }
  return [key_of $type [input_groups $build $cell net_class]]
}

proc structural_keys {build} {
  upvar #0 netlist_$build netlist structural_$build memo
  set memo [dict create]
  set keys [dict create]
  dict for {cell entry} [dict get $netlist cells] {
    dict set keys [structural_key $build $cell] 1
  }
  return $keys
}

# Each cell as {type key forms}: its structural key and the functions at its
# outputs
proc cell_entries {build} {
  upvar #0 netlist_$build netlist classes_$build classes
  set classes [dict create]
  set entries [dict create]
  dict for {cell entry} [dict get $netlist cells] {
    lassign $entry type pins
    set forms {}
    foreach pin [output_pins $type] {
      if {[dict exists $pins $pin] && ![dict exists $::sequential $type]} {
        lappend forms [form_of [net_value $build [dict get $pins $pin]]]
      }
    }
    dict set entries $cell [list $type [cell_key $build $cell] $forms]
  }
  return $entries
}

# Endpoints are register inputs, output ports and kept source names. The
# cells behind an endpoint whose function is the same in both netlists form
# the common logic.
proc endpoint_values {build} {
  upvar #0 netlist_$build netlist
  set values [dict create]
  dict for {cell entry} [dict get $netlist cells] {
    lassign $entry type pins
    if {[dict exists $::sequential $type]} {
      dict for {pin net} $pins {
        if {$pin ni [output_pins $type] && $pin ne "CLK"} {
          dict set values "register:[register_name $cell]:$pin" [form_of [net_value $build $net]]
        }
      }
    }
  }
  dict for {net driver} [dict get $netlist driver] {
    if {![regexp {^_[0-9]+_$} $net]} {
      dict set values "net:$net" [form_of [net_value $build $net]]
    }
  }
  return $values
}

proc common_logic {build other_endpoints} {
  upvar #0 netlist_$build netlist
  set queue {}
  dict for {endpoint form} [endpoint_values $build] {
    if {[dict exists $other_endpoints $endpoint] && [dict get $other_endpoints $endpoint] == $form} {
      if {[string match net:* $endpoint]} {
        lappend queue [list net [string range $endpoint 4 end]]
      } else {
        regexp {^register:(.*):([^:]*)$} $endpoint -> name pin
        lappend queue [list register [list $name $pin]]
      }
    }
  }
  set register_input [dict create]
  dict for {cell entry} [dict get $netlist cells] {
    lassign $entry type pins
    if {[dict exists $::sequential $type]} {
      dict for {pin net} $pins {
        dict set register_input [list [register_name $cell] $pin] $net
      }
    }
  }
  set common [dict create]
  while {[llength $queue] > 0} {
    set item  [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    lassign $item kind name
    if {$kind eq "register"} {
      set net [resolve $build [dict get $register_input $name]]
    } else {
      set net [resolve $build $name]
    }
    if {![dict exists $netlist driver $net]} {
      continue
    }
    set cell [lindex [dict get $netlist driver $net] 0]
    lassign [dict get $netlist cells $cell] type pins
    if {[dict exists $common $cell] || [dict exists $::sequential $type]} {
      continue
    }
    dict set common $cell 1
    dict for {pin input} $pins {
      if {$pin ni [output_pins $type]} {
        lappend queue [list net $input]
      }
    }
  }
  return $common
}

# A cell is common when it is in the common logic, when the other netlist
# computes every one of its output functions, or when the other netlist
# holds a cell with the same key. Registers need the key.
proc differing_cells {entries common other_entries other_forms} {
  set other_keys [dict create]
  dict for {cell entry} $other_entries {
    dict incr other_keys [lindex $entry 1]
  }
  set count [dict create]
  dict for {cell entry} $entries {
    lassign $entry type key forms
    if {[dict exists $common $cell]} {
      continue
    }
    if {[llength $forms] > 0} {
      set computed 1
      foreach form $forms {
        if {![dict exists $other_forms $form]} {
          set computed 0
        }
      }
      if {$computed} {
        continue
      }
    }
    if {[dict exists $other_keys $key] && [dict get $other_keys $key] > 0} {
      dict incr other_keys $key -1
      continue
    }
    dict incr count $type
  }
  return $count
}

# ============================================================================
# Comparison
# ============================================================================

# A cell is common when it lies behind an endpoint (register input, output
# port or kept net) whose function is the same in both netlists, when the
# other netlist already computes each function at its outputs, or when the
# other netlist has a cell of the same type and drive strength whose inputs
# connect to corresponding nets. Functions are of the ports and register
# outputs, judged on 8192 random patterns, a function and its complement
# alike. Nets correspond when they are the same port, register output or
# kept net, or carry a function found in both netlists. The differing cells
# are counted both ways, so a rebuilt cell counts once as removed and once
# as added.

set netlist_a0 [read_netlist $work/a0/unpacker.v]
set netlist_b0 [read_netlist $work/b0/unpacker.v]
set forms_a0   [net_forms a0]
set forms_b0   [net_forms b0]
set structure_a0 [structural_keys a0]
set structure_b0 [structural_keys b0]

set other_structure $structure_b0
set other_forms     $forms_b0
set entries_a0      [cell_entries a0]
set other_structure $structure_a0
set other_forms     $forms_a0
set entries_b0      [cell_entries b0]

proc total {count} {
  set sum 0
  dict for {type number} $count {
    incr sum $number
  }
  return $sum
}

set common_a0   [common_logic a0 [endpoint_values b0]]
set common_b0   [common_logic b0 [endpoint_values a0]]
set removed     [differing_cells $entries_a0 $common_a0 $entries_b0 $forms_b0]
set added       [differing_cells $entries_b0 $common_b0 $entries_a0 $forms_a0]
set cells_a0    [dict size [dict get $netlist_a0 cells]]
set cells_b0    [dict size [dict get $netlist_b0 cells]]
set removed_sum [total $removed]
set added_sum   [total $added]
set differing   [expr {$removed_sum + $added_sum}]

puts [format "%-22s %6d" "A0 unpacker cells" $cells_a0]
puts [format "%-22s %6d" "B0 unpacker cells" $cells_b0]
puts [format "%-22s %6d" "Common cells" [expr {$cells_a0 - $removed_sum}]]
puts [format "%-22s %6d" "Removed from A0" $removed_sum]
puts [format "%-22s %6d" "Added in B0" $added_sum]
puts [format "%-22s %6d   (limit %d)" "Differing cells" $differing $limit]
puts ""
puts [format "%-28s %8s %8s" "Cell type" "Removed" "Added"]
foreach type [lsort -unique [concat [dict keys $removed] [dict keys $added]]] {
  set gone [expr {[dict exists $removed $type] ? [dict get $removed $type] : 0}]
  set new  [expr {[dict exists $added $type] ? [dict get $added $type] : 0}]
  puts [format "%-28s %8d %8d" $type $gone $new]
}

if {$differing > $limit} {
  fail "$differing differing cells, over the limit of $limit"
}
puts "b0_cell_diff: PASS: $differing differing cells, limit $limit"
exit 0
