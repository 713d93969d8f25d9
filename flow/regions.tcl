# The ring stages' registers are held in the columns above their own key
# pairs during global placement, so that the ring is placed as a loop. The
# global placer's fences are not used, because each fence is also charged
# with the keep-out's unusable sites (2,343 um2) and cannot converge. The
# clk_media registers are held in a square at the egress pins, which a
# placement blockage keeps free of other cells, and after global placement
# that square becomes their region, which the detailed placer keeps for the
# rest of the flow. The detailed placer moves every other cell out of a
# region, so a region over the whole media area would empty it.

set ring_band_height 40.0
set media_box_size 16.0

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

# stage of a ring register, from its name; slice s of a ring-level vector
# belongs to stage s
proc ring_stage_of {name} {
  if {[regexp {^u_ring\.u_stage([0-4])\.} $name -> stage]} {
    if {[string match *u_keys.u_ram_* $name]} {
      return ""
    }
    return $stage
  }
  set widths {tweak 128 tag 6 lap 2 key_slot 5 valid 1 schedule 1 part_first 1 part_last 1 sector_first 1}
  if {[regexp {^u_ring\.(sub|round)_([a-z_]+)\[([0-9]+)\]} $name -> kind field bit]} {
    if {[dict exists $widths $field]} {
      return [expr {$bit / [dict get $widths $field]}]
    }
  }
  return ""
}

proc macro_box {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "regions: no macro $name"
  }
  return [$inst getBBox]
}

# Each stage's registers keep the arrangement of the scan stage's placement,
# scaled into their column, and are held there.
# Registers keep the arrangement of the scan stage's placement, mapped into
# their box piecewise linearly on each axis so that their centroid lands at
# the box's centre, and are held there.
proc map_axis {values low high} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set centre [expr {($low + $high) / 2.0}]
  set mapped {}
  foreach value $values {
    if {$value < $mean} {
      lappend mapped [expr {round($centre - ($mean - $value) * ($centre - $low) / max($mean - $least, 1.0))}]
    } else {
      lappend mapped [expr {round($centre + ($value - $mean) * ($high - $centre) / max($most - $mean, 1.0))}]
    }
  }
  return $mapped
}

proc hold_in_box {members x0 y0 x1 y1} {
  set xs [map_axis [lmap inst $members {lindex [$inst getLocation] 0}] $x0 $x1]
  set ys [map_axis [lmap inst $members {lindex [$inst getLocation] 1}] $y0 $y1]
  foreach inst $members x $xs y $ys {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  return $members
}

proc hold_ring_registers {block} {
  global ring_band_height
  set dbu [$block getDbUnitsPerMicron]
  set registers {0 {} 1 {} 2 {} 3 {} 4 {}}
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      set stage [ring_stage_of [string map {\\ ""} [$inst getName]]]
      if {$stage ne ""} {
        dict lappend registers $stage $inst
      }
    }
  }
  set held {}
  dict for {stage members} $registers {
    set low [macro_box $block u_ring.u_stage$stage.u_keys.u_ram_lo.u_macro]
    set high [macro_box $block u_ring.u_stage$stage.u_keys.u_ram_hi.u_macro]
    set x0 [expr {min([$low xMin], [$high xMin]) + $dbu}]
    set x1 [expr {max([$low xMax], [$high xMax]) - 2 * $dbu}]
    set y0 [expr {max([$low yMax], [$high yMax]) + 2 * $dbu}]
    set y1 [expr {$y0 + round($ring_band_height * $dbu)}]
    lappend held {*}[hold_in_box $members $x0 $y0 $x1 $y1]
    puts [format "regions: ring stage %d, %d registers held in x %.1f-%.1f y %.1f-%.1f um" \
      $stage [llength $members] {*}[lmap value [list $x0 $x1 $y0 $y1] {expr {$value / double($dbu)}}]]
  }
  return $held
}

proc release_registers {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# media area: below the keep-out, from its west edge to the core's east edge
proc media_registers {block} {
  set insts {}
  foreach reg [all_registers -clock clk_media] {
    lappend insts [sta::sta_to_db_inst $reg]
  }
  if {[llength $insts] == 0} {
    error "regions: no clk_media registers found"
  }
  return $insts
}

proc media_area {block} {
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$keepout eq "" || [$box xMin] > [$keepout xMin]} {
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    error "regions: no keep-out blockage"
  }
  set core [$block getCoreArea]
  return [list [$keepout xMin] [$core yMin] [$core xMax] [$keepout yMin]]
}

proc media_box {block} {
  global media_box_size
  set low ""
  set high ""
  foreach bterm [$block getBTerms] {
    if {[string match egress_* [$bterm getName]]} {
      set box [$bterm getBBox]
      set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
      set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
  }
  if {$low eq ""} {
    error "regions: no egress pins"
  }
  set dbu [$block getDbUnitsPerMicron]
  set size [expr {round($media_box_size * $dbu)}]
  set right [[$block getCoreArea] xMax]
  set bottom [expr {($low + $high) / 2 - $size / 2}]
  return [list [expr {$right - $size}] $bottom $right [expr {$bottom + $size}]]
}

# during global placement: held in the square, which a blockage keeps free
proc hold_media_registers {block} {
  set members [media_registers $block]
  lassign [media_box $block] x0 y0 x1 y1
  set dbu [$block getDbUnitsPerMicron]
  hold_in_box $members $x0 $y0 [expr {$x1 - 2 * $dbu}] [expr {$y1 - $dbu}]
  puts [format "regions: media, %d clk_media registers held at the egress pins" [llength $members]]
  return $members
}

proc block_media_box {block} {
  return [odb::dbBlockage_create $block {*}[media_box $block]]
}

# afterwards: an exclusive region over the square
proc create_media_region {block blockage} {
  odb::dbBlockage_destroy $blockage
  set box [media_box $block]
  set region [odb::dbRegion_create $block media]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region media]
  set members [media_registers $block]
  foreach inst $members {
    $group addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "regions: media, %d clk_media registers in x %.1f-%.1f y %.1f-%.1f um" [llength $members] \
    {*}[lmap index {0 2 1 3} {expr {[lindex $box $index] / double($dbu)}}]]
  return $region
}

# fails on any clk_media register outside the media area
proc check_media_region {block} {
  lassign [media_area $block] x0 y0 x1 y1
  set dbu [$block getDbUnitsPerMicron]
  set outside 0
  set total 0
  foreach inst [media_registers $block] {
    incr total
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
      incr outside
      puts [format "regions: %s at %.1f %.1f um is outside the media area" [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
  }
  puts "regions: [expr {$total - $outside}] of $total clk_media registers inside the media area"
  if {$outside > 0} {
    error "regions: $outside clk_media registers outside the media area"
  }
}
