# ============================================================================
# top_gds.tcl  Routed A0 top with the B0 slice layout to GDS
# ============================================================================

if {[llength $argv] != 4} {
  error "usage: tclsh top_gds.tcl TOP.def SLICE.lef SLICE.gds OUT.gds"
}
lassign $argv def_file slice_lef slice_gds out_file

set common_dir [file normalize [file dirname [info script]]/../common]
source $common_dir/kit.tcl
source $common_dir/settings.tcl

# Streamed as the top's final stage streams it. The slice's GDS carries its
# SRAMs as empty cells, as the slice's sign-off takes them.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python $common_dir/merge_gds.py --def $def_file --tech $kit_layer_tech \
  --lef $tech_lef {*}$cell_lefs {*}$sram_lefs $slice_lef --gds {*}$kit_gds $slice_gds \
  --empty {fakeram7_.*} --out $out_file]
