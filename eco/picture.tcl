# Picture of the escape ECO on the final layout: the ten escape cells
# and their nets highlighted over the placed cells, with the other nets'
# wires hidden, in a window around them.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match eco_escape_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {[llength $xs] == 0} {
  error "picture: no escape cell in $::env(PICTURE_ODB)"
}
set margin [expr {8 * [$block getDbUnitsPerMicron]}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {ord::dbu_to_microns $value}]

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
select -type Inst -name "eco_escape_*" -highlight 0
select -type Net -name "eco_escape_*" -highlight 1
gui::clear_selections

save_image -area $area -width 1000 $::env(PICTURE_PNG)
