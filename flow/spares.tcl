set input pdn
source flow/load.tcl

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]

# Drives are x1, not the xp ones that DONT_USE_CELLS keeps out of the netlist.
# The kit has no MUX2: an AO22x1 with a spare INVx2 on its select makes one.
set mix {
  flop SDFHx1_ASAP7_75t_R 2
  nand NAND2x1_ASAP7_75t_R 2
  nor NOR2x1_ASAP7_75t_R 2
  inv INVx2_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 1
  aoi AOI22x1_ASAP7_75t_R 1
  oai OAI22x1_ASAP7_75t_R 1
  ao AO22x1_ASAP7_75t_R 1
  tie TIELOx1_ASAP7_75t_R 1
}
set cells {}
foreach {kind master_name count} $mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $kind $index $master [$master getWidth]]
  }
}

# cells over three rows
set cluster_rows 3
set layout [lrepeat $cluster_rows {}]
set row_widths [lrepeat $cluster_rows 0]
foreach cell [lsort -decreasing -integer -index 3 $cells] {
  set shortest 0
  for {set row 1} {$row < $cluster_rows} {incr row} {
    if {[lindex $row_widths $row] < [lindex $row_widths $shortest]} {
      set shortest $row
    }
  }
  lset layout $shortest [concat [lindex $layout $shortest] [list $cell]]
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $cell 3]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {$cluster_rows * $row_height}]

# nets
foreach port {clk_core scan_en} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: port $port has no net"
  }
}
set clock_net [[$block findBTerm clk_core] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]

# synthesized cell count
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getName] ne $::env(TAP_CELL_NAME)} {
    incr logic_cells
  }
}

# Macros keep 5 um clear, their 2 um halo and 3 um, and 8 um, a pin channel's
# width, on their pin edge, whose routes and hold buffers fan out from there.
set clearance [expr {round(5.0 * $dbu)}]
set pin_clearance [expr {round(8.0 * $dbu)}]
set zones {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_sum 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      incr pin_sum [expr {[$pin_box xMin] + [$pin_box xMax]}]
      incr pin_count
    }
  }
  set west $clearance
  set east $clearance
  if {$pin_count > 0 && $pin_sum < $pin_count * ([$box xMin] + [$box xMax])} {
    set west $pin_clearance
  } elseif {$pin_count > 0} {
    set east $pin_clearance
  }
  lappend zones [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $east}] [expr {[$box yMax] + $clearance}]]
}

# keep-out
set keepout_clearance [expr {round(2.0 * $dbu)}]
if {[llength [$block getBlockages]] == 0} {
  error "spares: no keep-out blockage in the block"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend zones [list [expr {[$box xMin] - $keepout_clearance}] [expr {[$box yMin] - $keepout_clearance}] \
    [expr {[$box xMax] + $keepout_clearance}] [expr {[$box yMax] + $keepout_clearance}]]
}

# rows and placed cells
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] [$row getOrient]]
}
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}

# row orients of a fitting cluster
proc cluster_orients {x y} {
  global zones segments occupied cluster_width cluster_height cluster_rows row_height site_width
  set right [expr {$x + $cluster_width}]
  set top [expr {$y + $cluster_height}]
  foreach zone $zones {
    lassign $zone zone_left zone_bottom zone_right zone_top
    if {$x < $zone_right && $right > $zone_left && $y < $zone_top && $top > $zone_bottom} {
      return {}
    }
  }
  set orients {}
  for {set row 0} {$row < $cluster_rows} {incr row} {
    set row_y [expr {$y + $row * $row_height}]
    if {![dict exists $segments $row_y]} {
      return {}
    }
    set orient ""
    foreach segment [dict get $segments $row_y] {
      lassign $segment left segment_right origin row_orient
      if {$x >= $left && $right <= $segment_right && ($x - $origin) % $site_width == 0} {
        set orient $row_orient
      }
    }
    if {$orient eq ""} {
      return {}
    }
    if {[dict exists $occupied $row_y]} {
      foreach span [dict get $occupied $row_y] {
        lassign $span left span_right
        if {$x < $span_right && $right > $left} {
          return {}
        }
      }
    }
    lappend orients $orient
  }
  return $orients
}

# One cluster per tile of a 16 x 8 grid whose centre is clear of macros and
# the keep-out, as near that centre as the tile allows.
set columns 16
set tile_rows 8
set tile_width [expr {[$core dx] / double($columns)}]
set tile_height [expr {[$core dy] / double($tile_rows)}]
set step [expr {4 * $site_width}]
set reach_x [expr {int(($tile_width - $cluster_width) / 2 / $step)}]
set reach_y [expr {int(($tile_height - $cluster_height) / 2 / $row_height)}]
set offsets {}
for {set i -$reach_x} {$i <= $reach_x} {incr i} {
  for {set j -$reach_y} {$j <= $reach_y} {incr j} {
    set dx [expr {$i * $step}]
    set dy [expr {$j * $row_height}]
    lappend offsets [list [expr {$dx * $dx + $dy * $dy}] $dx $dy]
  }
}
set offsets [lsort -integer -index 0 $offsets]

# cluster sites
set clusters {}
set covered 0
for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set centre_x [expr {round([$core xMin] + ($column + 0.5) * $tile_width)}]
    set centre_y [expr {round([$core yMin] + ($tile_row + 0.5) * $tile_height)}]
    set clear 1
    foreach zone $zones {
      lassign $zone zone_left zone_bottom zone_right zone_top
      if {$centre_x >= $zone_left && $centre_x < $zone_right && $centre_y >= $zone_bottom && $centre_y < $zone_top} {
        set clear 0
      }
    }
    if {!$clear} {
      incr covered
      continue
    }
    set base_x [expr {[$core xMin] + round(($centre_x - $cluster_width / 2 - [$core xMin]) / double($site_width)) * $site_width}]
    set base_y [expr {[$core yMin] + round(($centre_y - $cluster_height / 2 - [$core yMin]) / double($row_height)) * $row_height}]
    set name [format c%02dr%02d $column $tile_row]
    set found 0
    foreach offset $offsets {
      lassign $offset distance dx dy
      set x [expr {$base_x + $dx}]
      set y [expr {$base_y + $dy}]
      set orients [cluster_orients $x $y]
      if {[llength $orients] == $cluster_rows} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "spares: no room for cluster $name in its tile"
    }
    lappend clusters [list $name $x $y $orients]
  }
}

# spare cells and ties
set spares {}
foreach cluster $clusters {
  lassign $cluster name x y orients
  set low [odb::dbNet_create $block "spare_${name}_low"]
  set counts {}
  foreach {kind master_name count} $mix {
    dict set counts $kind 0
  }
  for {set row 0} {$row < $cluster_rows} {incr row} {
    set cursor $x
    set row_y [expr {$y + $row * $row_height}]
    foreach cell [lindex $layout $row] {
      lassign $cell kind index master width
      set inst [odb::dbInst_create $block $master "spare_${name}_${kind}_$index"]
      $inst setOrient [lindex $orients $row]
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus LOCKED
      set cursor [expr {$cursor + $width}]
      dict incr counts $kind
      lappend spares $inst
      if {$kind eq "tie"} {
        [$inst findITerm L] connect $low
      } elseif {$kind eq "flop"} {
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $scan_en_net
        [$inst findITerm CLK] connect $clock_net
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }
    }
  }
  puts [format "spares: %s at %8.3f %8.3f um, %d cells: %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [tcl::mathop::+ {*}[dict values $counts]] [join [dict values [dict map {kind count} $counts {string cat $count " " $kind}]] ", "]]
}

# supplies
if {[llength [$block getGlobalConnects]] == 0} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}
global_connect
set area 0.0
foreach inst $spares {
  foreach supply {VDD VSS} {
    set net [[$inst findITerm $supply] getNet]
    if {$net eq "NULL" || [$net getName] ne $supply} {
      error "spares: [$inst getName] $supply is not connected"
    }
  }
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# The logic spares are dont_touch, so that repair leaves them as placed, and an
# ECO clears it on the cells it takes. The flops stay free: scan stitching and
# the tree builder reconnect their pins, which dont_touch forbids (ODB-0370).
foreach inst $spares {
  if {![string match *_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# totals
puts [format "spares: %d grid tiles, %d under a macro or the keep-out" [expr {$columns * $tile_rows}] $covered]
puts [format "spares: %d cells, %.2f%% of the %d logic cells of synthesis" \
  [llength $spares] [expr {100.0 * [llength $spares] / $logic_cells}] $logic_cells]
puts [format "spares: %d cells in %d clusters, %.1f um2" [llength $spares] [llength $clusters] $area]

write_db $stage_dir/spares.odb

# The placement check runs on the fixed cells alone, once the database is
# written: the logic is unplaced until global placement, and the floorplan's
# tie cells sit on their unplaced loads.
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    odb::dbInst_destroy $inst
  }
}
check_placement -verbose
puts "spares: placement check passed on [llength [$block getInsts]] fixed cells"
