read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spare cells and nets of the change
if {![file readable $::env(ECO_CHANGE)]} {
  error "picture: cannot read $::env(ECO_CHANGE)"
}
set file [open $::env(ECO_CHANGE)]
set lines [split [read $file] \n]
close $file
set used {}
set nets {}
foreach line $lines {
  if {[regexp {^\s*spare\s+(\S+)\s*(\S*)\s*(\S*)} $line -> name kind cluster]} {
    if {[$block findInst $name] eq "NULL"} {
      error "picture: no instance $name in $::env(PICTURE_ODB)"
    }
    lappend used $name
    set group($name) [expr {$cluster ne "" ? $cluster : [lindex [split $name _] 1]}]
  } elseif {[regexp {^\s*net\s+(\S+)} $line -> name]} {
    # odb keeps the backslashes before brackets only on nets made in the
    # flow, not on port nets, so both spellings are tried.
    set net NULL
    foreach spelling [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
      set net [$block findNet $spelling]
      if {$net ne "NULL"} {
        break
      }
    }
    if {$net eq "NULL"} {
      error "picture: no net $name in $::env(PICTURE_ODB)"
    }
    lappend nets [$net getName]
  }
}
if {[llength $used] + [llength $nets] == 0} {
  error "picture: no spare cell or net in $::env(ECO_CHANGE)"
}

# window around the cells and the wires
set xs {}
set ys {}
foreach name $used {
  set box [[$block findInst $name] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
foreach name $nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set box [$net getTermBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    continue
  }
  set walk [odb::dbWirePathItr]
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $segment]} {
      set box [$segment cget -shape]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
}
set margin [expr {8 * $dbu}]
set x0 [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$xs] - $margin}]]
set y0 [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$ys] - $margin}]]
set x1 [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] + $margin}]]
set y1 [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

gui::clear_highlights -1
gui::clear_selections
gui::clear_labels
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# layout in grey under the change
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/[$layer getName]" color #202020
  }
}

# used spares, wires of the change, other spares
foreach name $used {
  gui::highlight_inst $name 0
}
foreach name $nets {
  gui::highlight_net $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && $name ni $used} {
    gui::highlight_inst $name 7
  }
}

# cluster names beside the used spares
foreach name $used {
  set box [[$block findInst $name] getBBox]
  set cluster $group($name)
  if {![info exists right($cluster)] || [$box xMax] > $right($cluster)} {
    set right($cluster) [$box xMax]
    set middle($cluster) [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
foreach cluster [array names right] {
  gui::add_label [ord::dbu_to_microns [expr {$right($cluster) + 2 * $dbu}]] [ord::dbu_to_microns $middle($cluster)] \
    $cluster "left center" #00ff00 11
}

# legend in a strip above the window
set strip [expr {0.08 * ($y1 - $y0)}]
set third [expr {($x1 - $x0) / 3}]
set y [expr {$y1 + $strip / 2}]
gui::add_label [expr {$x0 + 0.02 * $third}] $y "used spare cells ([llength $used])" "left center" #00ff00 12
gui::add_label [expr {$x0 + 1.02 * $third}] $y "wires of the change's nets ([llength $nets])" "left center" #ffff00 12
gui::add_label [expr {$x0 + 2.02 * $third}] $y "unused spare cells" "left center" #6060ff 12

save_image -area [list $x0 $y0 $x1 [expr {$y1 + $strip}]] -width 1000 $::env(PICTURE_PNG)
