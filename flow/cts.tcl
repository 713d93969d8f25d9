set input place
source flow/load.tcl
source flow/timing.tcl

set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

# clock sinks
set core_net [[$block findBTerm [get_full_name [get_property [get_clocks clk_core] sources]]] getNet]

set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getNet] eq $core_net && ![[[$iterm getInst] getMaster] isBlock]} {
    lappend register_pins $iterm
  }
}

set sram_pins {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
puts [format "cts: clk_core drives %d registers directly, %d SRAM clock pins" \
  [llength $register_pins] [llength $sram_pins]]

# The tree builder puts SRAM clock pins on a macro tree of their own and clocks
# them far from their flops, so they are taken off before the tree and hung on
# a nearby register leaf afterwards.
foreach iterm $sram_pins {
  $iterm disconnect
}

# Clock wires are estimated on M5 (19 ohm/um) instead of the platform's 51 ohm/um average.
set_wire_rc -clock -layer M5

# One call builds both trees, because a second call in the same session stops
# with CTS-0065 and gated nets named in -clk_nets are left unbalanced.
# BUFx12 root and tree buffers drive the long M5 trunk from the south-edge
# source across the core. BUFx8 leaves of 20 flops keep the clock pin slew low
# and can also take an SRAM clock pin (25 fF).
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -tree_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_buffer BUFx8_ASAP7_75t_L \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# The tree builder can leave a cluster of sinks far from its leaf driver: in
# the first routed run one clk_media leaf at x = 227 um drove the FIFO's read
# pointer flops at x = 87 um, and their clock pins saw 179 ps of slew at TT.
# Sinks over 60 um from their driver get a BUFx8 of their own at their centre.
set far_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set far_limit [expr {60 * [$block getDbUnitsPerMicron]}]
set far_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    # register and clock-gate clock pins only: the trunk's long nets to the
    # next level of buffers are left as built
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set name "clkfar_$far_count"
  set buffer [odb::dbInst_create $block $far_master $name]
  set far_net [odb::dbNet_create $block "${name}_net"]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s drives %d sinks of %s that lay over 60 um from its driver" \
    $name [llength $far] [$net getName]]
  incr far_count
}
puts "cts: $far_count buffers for far clock sinks"

# leaf nets of the free-running core tree
set leaves {}
foreach iterm $register_pins {
  set net [$iterm getNet]
  if {![dict exists $leaves [$net getName]]} {
    set box [[[$net getFirstOutput] getInst] getBBox]
    dict set leaves [$net getName] [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
puts [format "cts: %d leaf nets on the free-running clk_core tree" [dict size $leaves]]

# Each SRAM clock pin gets a BUFx8 leaf of its own, hung on the net that
# feeds the nearest register leaf driver, so that it sits at the same level
# of the tree as that leaf. In the first routed run the pin was hung on the
# leaf itself, whose driver was sized up to BUFx12 for the extra load: those
# leaves, at stage 4's key store, were the latest of the tree (about 100 ps
# after the mean in the placement estimate) and set clk_core's skew of 90 ps.
set sram_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set used {}
set sram_count 0
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  dict for {name leaf} $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$name ni $used && $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf left for [[$iterm getInst] getName]"
  }
  lappend used $best
  set leaf_driver [[[lindex [dict get $leaves $best] 0] getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  if {$parent eq "NULL"} {
    error "cts: leaf driver [$leaf_driver getName] has no input net"
  }
  set name "clksram_$sram_count"
  set buffer [odb::dbInst_create $block $sram_master $name]
  set sram_net [odb::dbNet_create $block "${name}_net"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  lassign [$leaf_driver getLocation] x y
  $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %-40s on %s beside %-28s %6.1f um from its driver" \
    [[$iterm getInst] getName] $name $best [expr {$best_distance / double($dbu)}]]
  incr sram_count
}

# legalize the tree
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean clock arrival, so the SDC is read again once
# the tree exists and its arrivals are known.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The SDC's port loads count only once parasitics are estimated again.
estimate_parasitics -placement

# setup at the slow corner
repair_timing -setup -skip_last_gasp -repair_tns 100

# hold at both corners, with the shift hops (flow/timing.tcl)
set before [llength [$block getInsts]]
repair_hold_with_scan 10
set hold_buffers [expr {[llength [$block getInsts]] - $before}]

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_slacks cts

# clock arrival at the register and SRAM clock pins
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "sram" : "register"}]
    dict for {corner time} $corners {
      dict lappend arrivals [list $clock $kind $corner] [expr {$time * 1e12}]
    }
  }
}
dict for {key times} $arrivals {
  lassign $key clock kind corner
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "cts: %-9s %-8s %-4s %5d pins  arrival min %6.1f max %6.1f mean %6.1f  spread %5.1f ps" \
    $clock $kind $corner [llength $times] $low $high \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
}
report_clock_skew -setup
report_clock_skew -hold
puts "cts: $hold_buffers hold buffers"
report_design_area

write_db $stage_dir/cts.odb
