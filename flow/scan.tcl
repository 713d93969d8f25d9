set input spares
source flow/load.tcl

set chain_count 16
set media_chain 15

# clock port behind a clock pin, through clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# the flop driving a data pin, through buffers and inverters
proc source_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# swap every flop but the reset synchronizers' for its scan twin; the spare
# flops are scan flops already
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
set flops {}
set spares {}
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_*_flop_* [$inst getName]]} {
    lappend spares $inst
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    if {[string match DFF* [$master getName]]} {
      incr skipped
    }
    continue
  }
  if {[regexp {^u_(core|media)_reset\.} [$inst getName]]} {
    incr skipped
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set pins {}
  foreach pin {D CLK QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_unscanned"
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en_net
  odb::dbInst_destroy $inst
  lappend flops $scan
}
puts "scan: [llength $flops] flops swapped, [llength $spares] spare flops, $skipped left off the chains"
set flops [concat $flops $spares]

# Provisional placement for stitching by location. The ring and media
# registers are moved into their places (flow/regions.tcl) and the rest is
# placed again around them, so that the chains follow the final placement.
global_placement -density 0.6 -pad_left 1 -pad_right 1
source flow/regions.tcl
set held [concat [hold_ring_registers $block] [hold_media_registers $block]]
global_placement -skip_initial_place -density 0.6 -pad_left 1 -pad_right 1
release_registers $held

# domains and synchronizer first stages
set domain_flops {clk_core {} clk_media {}}
set first_stages {}
foreach flop $flops {
  set domain [clock_root [$flop findITerm CLK]]
  if {![dict exists $domain_flops $domain]} {
    error "scan: [$flop getName] has no known clock ($domain)"
  }
  dict lappend domain_flops $domain $flop
  set source [source_flop [$flop findITerm D]]
  if {$source ne "" && [clock_root [$source findITerm CLK]] ni [list $domain ""]} {
    lappend first_stages $flop
  }
}
puts "scan: [llength $first_stages] synchronizer first stages"

# Chains run in vertical strips, down the strip's west half and back up its
# east half, so that both ends are near the scan pins on the north edge.
proc order_strip {strip} {
  set xs [lsort -integer [lmap flop $strip {lindex [$flop getLocation] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set down {}
  set up {}
  foreach flop $strip {
    lassign [$flop getLocation] x y
    if {$x < $middle} {
      lappend down [list $y $flop]
    } else {
      lappend up [list $y $flop]
    }
  }
  return [concat [lmap item [lsort -integer -decreasing -index 0 $down] {lindex $item 1}] \
    [lmap item [lsort -integer -index 0 $up] {lindex $item 1}]]
}

set chains {}
set core_flops [lmap item [lsort -integer -index 0 [lmap flop [dict get $domain_flops clk_core] {
  list [lindex [$flop getLocation] 0] $flop
}]] {lindex $item 1}]
set core_chains [expr {$chain_count - 1}]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  dict set chains $chain [order_strip [lrange $core_flops $first $last]]
}
dict set chains $media_chain [order_strip [dict get $domain_flops clk_media]]

# A chain must not end on a synchronizer's first stage.
dict for {chain members} $chains {
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [lindex $members $end] in $first_stages} {
    incr end -1
  }
  set tail [lindex $members $end]
  dict set chains $chain [concat [lreplace $members $end $end] [list $tail]]
}

# remove what drove a scan output before stitching
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# stitch
dict for {chain members} $chains {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $net
  }
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
      [$flop findITerm QN] connect $net
    }
  }
  set old [$out_term getNet]
  $out_term disconnect
  if {$old ne "NULL"} {
    remove_dead_drivers $old
  }
  $out_term connect $net
  set domain [expr {$chain == $media_chain ? "clk_media" : "clk_core"}]
  set spare_count [llength [lsearch -all [lmap flop $members {$flop getName}] spare_*]]
  puts [format "scan: chain %2d %-9s %5d flops, %2d spare" $chain $domain [llength $members] $spare_count]
}

write_db $stage_dir/scan.odb
