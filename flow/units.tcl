set start [clock milliseconds]
set db [odb::dbDatabase_create]
odb::read_db $db $::env(UNITS_ODB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

# units, legend text and palette entry
set units {
  parser   "parser"               1
  staging  "staging buffer"      10
  guard    "guard checker"       11
  cmdq     "command queue"       16
  nstable  "namespace table"     12
  tweak    "tweak unit"          15
  context  "context store"        3
  injector "injector"            13
  stage0   "ring stage 0"         7
  stage1   "ring stage 1"        28
  stage2   "ring stage 2"        25
  stage3   "ring stage 3"        17
  stage4   "ring stage 4"         0
  keys     "key stores"          18
  ring     "ring shared"         19
  egress   "egress assembler"     5
  fifo     "egress FIFO"         14
  status   "status unit"          2
  spares   "spare cells"         26
  reset    "reset synchronizers" 23
  clock    "clock tree"           6
  other    "unattributed"         8
}
set tops {
  u_parser parser u_staging staging u_guard guard u_cmdq cmdq
  u_nstable nstable u_tweak tweak u_context context u_injector injector
  u_ring ring u_egress egress u_fifo fifo u_status status
  u_core_reset reset u_media_reset reset u_media_ready_sync reset
}

# registers and macros by name
set cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    continue
  }
  set id [$inst getId]
  set handle($id) $inst
  lappend cells $id
  set name [$inst getName]
  if {[string match spare_* $name]} {
    set unit($id) spares
  } elseif {[regexp {^u_ring\.u_stage[0-9]+\.u_keys\.} $name]} {
    set unit($id) keys
  } elseif {[regexp {^u_ring\.u_stage([0-9]+)\.} $name -> stage]} {
    set unit($id) stage$stage
  } elseif {[regexp {^([^.]+)\.} $name -> top] && [dict exists $tops $top]} {
    set unit($id) [dict get $tops $top]
  }
}

# fan-out and fan-in, clock tree
set clocked {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set drivers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getId]
    } else {
      lappend sinks [[$iterm getInst] getId]
    }
  }
  if {$type eq "CLOCK"} {
    foreach driver $drivers {
      if {![info exists unit($driver)]} {
        set unit($driver) clock
      }
    }
    lappend clocked {*}$sinks
    continue
  }
  foreach driver $drivers {
    lappend fanout($driver) {*}$sinks
  }
  foreach sink $sinks {
    lappend fanin($sink) {*}$drivers
  }
}

# clock loads that drive nothing
foreach id $clocked {
  if {![info exists unit($id)] && ![info exists fanout($id)]} {
    set unit($id) clock
  }
}

proc vote {ids} {
  global unit
  set votes {}
  foreach id $ids {
    if {[info exists unit($id)] && $unit($id) ni {"" clock}} {
      dict incr votes $unit($id)
    }
  }
  set best ""
  set most 0
  dict for {name count} $votes {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  return $best
}

# forward through unnamed cells to the first register or macro
set open {}
foreach id $cells {
  if {![info exists unit($id)]} {
    lappend open $id
    set waiting($id) 0
    if {![info exists fanout($id)]} {
      set fanout($id) {}
    }
  }
}
foreach id $open {
  set fanout($id) [lsort -integer -unique $fanout($id)]
  foreach sink $fanout($id) {
    if {[info exists waiting($sink)]} {
      incr waiting($id)
      lappend parents($sink) $id
    }
  }
}
set queue {}
foreach id $open {
  if {$waiting($id) == 0} {
    lappend queue $id
  }
}
for {set head 0} {$head < [llength $queue]} {incr head} {
  set id [lindex $queue $head]
  set unit($id) [vote $fanout($id)]
  if {[info exists parents($id)]} {
    foreach parent $parents($id) {
      if {[incr waiting($parent) -1] == 0} {
        lappend queue $parent
      }
    }
  }
}

# cells on loops, then fan-in for cells that reach no register
foreach id $open {
  if {![info exists unit($id)]} {
    set unit($id) [vote $fanout($id)]
  }
}
set left {}
foreach id $open {
  if {$unit($id) eq ""} {
    lappend left $id
  }
}
while {[llength $left] > 0} {
  set next {}
  foreach id $left {
    if {[info exists fanin($id)]} {
      set unit($id) [vote $fanin($id)]
    }
    if {$unit($id) eq ""} {
      lappend next $id
    }
  }
  if {[llength $next] == [llength $left]} {
    break
  }
  set left $next
}
foreach id $left {
  set unit($id) other
}
puts [format "attributed %d cells, %d by connectivity, in %.1f s" [llength $cells] \
  [llength $open] [expr {([clock milliseconds] - $start) / 1000.0}]]

# instance units, physical-only cells as 'physical'
# The names drop the backslashes that odb keeps before the brackets of names
# made in the flow, so that they read as in the netlist and power reports.
if {[info exists ::env(UNITS_TSV)]} {
  set out [open $::env(UNITS_TSV) w]
  puts $out "instance\tunit"
  foreach inst [$block getInsts] {
    set id [$inst getId]
    set label [expr {[info exists unit($id)] ? $unit($id) : "physical"}]
    puts $out "[string map {\\ {}} [$inst getName]]\t$label"
  }
  close $out
}

# placement table
foreach id $cells {
  set box [$handle($id) getBBox]
  set name $unit($id)
  lappend xs($name) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend ys($name) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  if {[info exists areas($name)]} {
    set areas($name) [expr {$areas($name) + $area}]
  } else {
    set areas($name) $area
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# centroid and the 5 to 95 percent range of cell centres, in um
puts [format "%-20s %7s %10s %7s %7s   %7s %7s %7s %7s" unit cells "area um2" x y x5 y5 x95 y95]
foreach {name legend entry} $units {
  if {![info exists xs($name)]} {
    continue
  }
  set count [llength $xs($name)]
  set low [expr {int(floor(0.05 * ($count - 1)))}]
  set high [expr {int(ceil(0.95 * ($count - 1)))}]
  set xsorted [lsort -real $xs($name)]
  set ysorted [lsort -real $ys($name)]
  puts [format "%-20s %7d %10.1f %7.1f %7.1f   %7.1f %7.1f %7.1f %7.1f" $legend $count $areas($name) \
    [mean $xs($name)] [mean $ys($name)] [lindex $xsorted $low] [lindex $ysorted $low] \
    [lindex $xsorted $high] [lindex $ysorted $high]]
}

# The GUI colours modules in creation order from a fixed palette, with the
# top module first, so every palette entry up to the last one used gets a
# module and the unit on entry 0 stays in the top module. Welltap and filler
# cells cannot join a module and are not drawn in the module view.
set palette {
  #ff0000 #ff8c00 #ffd700 #00ff00 #9400d3 #00fa9a #dc143c #00ffff #00bfff #0000ff
  #adff2f #da70d6 #ff00ff #1e90ff #fa8072 #b0e0e6 #ff1493 #7b68ee #fffacd #ffb6c1
  #556b2f #8b4513 #483d8b #008000 #3cb371 #b8860b #008b8b #00008b #32cd32 #800080
  #b03060
}
set last 0
foreach {name legend entry} $units {
  set owner($entry) $name
  set last [expr {max($last, $entry)}]
}
for {set entry 1} {$entry <= $last} {incr entry} {
  if {[info exists owner($entry)]} {
    set module($owner($entry)) [odb::dbModule_create $block $owner($entry)]
  } else {
    odb::dbModule_create $block spare$entry
  }
}
# The spare cells are dont_touch, which forbids a change of module; this
# copy of the database is only drawn.
foreach id $cells {
  if {[info exists module($unit($id))]} {
    $handle($id) setDoNotTouch false
    $module($unit($id)) addInst $handle($id)
  }
}

# reload so that the GUI sees the modules
set scratch [file rootname $::env(UNITS_PNG)].odb
odb::write_db $db $scratch
odb::dbDatabase_destroy $db
read_db $scratch
file delete $scratch

set block [ord::get_db_block]
set die [$block getDieArea]
set x0 [ord::dbu_to_microns [$die xMin]]
set y0 [ord::dbu_to_microns [$die yMin]]
set x1 [ord::dbu_to_microns [$die xMax]]
set y1 [ord::dbu_to_microns [$die yMax]]

gui::clear_highlights -1
gui::clear_selections
gui::fit

# cells and macros in their unit colours, without routing
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Module view" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# legend to the right of the die
set shown {}
foreach {name legend entry} $units {
  if {[info exists xs($name)]} {
    lappend shown $legend $entry
  }
}
set step [expr {($y1 - $y0) / ([llength $shown] / 2 + 1)}]
set y [expr {$y1 - $step}]
puts [format "%-20s %s" unit colour]
foreach {legend entry} $shown {
  set colour [lindex $palette $entry]
  gui::add_label [expr {$x1 + 0.03 * ($x1 - $x0)}] $y $legend "left center" $colour 12
  puts [format "%-20s %s" $legend $colour]
  set y [expr {$y - $step}]
}

save_image -area [list $x0 $y0 [expr {$x1 + 0.3 * ($x1 - $x0)}] $y1] -width 1280 $::env(UNITS_PNG)
