# The media area: the specification's floorplan puts the egress FIFO's media
# side, the egress port registers and the clk_media tree in the south-east,
# below the fuse-bank keep-out. In the first routed run the placer drew the
# FIFO's read pointer and its Gray copy (11 clk_media flops) to x = 87 um,
# next to the core-side synchronizers and the credit count that read them,
# 140 um from the rest of the clk_media tree; their leaf then broke the clock
# slew limit. Only six Gray wires cross to the core, under the crossing's
# 1,000 ps maximum delay, so the media registers are held in the media area.

# x from 50 um west of the keep-out to the core's east edge, y from the
# core's south edge to the keep-out, in database units
proc media_area {block} {
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$keepout eq "" || [$box xMin] > [$keepout xMin]} {
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    error "media area: no keep-out blockage in the block"
  }
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$keepout xMin] - 50 * $dbu}] [$core yMin] [$core xMax] [$keepout yMin]]
}

proc media_registers {block} {
  set insts {}
  foreach reg [all_registers -clock clk_media] {
    lappend insts [sta::sta_to_db_inst $reg]
  }
  if {[llength $insts] == 0} {
    error "media area: no clk_media registers found"
  }
  return $insts
}

proc inside_media_area {inst area} {
  lassign $area x0 y0 x1 y1
  set box [$inst getBBox]
  return [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
}

# Before global placement: each media register outside the area goes to the
# centre of those inside it, held there (FIRM) while the placer places the
# rest; returns the moved instances.
proc hold_media_registers {block} {
  set area [media_area $block]
  set inside {}
  set outside {}
  foreach inst [media_registers $block] {
    if {[inside_media_area $inst $area]} {
      lappend inside $inst
    } else {
      lappend outside $inst
    }
  }
  if {[llength $inside] == 0} {
    error "media area: no clk_media register inside the media area"
  }
  set sum_x 0
  set sum_y 0
  foreach inst $inside {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $inside]}]
  set y [expr {$sum_y / [llength $inside]}]
  foreach inst $outside {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "media area: %d of %d clk_media registers moved to %.1f %.1f um and held" \
    [llength $outside] [expr {[llength $inside] + [llength $outside]}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  return $outside
}

proc release_media_registers {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Fails on any clk_media register outside the media area.
proc check_media_area {block} {
  set area [media_area $block]
  set dbu [$block getDbUnitsPerMicron]
  set outside 0
  set total 0
  foreach inst [media_registers $block] {
    incr total
    if {![inside_media_area $inst $area]} {
      incr outside
      lassign [$inst getLocation] x y
      puts [format "media area: %s at %.1f %.1f um is outside" [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  lassign [lmap value $area {expr {$value / double($dbu)}}] x0 y0 x1 y1
  puts [format "media area: %d of %d clk_media registers inside x %.1f-%.1f y %.1f-%.1f um" \
    [expr {$total - $outside}] $total $x0 $x1 $y0 $y1]
  if {$outside > 0} {
    error "media area: $outside clk_media registers outside the media area"
  }
}
