# ============================================================================
# picture.tcl  Layout picture of a saved stage
# ============================================================================
# Run in OpenROAD with QT_QPA_PLATFORM=offscreen, from a DEF of the stage.

source [file dirname [info script]]/common/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------------
# What is shown
# ----------------------------------------------------------------------------
# placement: cells and macros, grid: the supply straps as well. Layers
# named in PICTURE_HIDE are left out, so that the top's M8 and M9 mesh can
# be taken off the slices and channels under it. Cells whose names match
# PICTURE_MARK, such as the spares, are drawn highlighted.
proc draw_picture {view width hidden marked path} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$view eq "grid"} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
  }
  foreach layer $hidden {
    gui::set_display_controls "Layers/$layer" visible false
  }
  if {$marked ne ""} {
    select -type Inst -name $marked -highlight 0
  }
  save_image -width $width $path
}

# The drawing needs the viewer, which runs the procedure and closes again
set view  [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "placement"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
set hidden [expr {[info exists ::env(PICTURE_HIDE)] ? $::env(PICTURE_HIDE) : {}}]
set marked [expr {[info exists ::env(PICTURE_MARK)] ? $::env(PICTURE_MARK) : {}}]
gui::show [list draw_picture $view $width $hidden $marked [file normalize $::env(PICTURE_PNG)]] false
