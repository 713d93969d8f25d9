set input synth
source flow/load.tcl

set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# area of cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline is fixed at the freeze's: 313.2 um x 156.6 um (49,047 um2), set
# by 52% utilization of the first synthesis, with four rows of margin. The
# specification's die-area goal is 49,050 um2 at most, so a later synthesis
# changes the utilization, not the outline.
set width 313.2
set height 156.6
set margin [expr {4 * $row_height}]
if {$width * $height > 49050} {
  error "floorplan: die [expr {$width * $height}] um2 exceeds the 49,050 um2 goal"
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl

set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2, utilization %.1f%%" \
  $width $height $core_um2 [expr {100 * ($cell_area + $macro_area) / $core_um2}]]

# fuse-bank keep-out, rounded outwards to sites and rows
set keepout_x [expr {$margin + floor((0.8 * $width - $margin) / $site_width + 1e-9) * $site_width}]
set keepout_y [expr {$margin + floor((0.75 * $height - $margin) / $row_height + 1e-9) * $row_height}]
set keepout [list $keepout_x $keepout_y $width $height]
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f" {*}$keepout]
create_blockage -region $keepout

foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    {*}[lmap value $keepout {expr {round($value * $dbu)}}]
}

# Rows are cut one row below the keep-out too, because the top rail of that
# row would reach into the keep-out by half its width.
set keepout_left [expr {round($keepout_x * $dbu)}]
set keepout_bottom [expr {round(($keepout_y - $row_height) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($keepout_left - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

# pins by side
proc bus_pins {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# Egress pins go between the key-store row and the keep-out, status pins west
# of that row. The row is ten macros and five 8 um channels (macros.tcl).
set key_master [[$block findInst u_ring.u_stage0.u_keys.u_ram_lo.u_macro] getMaster]
set key_row_length [expr {10 * [$key_master getWidth] / double($dbu) + 5 * 8.0}]
set east_floor [expr {$margin + [$key_master getHeight] / double($dbu) + 4.0}]
set east_limit [expr {$keepout_y - 1.0}]
set north_limit [expr {$keepout_x - 1.0}]
set south_limit [expr {$width - $margin - $key_row_length - 2.0}]
set_io_pin_constraint -region left:* -group -order \
  -pin_names [concat ingress_valid ingress_ready ingress_first ingress_last \
  [bus_pins {ingress_data[*]}]]
set_io_pin_constraint -region right:$east_floor-$east_limit -group -order \
  -pin_names [concat clk_media rst_media_n egress_valid egress_ready egress_first egress_last \
  egress_sector_first egress_sector_last \
  [bus_pins {egress_tag[*]}] \
  [bus_pins {egress_data[*]}]]
set_io_pin_constraint -region bottom:0-$south_limit -group -order \
  -pin_names [concat clk_core rst_core_n status_valid status_ready \
  [bus_pins {status_data[*]}]]
set_io_pin_constraint -region top:0-$north_limit -group -order \
  -pin_names [concat scan_en \
  [bus_pins {scan_in[*]}] \
  [bus_pins {scan_out[*]}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude top:$keepout_x-$width -exclude right:$keepout_y-$height \
  -exclude right:0-$east_floor -exclude bottom:$south_limit-$width

# constant drivers, one per load
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */[join $tie /]] 0]
}

write_db $stage_dir/floorplan.odb
