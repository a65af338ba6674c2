# ============================================================================
# spare_map.tcl  Synthesis of the B0 patch onto spare types
# ============================================================================

set patch     [lindex $argv 0]
set out       [lindex $argv 1]
set threshold [lindex $argv 2]
set budget    [lindex $argv 3]
set sdc       [lindex $argv 4]

set_thread_count 1
source flow/common/spares.tcl

# Libraries of the threshold that the unpacker's spares use
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set vt_name [dict get {R RVT L LVT SL SLVT} $threshold]
foreach group {INVBUF SIMPLE AO OA} {
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt_name}_SS_nldm_2*.lib*]] 0]
}

# Every cell but the spare types is barred
set spare_names [lmap {type cell} $spare_cells {expr {"${cell}_ASAP7_75t_$threshold"}}]
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_property $cell name]
  if {$name ni $spare_names} {
    lappend barred $name
  }
}
set_dont_use $barred

read_rtl -top b0_patch $patch
read_sdc $budget
read_sdc $sdc
synthesize
write_netlist -flat $out
report_results
