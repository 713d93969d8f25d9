# Release 1.3 on release 1.2's final database: status word bit 6, the
# unchecked flag, built from the spare cells. On the final database
# (ECO_START=final) each cell of the change takes the nearest free spare of a
# kind that can make it, and only the nets of the change are routed. On the
# synthesized database (ECO_START=synth, ECO_MAP the final run's spare list)
# the same cells are added under the spares' names, which gives sign-off's
# files.synth.
set input $::env(ECO_START)
source flow/load.tcl

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set netlist_only [expr {$input ne "final"}]

# the database keeps brackets in names escaped
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# existing nets of the change
# A net that the final layout's repair made a buffered copy of: the change
# may tap the named copy, which has slack to spare, after checking that only
# buffers lie between it and the root; the synthesized netlist has the root
# alone.
proc buffer_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [pin_net $inst A]
  }
}
proc tap {root copy} {
  global netlist_only
  if {$netlist_only} {
    return $root
  }
  set net [find_net $copy]
  if {[buffer_root $net] ne $root} {
    error "eco: $copy is not a buffered copy of [$root getName]"
  }
  puts "eco: [$root getName] is tapped at its copy $copy"
  return $net
}
# write_pi is fifo_sector_last, stored in bit 137 of each FIFO entry; the
# repair buffers ahead of those flops are passed over
set write_pi [buffer_root [pin_net [find_inst "u_fifo.gen_entry\[0\].storage\[137\]\$_DFF_P_"] D]]
puts "eco: write_pi is [$write_pi getName]"

# The escape test reads the application tags held in the end-record queue's
# two entries (bits 47:32 of each), whose flops hold QN, the bit inverted,
# and selects the head's by queue_read. Release 1.3's first ECO read
# fifo_data[31:16] instead, which carries the tag only late in the cycle; its
# third read the terms write_pi & head_app_tag[bit] inside fifo_data, which
# come as late, since write_pi does.
set nets [dict create]
for {set q 0} {$q < 2} {incr q} {
  for {set bit 0} {$bit < 16} {incr bit} {
    dict set nets app_n${q}_$bit [pin_net [find_inst "u_egress.gen_queue\[$q\].entry\[[expr {32 + $bit}]\]\$_DFF_P_"] QN]
  }
}
# queue_read, inverted at the flop's QN
set queue_read_n [pin_net [find_inst "u_egress.queue_read\$_SDFFE_PN0P_"] QN]
dict set nets queue_read_n [tap $queue_read_n net15152]
dict set nets write_pi [tap $write_pi net10633]

for {set entry 0} {$entry < 8} {incr entry} {
  dict set nets enable$entry [pin_net [find_inst "u_status.gen_entry\[$entry\].u_gate.u_icg"] ENA]
}
# the read pointer, inverted at the flops' QN; release 1.3's first ECO
# tapped the flops' own nets, which cost read_pointer[0] 31 ps
foreach bit {0 1 2} copy {net13506 net13495 net13480} {
  dict set nets pointer_n$bit [tap [pin_net [find_inst "u_status.read_pointer\[$bit\]\$_SDFFE_PN0P_"] QN] $copy]
}

# the buffer of status_data[6], which reads the block's tie-low net
set status_net [[$block findBTerm {status_data[6]}] getNet]
set status_buffer [[$status_net getFirstOutput] getInst]
if {[[$status_buffer getMaster] getName] ni {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}} {
  error "eco: status_data\[6\] is driven by [[$status_buffer getMaster] getName]"
}
set tie_net [pin_net $status_buffer A]
puts "eco: status_data\[6\] buffer [$status_buffer getName] reads [$tie_net getName]"

# the change
# Functions and the spare kinds that make them; a pin not named stays on its
# cluster's tie-low net. The flops hold QN = D of the cycle before,
# inverted, so each flop's D comes from an inverting multiplexer.
set makers {
  nand2 {{nand A B} {aoi A1 A2} {oai A1 B1}}
  nor2  {{nor A B} {aoi A1+A2 B1+B2}}
  and2  {{ao A1 A2}}
  inv   {{inv A} {nand A+B} {nor A+B}}
  imux  {{aoi A1 B1 A2 B2} {oai B1 A1 A2 B2}}
  flop  {{flop D}}
}
# distance added to a spare (um) where its kind is a stand-in, so that the
# multiplexer kinds stay free and an inverter takes one pin
# inputs of imux: select, select inverse, input when selected, other input,
# for out = !(select ? one : other). The OAI22 form reads the select at B1
# and its inverse at A1.
set stand_in {nand2/aoi 12 nand2/oai 12 nor2/aoi 12 inv/nand 12 inv/nor 12}

# escape test of each queue entry's tag: all ones, from the inverted bits
# nor2 gives a pair's AND, nand2 a quad's NAND, nor2 an eight's AND and
# nand2 the sixteen's NAND (all_n)
set change {}
for {set q 0} {$q < 2} {incr q} {
  for {set pair 0} {$pair < 8} {incr pair} {
    lappend change [list tag${q}_pair$pair nor2 [list app_n${q}_[expr {2 * $pair}] app_n${q}_[expr {2 * $pair + 1}]]]
  }
  for {set quad 0} {$quad < 4} {incr quad} {
    lappend change [list tag${q}_quad$quad nand2 [list tag${q}_pair[expr {2 * $quad}] tag${q}_pair[expr {2 * $quad + 1}]]]
  }
  lappend change [list tag${q}_half0 nor2 [list tag${q}_quad0 tag${q}_quad1]] [list tag${q}_half1 nor2 [list tag${q}_quad2 tag${q}_quad3]]
  lappend change [list tag${q}_all_n nand2 [list tag${q}_half0 tag${q}_half1]]
}
# the head's test, by queue_read, and the flag of the pushed word
lappend change {queue_read inv {queue_read_n}}
lappend change {head imux {queue_read queue_read_n tag1_all_n tag0_all_n}}
lappend change {push and2 {head write_pi}}

# entry bits: a flop on the free-running clock holds its bit while the
# entry's clock gate is closed
for {set entry 0} {$entry < 8} {incr entry} {
  lappend change [list enable_n$entry inv [list enable$entry]]
  lappend change [list entry$entry flop [list entry_d$entry]]
  lappend change [list entry_d$entry imux [list enable$entry enable_n$entry push entry$entry]]
}

# read multiplexer and the status flop
for {set bit 0} {$bit < 3} {incr bit} {
  lappend change [list pointer$bit inv [list pointer_n$bit]]
}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend change [list read_pair$pair imux [list pointer0 pointer_n0 entry[expr {2 * $pair + 1}] entry[expr {2 * $pair}]]]
}
for {set half 0} {$half < 2} {incr half} {
  lappend change [list read_half$half imux [list pointer1 pointer_n1 read_pair[expr {2 * $half + 1}] read_pair[expr {2 * $half}]]]
}
lappend change {status_d imux {pointer2 pointer_n2 read_half1 read_half0}}
lappend change {status flop {status_d}}

# spare cells
# eco/unchecked_avoid.txt names spares that are not used, each with its
# reason: a pin that the router can't reach past the held wiring
set avoid {}
set stream [open eco/unchecked_avoid.txt]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(spare_c\d+r\d+_[a-z]+_\d+)\s+\S} $line -> spare]} {
    error "eco: eco/unchecked_avoid.txt: '$line' is not SPARE REASON"
  }
  lappend avoid $spare
}
close $stream
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c\d+r\d+)_([a-z]+)_(\d+)$} [$inst getName] -> cluster kind index] && $kind ne "tie"} {
    dict set spares [$inst getName] [list $kind $cluster $inst]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Placement order: the status flop by its output buffer, then the cells next
# to existing pins, then the rest by the cells that they connect.
set order {status}
foreach pattern {tag?_pair* enable_n* entry_d* entry? pointer?} {
  foreach item $change {
    set name [lindex $item 0]
    if {$name ni $order && [string match $pattern $name]} {
      lappend order $name
    }
  }
}
foreach item $change {
  if {[lindex $item 0] ni $order} {
    lappend order [lindex $item 0]
  }
}
set cells [dict create]
foreach item $change {
  dict set cells [lindex $item 0] $item
}

# where an existing net is tapped: its driver
proc net_point {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: [$net getName] has no driver"
  }
  return [center [$driver getInst]]
}

set assigned [dict create]
proc target_of {name} {
  global cells nets assigned change status_buffer
  if {$name eq "status"} {
    return [center $status_buffer]
  }
  set points {}
  lassign [dict get $cells $name] - - inputs
  foreach input $inputs {
    if {[dict exists $nets $input]} {
      lappend points [net_point [dict get $nets $input]]
    } elseif {[dict exists $assigned $input]} {
      lappend points [center [find_inst [lindex [dict get $assigned $input] 0]]]
    }
  }
  foreach item $change {
    if {$name in [lindex $item 2] && [dict exists $assigned [lindex $item 0]]} {
      lappend points [center [find_inst [lindex [dict get $assigned [lindex $item 0]] 0]]]
    }
  }
  if {[llength $points] == 0} {
    error "eco: $name has no placed neighbour"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  return [list $x $y]
}

if {$netlist_only} {
  set stream [open $::env(ECO_MAP)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^spare (\S+) (\S+) (\S+) (\S+)} $line -> name spare kind cluster]} {
      dict set assigned $name [list $spare $kind $cluster]
    }
  }
  close $stream
  if {[dict size $assigned] != [llength $change]} {
    error "eco: $::env(ECO_MAP) names [dict size $assigned] of [llength $change] cells"
  }
} else {
  foreach name $order {
    lassign [dict get $cells $name] - function inputs
    set target [target_of $name]
    set best ""
    set best_cost 0
    foreach maker [dict get $makers $function] {
      set kind [lindex $maker 0]
      dict for {spare item} $spares {
        lassign $item spare_kind cluster inst
        if {$spare_kind ne $kind} {
          continue
        }
        if {$spare in $avoid} {
          continue
        }
        set extra 0
        if {[dict exists $stand_in $function/$kind]} {
          set extra [dict get $stand_in $function/$kind]
        }
        set cost [expr {[distance [center $inst] $target] + $extra * $dbu}]
        if {$best eq "" || $cost < $best_cost} {
          set best $spare
          set best_cost $cost
        }
      }
    }
    if {$best eq ""} {
      error "eco: no spare left for $name ($function)"
    }
    lassign [dict get $spares $best] kind cluster inst
    dict unset spares $best
    dict set assigned $name [list $best $kind $cluster]
  }

  # Refinement: the greedy choice takes the nearest spare cell by cell, and
  # the cells placed last land far from their neighbours (release 1.3's second
  # ECO spread the second entry's escape test over four clusters, 98 ps
  # short). Each cell is moved to a free spare, or swapped with a cell of the
  # change whose spare can make its function, wherever that shortens the
  # wires from its inputs and to its loads, by distance from driver to load
  # (the tapped nets from their drivers), until no move shortens them.
  set fixed [dict create status_out [center $status_buffer]]
  set links [dict create]
  foreach item $change {
    lassign $item name function inputs
    foreach input $inputs {
      if {[dict exists $nets $input]} {
        dict set fixed net:$input [net_point [dict get $nets $input]]
        set input net:$input
      }
      dict lappend links $name $input
      dict lappend links $input $name
    }
  }
  dict lappend links status status_out
  set where [dict create]
  dict for {name item} $assigned {
    dict set where $name [center [find_inst [lindex $item 0]]]
  }
  proc point_of {name} {
    global fixed where
    if {[dict exists $where $name]} {
      return [dict get $where $name]
    }
    return [dict get $fixed $name]
  }
  proc kind_extra {function kind} {
    global stand_in dbu
    if {[dict exists $stand_in $function/$kind]} {
      return [expr {[dict get $stand_in $function/$kind] * $dbu}]
    }
    return 0
  }
  proc can_make {function kind} {
    global makers
    foreach maker [dict get $makers $function] {
      if {[lindex $maker 0] eq $kind} {
        return 1
      }
    }
    return 0
  }
  proc wire_cost {name point} {
    global links
    set cost 0
    foreach other [dict get $links $name] {
      set cost [expr {$cost + [distance $point [point_of $other]]}]
    }
    return $cost
  }
  set before 0
  foreach item $change {
    set before [expr {$before + [wire_cost [lindex $item 0] [point_of [lindex $item 0]]]}]
  }
  set moves 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    set improved 0
    foreach item $change {
      lassign $item name function
      lassign [dict get $assigned $name] spare kind cluster
      set here [dict get $where $name]
      set current [expr {[wire_cost $name $here] + [kind_extra $function $kind]}]
      set best_gain 0
      set best_move ""
      # a free spare
      dict for {free entry} $spares {
        lassign $entry free_kind free_cluster free_inst
        if {$free in $avoid || ![can_make $function $free_kind]} {
          continue
        }
        set point [center $free_inst]
        set gain [expr {$current - [wire_cost $name $point] - [kind_extra $function $free_kind]}]
        if {$gain > $best_gain} {
          set best_gain $gain
          set best_move [list free $free]
        }
      }
      # a swap with another cell of the change
      foreach other_item $change {
        lassign $other_item other other_function
        if {$other eq $name} {
          continue
        }
        lassign [dict get $assigned $other] other_spare other_kind
        if {![can_make $function $other_kind] || ![can_make $other_function $kind]} {
          continue
        }
        set there [dict get $where $other]
        set old [expr {$current + [wire_cost $other $there] + [kind_extra $other_function $other_kind]}]
        dict set where $name $there
        dict set where $other $here
        set new [expr {[wire_cost $name $there] + [wire_cost $other $here] + [kind_extra $function $other_kind] + [kind_extra $other_function $kind]}]
        dict set where $name $here
        dict set where $other $there
        if {$old - $new > $best_gain} {
          set best_gain [expr {$old - $new}]
          set best_move [list swap $other]
        }
      }
      if {$best_move eq ""} {
        continue
      }
      lassign $best_move how target
      if {$how eq "free"} {
        lassign [dict get $spares $target] new_kind new_cluster new_inst
        dict unset spares $target
        dict set spares $spare [list $kind $cluster [find_inst $spare]]
        dict set assigned $name [list $target $new_kind $new_cluster]
        dict set where $name [center $new_inst]
      } else {
        set mine [dict get $assigned $name]
        dict set assigned $name [dict get $assigned $target]
        dict set assigned $target $mine
        dict set where $name [dict get $where $target]
        dict set where $target $here
      }
      incr moves
      set improved 1
    }
    if {!$improved} {
      break
    }
  }
  set after 0
  foreach item $change {
    set after [expr {$after + [wire_cost [lindex $item 0] [point_of [lindex $item 0]]]}]
  }
  puts [format "eco: refinement: %d moves in %d passes, wire by distance %.1f um to %.1f um (each wire counted from both ends)" \
    $moves $pass [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
}

# connections
set masters {
  nand NAND2x1_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R inv INVx2_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
  aoi AOI22x1_ASAP7_75t_R oai OAI22x1_ASAP7_75t_R ao AO22x1_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R
}
if {$netlist_only} {
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] unchecked_tie]
  set synth_tie [odb::dbNet_create $block unchecked_low]
  [$tie findITerm L] connect $synth_tie
  set clock_net [[$block findBTerm clk_core] getNet]
  set scan_en_net [[$block findBTerm scan_en] getNet]
}

set instances [dict create]
set outputs [dict create]
set changed [dict create]
foreach item $change {
  lassign $item name function
  lassign [dict get $assigned $name] spare kind cluster
  if {$netlist_only} {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $masters $kind]] $spare]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $synth_tie
      }
    }
    if {$kind eq "flop"} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_en_net
    }
  } else {
    set inst [find_inst $spare]
    if {[[$inst getMaster] getName] ne [dict get $masters $kind]} {
      error "eco: $spare is [[$inst getMaster] getName]"
    }
    $inst setDoNotTouch 0
  }
  dict set instances $name $inst

  # a spare flop keeps its scan-chain net on QN
  set pin [expr {$kind eq "flop" ? "QN" : "Y"}]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block unchecked_$name]
    $iterm connect $net
  }
  dict set outputs $name [$iterm getNet]
  dict set changed [[$iterm getNet] getName] [$iterm getNet]
}

foreach item $change {
  lassign $item name function inputs
  set kind [lindex [dict get $assigned $name] 1]
  set inst [dict get $instances $name]
  set maker ""
  foreach candidate [dict get $makers $function] {
    if {[lindex $candidate 0] eq $kind} {
      set maker $candidate
    }
  }
  if {$maker eq "" || [llength $maker] != [llength $inputs] + 1} {
    error "eco: $name ($function) can't be made from $kind"
  }
  foreach pins [lrange $maker 1 end] source $inputs {
    if {[dict exists $nets $source]} {
      set net [dict get $nets $source]
    } else {
      set net [dict get $outputs $source]
    }
    dict set changed [$net getName] $net
    foreach pin [split $pins +] {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        dict set changed [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
      }
      $iterm connect $net
    }
  }
}

# status_data[6] from the status flop
[$status_buffer findITerm A] disconnect
[$status_buffer findITerm A] connect [dict get $outputs status]
dict set changed [$tie_net getName] $tie_net
if {$netlist_only} {
  dict unset changed unchecked_low
}

# spare list: used by cell of the change, and those left by kind
if {!$netlist_only} {
  set stream [open $eco_dir/spares.txt w]
  foreach item $change {
    set name [lindex $item 0]
    lassign [dict get $assigned $name] spare kind cluster
    lassign [center [find_inst $spare]] x y
    puts $stream [format "spare %s %s %s %s %.2f %.2f %s" $name $spare $kind $cluster \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [lindex $item 1]]
  }
  set left [dict create]
  dict for {spare item} $spares {
    dict incr left [lindex $item 0]
  }
  dict for {kind count} $left {
    puts $stream "left $kind $count"
  }
  dict for {name net} $changed {
    puts $stream "net $name"
  }
  close $stream
}
puts "eco: [llength $change] spare cells used, [dict size $changed] nets of the change"
foreach item $change {
  set name [lindex $item 0]
  puts "eco: $name [lindex $item 1] [lrange [dict get $assigned $name] 0 2]"
}

if {$netlist_only} {
  write_verilog $::env(ECO_NETLIST)
  write_db [file rootname $::env(ECO_NETLIST)].odb
  exit
}

# routing
# Only the nets of the change are routed. Every other signal and clock net
# is held: its wire is detached, unchanged, and its segments, vias and
# patches become special wires of the net, which both routers see as fixed
# shapes and leave alone. The patches (minimum-area rectangles) come from
# the base's DEF, as the database's wire iterator does not give them.
# Routing the whole routed database instead reroutes every net in the
# router's windows, and moved neighbours and clock trunks in release 1.1's
# first ECO runs.
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# a tie net left with its driver alone keeps no wire and is not routed
set unrouted {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend unrouted $name
    dict unset changed $name
  }
}
puts "eco: [dict size $changed] nets to route, [llength $unrouted] left with one pin and no wire: $unrouted"

set patch_file $eco_dir/patches.txt
exec python3 eco/def_patches.py $stage_dir/final.def $patch_file
set patches [dict create]
set stream [open $patch_file]
while {[gets $stream line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  dict lappend patches [lindex $fields 0] [lrange $fields 1 end]
}
close $stream
foreach name [dict keys $changed] {
  dict unset patches $name
}

set held {}
proc hold_nets {} {
  global block changed patches held tech
  set held {}
  set counts {0 0 0}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    if {$wire ne "NULL"} {
      set iterator [odb::dbWirePathItr]
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
            lset counts 1 [expr {[lindex $counts 1] + 1}]
          } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            lset counts 0 [expr {[lindex $counts 0] + 1}]
          }
        }
      }
      $wire detach
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        lset counts 2 [expr {[lindex $counts 2] + 1}]
      }
    }
    # the base's guides, which detailed routing would follow
    $net clearGuides
    $net setSpecial
    lappend held $net $wire
  }
  puts "eco: [expr {[llength $held] / 2}] nets held with [lindex $counts 0] segments, [lindex $counts 1] vias and [lindex $counts 2] patches"
}

proc release_nets {} {
  global held
  set rewired {}
  foreach {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rewired [$net getName]
    }
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
  if {[llength $rewired] > 0} {
    error "eco: detailed routing wired [llength $rewired] held nets, such as [lindex $rewired 0]"
  }
  set held {}
}

# The box of the change, for the router's own check after each round
proc change_box {} {
  global changed dbu
  set xs {}
  set ys {}
  dict for {name net} $changed {
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set margin [expr {5 * $dbu}]
  return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
            [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# The base's access points, written by its detailed routing, are taken out:
# with them in the database, release 1.1's ECO routing crashed while writing
# its own (dbITerm::setAccessPoint).
proc clear_access_points {} {
  global block
  set count 0
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr count
  }
  puts "eco: $count access points taken out"
}

# Rounds: the router keeps its spacing rules to held shapes, but not the
# corner rules of M3 (the convex-corner spacing and the corner end-of-line
# keep-out): release 1.1's ECO broke the first at seven places, and release
# 1.3's second ECO left both on its nets. After each round the held wires
# are attached again and the router's own check reads the box of the change.
# Each marker that touches a net of the change gets a keep-out of 200 nm on
# its layer, a shape on the ground net that the router keeps its spacing to
# in the next rounds, and the change is routed again with the router's next
# seed. Blockages (dbObstruction) and shapes of a special net without pins
# were tried first, and the router wired through both. The keep-outs are
# taken out again before each check; the round's database is kept for
# diagnosis.
set keepouts {}
set stream [open eco/unchecked_keepouts.txt]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(M\d)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+\S} $line -> layer x1 y1 x2 y2]} {
    error "eco: eco/unchecked_keepouts.txt: '$line' is not LAYER X1 Y1 X2 Y2 REASON"
  }
  lappend keepouts [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
}
close $stream
puts "eco: [llength $keepouts] keep-outs from eco/unchecked_keepouts.txt"
proc place_keepouts {} {
  global block keepouts tech
  if {[llength $keepouts] == 0} {
    return NULL
  }
  set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
  foreach keepout $keepouts {
    lassign $keepout layer x1 y1 x2 y2
    odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
  }
  return $swire
}
# Only the first round's router sees new shapes: in release 1.3's second ECO
# the keep-outs added after a round, as blockages or as shapes, left the
# next rounds' wiring unchanged at the markers. The keep-outs that a marker
# calls for are therefore written into eco/unchecked_keepouts.txt, which the
# first round reads, and the stage stops.
set rounds 1
for {set round 1} {$round <= $rounds} {incr round} {
  hold_nets
  set keepout_wire [place_keepouts]
  global_route -allow_congestion -congestion_report_file $eco_dir/congestion_$round.rpt
  clear_access_points
  set route_start [clock seconds]
  detailed_route -output_drc $eco_dir/route_drc_$round.rpt -or_seed $round -droute_end_iter 30 -verbose 1
  puts "eco: round $round, detailed routing took [expr {[clock seconds] - $route_start}] s"
  if {$keepout_wire ne "NULL"} {
    odb::dbSWire_destroy $keepout_wire
  }
  release_nets

  lassign [change_box] x1 y1 x2 y2
  set report $eco_dir/check_drc_$round.rpt
  drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $report
  set markers 0
  set ours {}
  set stream [open $report]
  set type ""
  set sources ""
  while {[gets $stream line] >= 0} {
    if {[regexp {violation type:\s*(.*)$} $line -> type]} {
      set sources ""
    } elseif {[regexp {srcs:\s*(.*)$} $line -> sources]} {
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> bx1 by1 bx2 by2 layer]} {
      incr markers
      set touches 0
      # the names keep their escaped brackets, so the line is not read as a list
      foreach {- source} [regexp -all -inline {net:(\S+)} $sources] {
        if {[dict exists $changed $source]} {
          set touches 1
        }
      }
      if {$touches} {
        lappend ours [list $type $layer $bx1 $by1 $bx2 $by2 $sources]
      }
    }
  }
  close $stream
  puts "eco: round $round, the router's check finds $markers markers in the box of the change, [llength $ours] on its nets"
  foreach marker $ours {
    puts "eco:   [lindex $marker 0] on [lindex $marker 1] at [lrange $marker 2 5] ([lindex $marker 6])"
  }
  if {[llength $ours] == 0} {
    break
  }
  write_db $eco_dir/round_$round.odb
  foreach marker $ours {
    lassign $marker type layer bx1 by1 bx2 by2
    set cx [expr {($bx1 + $bx2) / 2.0}]
    set cy [expr {($by1 + $by2) / 2.0}]
    set half [expr {max(0.1, max($bx2 - $bx1, $by2 - $by1) / 2.0 + 0.05)}]
    lappend keepouts [list $layer [expr {round(($cx - $half) * $dbu)}] [expr {round(($cy - $half) * $dbu)}] \
      [expr {round(($cx + $half) * $dbu)}] [expr {round(($cy + $half) * $dbu)}]]
    puts [format "eco: keep-out %s %.2f %.2f %.2f %.2f for %s" $layer [expr {$cx - $half}] [expr {$cy - $half}] \
      [expr {$cx + $half}] [expr {$cy + $half}] $type]
  }
  if {$round == $rounds} {
    error "eco: [llength $ours] markers on the change's nets after $rounds rounds (keep-outs for eco/unchecked_keepouts.txt above)"
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [llength $keepouts] keep-outs used and taken out"

global_connect
check_placement -verbose
if {![design_is_routed]} {
  write_db $eco_dir/route_incomplete.odb
  error "eco: the design has unrouted nets (database kept as route_incomplete.odb)"
}

# final database, DEF and netlist; fill and taps stay as placed
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $eco_dir/final.v -remove_cells $physical
