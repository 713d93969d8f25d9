set input floorplan
source flow/load.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# Pins are on the west edge of every macro (M4), so R0 faces west and MY faces east.
# A pin channel of 8 um holds the routes and the hold buffers of both macros' inputs.
set channel [expr {floor(8.0 / $site_width) * $site_width}]
set halo 2.0
set parser_band [expr {floor(30.0 / $site_width) * $site_width}]

# widths are rounded up to whole sites
proc macro_size {inst} {
  global site_width dbu
  set master [$inst getMaster]
  set width [expr {ceil([$master getWidth] / double($dbu) / $site_width - 1e-6) * $site_width}]
  return [list $width [expr {[$master getHeight] / double($dbu)}]]
}

# x on the site grid, y on the M4 track pitch so that the macro pins sit on tracks
proc place {inst x y orient} {
  global site_width core_left dbu
  set track 0.048
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  if {$y > [[[ord::get_db_block] getCoreArea] yCenter] / double($dbu)} {
    set y [expr {floor($y / $track + 1e-6) * $track}]
  } else {
    set y [expr {ceil($y / $track - 1e-6) * $track}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-42s %s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $orient \
    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
}

# find macros by their place in the hierarchy
set key_macros {}
set staging_macros {}
set context_macro ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_ring\.u_stage([0-4])\.u_keys\.u_ram_(lo|hi)\.u_macro$} $name -> stage half]} {
    dict set key_macros $stage $half $inst
  } elseif {[regexp {^u_staging\.u_ram([0-3])\.u_macro$} $name -> index]} {
    dict set staging_macros $index $inst
  } elseif {$name eq "u_context.u_ram.u_macro"} {
    set context_macro $inst
  } else {
    error "macros: $name has no place in the plan"
  }
}
if {[dict size $key_macros] != 5 || [dict size $staging_macros] != 4 || $context_macro eq ""} {
  error "macros: expected 10 key-store, 4 staging and 1 context macro"
}

# Key stores: one row along the south edge, ending at the media area below
# the keep-out. The pairs stand in the order K0 K4 K1 K3 K2 from west to east
# so that the ring closes as a loop: each stage sits above its own pair, and
# every link between stages spans at most two pairs.
set keepout_left ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {$keepout_left eq "" || [$box xMin] / double($dbu) > $keepout_left} {
    set keepout_left [expr {[$box xMin] / double($dbu)}]
  }
}
if {$keepout_left eq ""} {
  error "macros: no keep-out blockage"
}
lassign [macro_size [dict get $key_macros 0 lo]] key_width key_height
set row_length [expr {10 * $key_width + 5 * $channel}]
set key_row_left [expr {$core_left + floor(($keepout_left - $row_length - $halo - $core_left) / $site_width) * $site_width}]
if {$key_row_left < $core_left + $parser_band} {
  error "macros: the key-store row ($row_length um) does not fit west of the media area"
}
set x $key_row_left
foreach stage {0 4 1 3 2} {
  place [dict get $key_macros $stage lo] $x $core_bottom MY
  place [dict get $key_macros $stage hi] [expr {$x + $key_width + $channel}] $core_bottom R0
  set x [expr {$x + 2 * $key_width + $channel}]
}
set key_row_top [expr {$core_bottom + $key_height}]

# Staging buffer: one row of two pairs along the north edge from the west
# core edge, so the parser keeps the west edge below it and the ring band
# stays clear.
lassign [macro_size [dict get $staging_macros 0]] staging_width staging_height
set upper [expr {$core_top - $staging_height}]
set x $core_left
foreach index {0 1 2 3} orient {MY R0 MY R0} {
  place [dict get $staging_macros $index] $x $upper $orient
  set x [expr {$x + $staging_width + ($orient eq "MY" ? $channel : 0)}]
}
set staging_right $x

# context store east of the staging buffer, pins towards the injector
lassign [macro_size $context_macro] context_width context_height
place $context_macro [expr {$staging_right + 2 * $halo}] [expr {$core_top - $context_height}] MY
if {$staging_right + 2 * $halo + $context_width > $keepout_left} {
  error "macros: the north row reaches the keep-out"
}

# taps and end caps, rows cut at each macro's halo
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

write_db $stage_dir/macros.odb
