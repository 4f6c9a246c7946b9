# Comal-MXU layout picture

# settings of the level drawn, release 1.0's by default
set level comal_mxu
if {[info exists ::env(LAYOUT_LEVEL)] && $::env(LAYOUT_LEVEL) ne ""} {
  set level $::env(LAYOUT_LEVEL)
}
source [file join [file dirname [file dirname [file normalize [info script]]]] $level config.tcl]

# design from its DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros without the supply grid, taps and end caps
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# the whole die; a session without a window needs the area given
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
save_image -resolution $resolution \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $::env(PICTURE_FILE)
