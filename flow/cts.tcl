set input place
source flow/load.tcl
source flow/timing.tcl

set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

# Root buffer at the pin. The SDC drives clk_core from a BUFx4, which took
# 85 ps to reach the tree's root buffers at the core's centre over 140 um of
# wire; a BUFx24 beside the pin drives that wire instead.
set port_net [[$block findBTerm [get_full_name [get_property [get_clocks clk_core] sources]]] getNet]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clkroot_core]
set core_net [odb::dbNet_create $block clk_core_root]
$core_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $core_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $core_net

# The pin lies under a key macro, so the buffer stands in the nearest macro
# pair's channel, four sites into a row clear of the end cap, and is fixed
# there. In run 16 it stood in the channel's bottom row, at the core's south
# edge, and sign-off read there the worst static drop on VDD, 3.07% (21.5 mV
# at the buffer, 18.7 mV one row up), over the 3% limit. The row taken is the
# one nearest the lowest row of VDD feed points (root_row_y, the bumps' row at
# y = 28 um), where run 16's drop map read 16.0 mV in that channel.
set root_row_y [expr {28.0 * [$block getDbUnitsPerMicron]}]
set pin_x [[[$block findBTerm clk_core] getBBox] xMin]
set channel_x ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_ram_lo* [$inst getName]]} {
    set edge [[$inst getBBox] xMax]
    if {$channel_x eq "" || abs($edge - $pin_x) < abs($channel_x - $pin_x)} {
      set channel_x $edge
    }
  }
}
set channel_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_x && [$box xMin] < $channel_x + 8000 &&
      ($channel_row eq "" ||
       abs([$box yMin] - $root_row_y) < abs([[$channel_row getBBox] yMin] - $root_row_y))} {
    set channel_row $row
  }
}
if {$channel_row eq ""} {
  error "cts: no row in the key-store channel beside the clk_core pin"
}
lassign [$channel_row getOrigin] row_x row_y
$root setOrient [$channel_row getOrient]
$root setLocation [expr {$row_x + 4 * [[$channel_row getSite] getWidth]}] $row_y
$root setPlacementStatus FIRM

# clock sinks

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

# Clock gates at the leaves. A gate of a large bank drove a subtree of two or
# three buffer levels, and the tree builder then delayed the whole free
# register tree by five buffers to match it. Each gate is cloned once for
# every cluster of at most gate_cluster_size of its registers, and each clone
# drives its cluster from the cluster's centre, in place of a leaf buffer.
#
# A cluster is also split while its clock pins' box is wider than
# gate_cluster_span (half perimeter). In run 16, with the count alone, the
# FIFO entries' clones drove 20 flops over boxes of 45 to 61 um, and sign-off
# read up to 79.8 ps of clock-pin slew at TT (limit 60 ps) at 136 pins, all on
# such clones (up to 96 ps at SS); the widest, the guard's mark gate, spread
# its 20 flops over 78 um. On run 16's routed layout clusters of 20 up to
# 35 um read at most 63 ps at SS and those of 35 to 40 um at most 72 ps (about
# 60 at TT). A span of 30 um took the clones from 439 to 1,079 and a span of
# 40 um to 723 (run 18's trials).
set gate_cluster_size 20
set gate_cluster_span [expr {40 * [$block getDbUnitsPerMicron]}]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]

proc split_by_location {iterms size} {
  global gate_cluster_span
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  lassign [lindex $points 0] xmin ymin
  set xmax $xmin
  set ymax $ymin
  foreach point $points {
    lassign $point x y
    set xmin [expr {min($xmin, $x)}]
    set xmax [expr {max($xmax, $x)}]
    set ymin [expr {min($ymin, $y)}]
    set ymax [expr {max($ymax, $y)}]
  }
  if {[llength $iterms] <= $size && $xmax - $xmin + $ymax - $ymin <= $gate_cluster_span} {
    return [list $iterms]
  }
  set axis [expr {$xmax - $xmin >= $ymax - $ymin ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set groups [expr {int(ceil([llength $iterms] / double($size)))}]
  set half [expr {($groups / 2) * $size}]
  if {$half == 0} {
    set half [expr {[llength $sorted] / 2}]
  }
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $sorted $half end] $size]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
# a copy of a clock gate, with its enables, driving the given sinks on a
# net of its own
proc clone_gate {gate master name net_name sinks} {
  global block
  set clone [odb::dbInst_create $block $master $name]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  return $clone
}

# places a driver at the centre of its sinks' pins
proc place_at_centre {driver sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  $driver setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $driver setPlacementStatus PLACED
}

set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  $gate swapMaster $gate_master
  set index 0
  foreach group [split_by_location $sinks $gate_cluster_size] {
    set driver $gate
    if {$index > 0} {
      set driver [clone_gate $gate $gate_master "[$gate getName]_leaf$index" "[$gated getName]_leaf$index" $group]
      incr clones
    }
    place_at_centre $driver $group
    incr index
  }
}
puts [format "cts: %d clock gates, %d clones at the leaves" [llength $gates] $clones]

# Clock wires are estimated on M5 (19 ohm/um) instead of the platform's 51 ohm/um average.
set_wire_rc -clock -layer M5

# One call builds both trees, because a second call in the same session stops
# with CTS-0065. Only the two root nets are named, so the gates' leaf nets get
# no tree of their own and each gate drives its cluster directly. SLVT
# buffers, BUFx24 at the root and BUFx16f in the trunk, took clk_core's
# latest arrival from 468 to 413 ps in the placement estimate (LVT BUFx12
# before), and the gates at the leaves with tight clusters of gates to 337
# ps. BUFx8 leaves of 20 flops keep the clock-pin slew low. The tree builder
# counts the clock gates as macro sinks: with the clones split by span (723),
# leaves of 8 gates over 30 um put the latest gates (the namespace table's and
# the parser's) at 346 ps; leaves of 4 over 20 um took the latest arrival to
# 327 ps and the spread from 71 to 62 ps, with no early leaf left (run 18's
# trials, placement estimate), but run 18's routed layout then drew 9.25 mW
# of clock power (run 16: 7.20), 2.0 mW more, in 150 more BUFx8 leaves and
# 32 more BUFx24 in the gates' tree. Leaves of 6 over 25 um, with the late
# leaves split, gave 251 to 312 ps and about 7.4 mW by the cell count of that
# tree (run 18's trial Q).
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -tree_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_buffer BUFx8_ASAP7_75t_SL \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -clk_nets {clk_core_root clk_media} \
  -macro_clustering_size 6 \
  -macro_clustering_max_diameter 25 \
  -repair_clock_nets

# a clock buffer fed from input_net that drives the given sinks on a net of
# its own, name_net
proc clock_buffer {master name input_net sinks} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $buffer
}

# The tree builder can leave a cluster of sinks far from its leaf driver: in
# the first routed run one clk_media leaf at x = 227 um drove the FIFO's read
# pointer flops at x = 87 um, and their clock pins saw 179 ps of slew at TT.
# Sinks over 60 um from their driver get a BUFx8 of their own at their centre.
set far_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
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
  set buffer [clock_buffer $far_master $name $net $far]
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
set sram_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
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
  set buffer [clock_buffer $sram_master $name $parent [list $iterm]]
  lassign [$leaf_driver getLocation] x y
  $buffer setLocation [expr {round($x + 0.8 * ($pin_x - $x))}] [expr {round($y + 0.8 * ($pin_y - $y))}]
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

# the worst slew at the clock pins that a leaf driver drives
proc leaf_slew {inst} {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  set worst 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $value)}]
    }
  }
  return [expr {$worst * 1e-12}]
}

# clk_core's arrivals at slow: the list of all pins' times, and for each leaf
# driver the earliest and the latest of its pins
proc leaf_arrivals {} {
  set times {}
  set earliest {}
  set latest {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    set time [dict get $corners slow]
    lappend times $time
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![dict exists $earliest $inst] || $time < [dict get $earliest $inst]} {
      dict set earliest $inst $time
    }
    if {![dict exists $latest $inst] || $time > [dict get $latest $inst]} {
      dict set latest $inst $time
    }
  }
  return [list $times $earliest $latest]
}

# Tree cells sized for power. Swapped in place on run 19's routed layout,
# with sign-off's extraction and the workload's activity (logic power 47.507
# mW; clk_core latest 324.8 ps and spread 78.7 ps at SS):
# - the tree builder's 42 BUFx24 at the trunk's branch points, the root
#   buffer at the pin aside, as BUFx16f, which loads its driver as a BUFx24
#   does and draws less internal power: -0.254 mW, latest 311.3 ps, spread
#   71.0 ps;
# - the 159 leaf buffers that drive registers, SL to L: -0.183 mW, the latest
#   unchanged;
# - the 922 clock gates, SL to L: -0.305 mW, the latest unchanged, but the
#   worst clock-pin slew at SS rose from 74.1 to 84.5 ps;
# - the 146 leaf buffers that drive gates only, SL to L: -0.155 mW.
# So a gate or a register leaf buffer keeps L only while its pins' slew stays
# under early_slew, as for the early leaves' weaker drives below, and while
# its pins arrive by late_limit, as for the late leaves below. In the
# placement estimate the latest register pin came at 311.5 ps in run 19, at
# 321.9 ps with the slew test alone (trial V), and at 311.7 ps with both
# (trial W). The leaf buffers that drive gates only stay SL: as L, with the
# same tests applied to the pins behind their gates, they took the latest
# pin to 321.2 ps (trial X). The gates as R (-0.407 mW) moved the latest pin
# by 12 ps alone and are not taken.
set early_slew 70e-12
set late_limit 312e-12
set trunk_sized 0
set slower {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" ||
      $inst eq $root} {
    continue
  }
  set registers 0
  set others 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set sink [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $sink]} {
        incr registers
      } elseif {![string match ICG* $sink]} {
        incr others
      }
    }
  }
  if {[string match BUFx24_* $master] && $others > 0} {
    $inst swapMaster [[ord::get_db] findMaster [regsub {^BUFx24} $master BUFx16f]]
    incr trunk_sized
  } elseif {[regexp {^(ICG|BUF).*_SL$} $master] && ($registers > 0 || [string match ICG* $master]) && $others == 0} {
    dict set slower $inst $master
    $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} $master _L]]
  }
}
estimate_parasitics -placement
lassign [leaf_arrivals] times earliest latest_of
set kept_fast 0
dict for {inst master} $slower {
  if {[leaf_slew $inst] > $early_slew ||
      ([dict exists $latest_of $inst] && [dict get $latest_of $inst] > $late_limit)} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr kept_fast
  }
}
estimate_parasitics -placement
puts [format "cts: %d trunk BUFx24 as BUFx16f, %d gates and register leaf buffers as L, %d kept SL for their pins' slew or arrival" \
  $trunk_sized [expr {[dict size $slower] - $kept_fast}] $kept_fast]

# Early leaves. A leaf driver (a gate clone or a leaf buffer) whose clock pins
# all arrive more than early_limit before the latest clk_core pin is slowed:
# first by a weaker drive of its own master (ICGx5 to ICGx1, BUFx12 to BUFx2),
# one step a pass while its pins' slew stays under early_slew, and only where
# no weaker step is left by a BUFx4 ahead of its clock input. A delay buffer
# costs power on every clock edge: in run 17, 323 of them, placed against the
# single latest pin, took clock power from run 16's 7.20 to 8.17 mW, and run
# 18's first tree, with the gate clusters split by span, asked for 529. The
# latest pin is taken as the 99.5th percentile of the arrivals, so that a few
# late pins do not make the rest of the tree early. early_limit was 60 ps
# until run 20, whose routed spread came 11.2 ps over its placement estimate
# (60.0 to 71.2 ps at SS, against the target of 70), set by two drivers
# that the 60 ps left alone: a gate clone already two steps weaker
# (242.9 ps) and a trunk buffer with a register of its own (246.6 ps); the
# next pins came at 256.3 ps.
set ::stuck {}
set early_limit 52e-12
set weaker_steps {
  ICGx5 ICGx4 ICGx4 ICGx3 ICGx3 ICGx2 ICGx2 ICGx1
  BUFx12 BUFx8 BUFx8 BUFx6f BUFx6f BUFx5 BUFx5 BUFx4 BUFx4 BUFx3 BUFx3 BUFx2
}

# the same cell one drive step weaker, in its own flavor, or ""
proc weaker {master} {
  global weaker_steps
  if {![regexp {^([A-Z]+x[0-9]+f?)(_ASAP7_75t_.*)$} $master -> drive flavor] ||
      ![dict exists $weaker_steps $drive]} {
    return ""
  }
  return [dict get $weaker_steps $drive]$flavor
}
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]

# For a buffer that drives other tree cells as well as registers (the tree
# builder hung a register on a trunk buffer in run 20, whose routed pin came
# at 246.6 ps, 13 ps before the next leaf), its output net and the register
# clock pins on it; for a leaf driver, its output net and no pins.
proc trunk_registers {inst} {
  set output [[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]] getNet]
  set registers {}
  set others 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [[[$iterm getInst] getMaster] getName]
    if {[string match SDF* $sink]} {
      lappend registers $iterm
    } else {
      incr others
    }
  }
  return [list $output [expr {$others > 0 ? $registers : {}}]]
}

set delayed 0
set weakened 0
for {set pass 0} {$pass < 5} {incr pass} {
  lassign [leaf_arrivals] times earliest
  set times [lsort -real $times]
  set latest [lindex $times [expr {int(0.995 * ([llength $times] - 1))}]]
  set swapped {}
  set buffered 0
  dict for {inst time} $earliest {
    if {$latest - $time <= $early_limit} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[weaker $master] ne "" && ![dict exists $::stuck $inst] &&
        [llength [lindex [trunk_registers $inst] 1]] == 0} {
      dict set swapped $inst $master
      $inst swapMaster [[ord::get_db] findMaster [weaker $master]]
      continue
    }
    if {$pass < 4 && ![dict exists $::stuck $inst]} {
      continue
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set name "clkdelay_$delayed"
    lassign [trunk_registers $inst] output registers
    if {[llength $registers] > 0} {
      # a trunk buffer that also drives registers delays those registers only
      set buffer [clock_buffer $delay_master $name $output $registers]
    } else {
      set buffer [clock_buffer $delay_master $name [$input getNet] [list $input]]
    }
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s ahead of %s, whose pins arrive %.1f ps before the latest" $name [$inst getName] \
      [expr {($latest - $time) * 1e12}]]
    incr delayed
    incr buffered
  }
  estimate_parasitics -placement
  set kept 0
  dict for {inst master} $swapped {
    if {[leaf_slew $inst] > $early_slew} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      dict set ::stuck $inst 1
    } else {
      incr kept
    }
  }
  incr weakened $kept
  puts [format "cts: early leaves pass %d, latest %.1f ps, %d drivers one step weaker, %d kept at their drive, %d delay buffers" \
    $pass [expr {$latest * 1e12}] $kept [expr {[dict size $swapped] - $kept}] $buffered]
  if {[dict size $swapped] == 0 && $buffered == 0} {
    break
  }
  if {$buffered > 0} {
    detailed_placement
  }
  estimate_parasitics -placement
}
puts "cts: $weakened drive steps down and $delayed delay buffers at early leaves"

# Late leaves. A gate clone whose clock pins arrive after late_limit is split
# in two by location, and both halves take an ICGx5 (its clock pin loads the
# tree as an ICGx4's does); a late leaf buffer BUFx8 takes a BUFx12. In run
# 18 the routed tree's latest pins, 320.6 ps at SS against the target of 320,
# were the status queue's gate clones, whose ICGx4 took 43.5 ps to drive
# their 20 flops; the routed arrivals came about 7 ps under the placement
# estimate, so late_limit is 312 ps.
set late_split 0
set late_sized 0
for {set pass 0} {$pass < 2} {incr pass} {
  lassign [leaf_arrivals] times earliest latest_of
  set count 0
  dict for {inst time} $latest_of {
    if {$time <= $late_limit} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated [[$inst findITerm GCLK] getNet]
      set sinks {}
      foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] >= 2 && ![string match ICGx5_* $master]} {
        set halves [split_by_location $sinks [expr {([llength $sinks] + 1) / 2}]]
        set strong_gate [[ord::get_db] findMaster [regsub {^ICGx[0-9]+} $master ICGx5]]
        set clone [clone_gate $inst $strong_gate "[$inst getName]_late$late_split" \
          "[$gated getName]_late$late_split" [lindex $halves 1]]
        place_at_centre $inst [lindex $halves 0]
        place_at_centre $clone [lindex $halves 1]
        $inst swapMaster $strong_gate
        puts [format "cts: %s split in two, its pins arriving at %.1f ps" [$inst getName] [expr {$time * 1e12}]]
        incr late_split
        incr count
      }
    } elseif {[string match BUFx8_* $master]} {
      $inst swapMaster [[ord::get_db] findMaster [regsub {^BUFx8} $master BUFx12]]
      incr late_sized
      incr count
    }
  }
  puts "cts: late leaves pass $pass, $count leaf drivers split or sized up"
  if {$count == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $late_split late gate clones split, $late_sized late leaf buffers sized up"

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
