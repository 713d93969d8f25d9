# Release 1.1 on release 1.0's final database: the application tag FFFFh
# escapes the guard and reference-tag checks. The escape term of the guard
# checker's RTL patch (eco/escape.patch) is built here from a few cells: an
# all-ones test of u_guard.s1_app_tag, ORed into the guard-ok and
# reference-tag-ok bits of the record that enters the end-record queue. Base
# cells keep their masters and places. As in the base flow, the fill is
# placed after routing: it is taken out first, and put back once the new and
# the changed nets are routed.
set input $::env(ECO_START)
source flow/load.tcl

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# the database keeps brackets in instance names escaped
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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] drives no net"
}

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc is_register {inst} {
  return [expr {[$inst isBlock] || [[$inst getMaster] isSequential]}]
}

# nets in the combinational fan-in of a net, up to a depth
proc fanin_nets {net depth} {
  set nets {}
  set front [list $net]
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
      if {[dict exists $nets [$net getName]]} {
        continue
      }
      dict set nets [$net getName] $net
      set inst [driver_inst $net]
      if {$inst eq "" || [is_register $inst]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set front $next
  }
  return $nets
}

proc intersect {dicts} {
  set common [lindex $dicts 0]
  foreach other [lrange $dicts 1 end] {
    set common [dict filter $common script {name net} {dict exists $other $name}]
  }
  return $common
}

# The point where the entries' cones meet: of the nets that read every
# source net, the one that has all the others in its fan-in. Nearer the
# loads the cones split.
proc meeting_net {nets sources} {
  set reading [dict create]
  set behind [dict create]
  dict for {name net} $nets {
    set cone [fanin_nets $net 12]
    set all 1
    foreach source $sources {
      if {![dict exists $cone [$source getName]]} {
        set all 0
      }
    }
    if {$all} {
      dict set reading $name $net
      dict set behind $name $cone
    }
  }
  set found {}
  dict for {name net} $reading {
    set covers 1
    dict for {other item} $reading {
      if {![dict exists [dict get $behind $name] $other]} {
        set covers 0
      }
    }
    if {$covers} {
      lappend found $net
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] meeting nets among [dict keys $reading]"
  }
  return [lindex $found 0]
}

# Logic sense of a pin in a net: the pin's cone is evaluated over every
# value of its other inputs, cutting at nets that the net does not reach.
# Returns 1 (the pin follows the net), -1 (it inverts it), or fails.
set functions [dict create]
proc cell_function {master pin} {
  global functions
  set key $master/$pin
  if {![dict exists $functions $key]} {
    set port [lindex [get_lib_pins */$master/$pin] 0]
    if {$port eq ""} {
      error "eco: no Liberty pin $key"
    }
    set text [$port function]
    if {[string first ^ $text] >= 0 || $text eq ""} {
      error "eco: $key has function '$text', which the sense check does not read"
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$v(&)} text
    dict set functions $key [string map {* & + |} $text]
  }
  return [dict get $functions $key]
}

proc reached {net depth} {
  set nets [dict create [$net getName] 1]
  set front [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach item $front {
      foreach iterm [$item getITerms] {
        if {![$iterm isInputSignal] || [is_register [$iterm getInst]]} {
          continue
        }
        set out [output_net [$iterm getInst]]
        if {![dict exists $nets [$out getName]]} {
          dict set nets [$out getName] 1
          lappend next $out
        }
      }
    }
    set front $next
  }
  return $nets
}

proc evaluate {net values} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  array set v {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set v([[$input getMTerm] getName]) [evaluate [$input getNet] $values]
    }
  }
  return [expr [cell_function $master [[$driver getMTerm] getName]]]
}

proc sense {net iterm} {
  set reach [reached $net 6]
  set leaves {}
  set front [list [$iterm getNet]]
  while {[llength $front] > 0} {
    set item [lindex $front 0]
    set front [lrange $front 1 end]
    if {[$item getName] eq [$net getName]} {
      continue
    }
    set inst [driver_inst $item]
    if {![dict exists $reach [$item getName]] || $inst eq "" || [is_register $inst]} {
      if {[lsearch -exact $leaves $item] < 0} {
        lappend leaves $item
      }
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend front [$input getNet]
      }
    }
  }
  if {[llength $leaves] > 12} {
    error "eco: [llength $leaves] free inputs between [$net getName] and its load"
  }
  set rising 0
  set falling 0
  for {set code 0} {$code < (1 << [llength $leaves])} {incr code} {
    set values [dict create]
    set bit 0
    foreach leaf $leaves {
      dict set values [$leaf getName] [expr {($code >> $bit) & 1}]
      incr bit
    }
    dict set values [$net getName] 0
    set low [evaluate [$iterm getNet] $values]
    dict set values [$net getName] 1
    set high [evaluate [$iterm getNet] $values]
    if {$high > $low} {
      incr rising
    } elseif {$high < $low} {
      incr falling
    }
  }
  if {$rising > 0 && $falling == 0} {
    return 1
  }
  if {$falling > 0 && $rising == 0} {
    return -1
  }
  error "eco: [$net getName] reaches [[$iterm getInst] getName] with no single sense ($rising rising, $falling falling)"
}

# points of the change
# The record's bit 3 is the guard-ok result, bit 4 the reference-tag-ok
# register, bits 5 to 20 the application tag. Each bit's data net is the one
# that all eight queue entries of that bit read and no entry of the other
# bit does.
proc entry_d {entry bit} {
  return [[find_inst "u_parser.u_end_queue.entry\[$entry\]\[$bit\]\$_DFFE_PP_"] findITerm D]
}

proc common_cone {bit} {
  set per_entry {}
  for {set entry 0} {$entry < 8} {incr entry} {
    lappend per_entry [fanin_nets [[entry_d $entry $bit] getNet] 5]
  }
  return [intersect $per_entry]
}

# the guard-ok result reads every bit of the host guard register
set guard_sources {}
for {set index 0} {$index < 16} {incr index} {
  lappend guard_sources [output_net [find_inst "u_guard.s1_guard\[$index\]\$_DFF_P_"]]
}
set guard_net [meeting_net [common_cone 3] $guard_sources]
set reftag_flop [find_inst {u_guard.s1_reftag_ok$_DFF_P_}]
set reftag_net [meeting_net [common_cone 4] [list [output_net $reftag_flop]]]
puts "eco: guard-ok net [$guard_net getName] (driven by [[driver_inst $guard_net] getName]), reference-tag-ok net [$reftag_net getName]"

set guard_sense [sense $guard_net [entry_d 0 3]]
set reftag_sense [sense $reftag_net [entry_d 0 4]]
set tag_nets {}
set tag_senses {}
for {set index 0} {$index < 16} {incr index} {
  set net [output_net [find_inst "u_guard.s1_app_tag\[$index\]\$_DFF_P_"]]
  lappend tag_nets $net
  lappend tag_senses [sense $net [entry_d 0 [expr {5 + $index}]]]
}
puts "eco: senses guard-ok $guard_sense, reference-tag-ok $reftag_sense, application tag $tag_senses"

# the loads that move to the new net: those in an entry's cone of the bit
proc cone_loads {net bit} {
  set cone [dict create]
  for {set entry 0} {$entry < 8} {incr entry} {
    set cone [dict merge $cone [fanin_nets [[entry_d $entry $bit] getNet] 5]]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "u_parser.u_end_queue.entry*" [string map {\\ {}} [$inst getName]]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend loads $iterm
      }
      continue
    }
    if {![is_register $inst] && [dict exists $cone [[output_net $inst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set guard_loads [cone_loads $guard_net 3]
set reftag_loads [cone_loads $reftag_net 4]
puts "eco: [llength $guard_loads] of [expr {[llength [$guard_net getITerms]] - 1}] guard-ok loads and [llength $reftag_loads] of [expr {[llength [$reftag_net getITerms]] - 1}] reference-tag-ok loads move"

# new cells
# On a synthesized netlist (ECO_NETLIST names the output) only the cells are
# added.
set netlist_only [info exists ::env(ECO_NETLIST)]

set vt L
set added {}
proc add_cell {kind name inputs} {
  global block db vt added
  set master [$db findMaster ${kind}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "eco: no master ${kind}_ASAP7_75t_$vt"
  }
  set inst [odb::dbInst_create $block $master eco_escape_$name]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  set pins [lsort $pins]
  if {[llength $pins] != [llength $inputs]} {
    error "eco: $kind has inputs $pins, [llength $inputs] nets given"
  }
  foreach pin $pins net $inputs {
    [$inst findITerm $pin] connect $net
  }
  set out [odb::dbNet_create $block eco_escape_${name}_net]
  [$inst findITerm Y] connect $out
  lappend added $inst
  return $out
}

# application tag all ones: each input of the OR tree is low for a one
set low_nets {}
set index 0
foreach net $tag_nets sense $tag_senses {
  if {$sense > 0} {
    set net [add_cell INVx1 tag_inverse$index [list $net]]
  }
  lappend low_nets $net
  incr index
}
set ors {}
for {set group 0} {$group < 4} {incr group} {
  lappend ors [add_cell OR4x1 tag_any$group [lrange $low_nets [expr {4 * $group}] [expr {4 * $group + 3}]]]
}
set none_low [add_cell NOR2x1 tag_none0 [lrange $ors 0 1]]
set none_high [add_cell NOR2x1 tag_none1 [lrange $ors 2 3]]

set escape ""
set escape_inverse ""
proc escape_net {polarity} {
  global escape escape_inverse none_low none_high
  if {$polarity > 0} {
    if {$escape eq ""} {
      set escape [add_cell AND2x2 escape [list $none_low $none_high]]
    }
    return $escape
  }
  if {$escape_inverse eq ""} {
    set escape_inverse [add_cell NAND2x1 escape_inverse [list $none_low $none_high]]
  }
  return $escape_inverse
}

# an ok bit that follows its net is ORed with the escape, one that inverts
# it is ANDed with the escape's inverse
proc gate_ok {name net sense loads} {
  if {$sense > 0} {
    set out [add_cell OR2x2 $name [list $net [escape_net 1]]]
  } else {
    set out [add_cell AND2x2 $name [list $net [escape_net -1]]]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  return $out
}
set guard_out [gate_ok guard_ok $guard_net $guard_sense $guard_loads]
set reftag_out [gate_ok reftag_ok $reftag_net $reftag_sense $reftag_loads]
puts "eco: [llength $added] cells added: [lmap inst $added {[$inst getMaster] getName}]"
if {$netlist_only} {
  write_verilog $::env(ECO_NETLIST)
  write_db [file rootname $::env(ECO_NETLIST)].odb
  exit
}

# placement
# Each new cell goes to the mean place of the cells that it connects, where
# the fill in a small window is taken out. With every other cell locked, the
# detailed placer moves only the new ones onto free sites.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Fill out, as the base routed without it. Routed with the fill in place,
# the first ECO runs stopped on DRT-1231 at untouched flops' D pins, each
# with a single access point, 90 um from the new cells.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}

set targets [dict create]
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      lassign [center $peer] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  dict set targets [$inst getName] [list $x $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] px py
  puts [format "eco: %-28s %-22s at (%.3f, %.3f) um, %.2f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] \
    [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]]
}

global_connect
check_placement -verbose

# routing
# The new nets have no wires, and the changed ones lose theirs: the guard-ok
# and reference-tag-ok nets gave loads away, the tag nets gained some.
set changed [list $guard_net $reftag_net {*}$tag_nets]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [lsearch -exact $changed [$iterm getNet]] < 0 && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend changed [$iterm getNet]
    }
  }
}
# Detailed routing stopped on DRT-1231 (a pin without access point) at
# untouched pins, as it can in an ECO on a routed block; the nets of the
# pins listed in eco/escape_reroute.txt are routed again as well.
set reroute [open eco/escape_reroute.txt]
foreach line [split [read $reroute] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set slash [string last "/" $line]
  set iterm [[find_inst [string range $line 0 [expr {$slash - 1}]]] findITerm [string range $line [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $line in eco/escape_reroute.txt is not a connected pin"
  }
  if {[lsearch -exact $changed [$iterm getNet]] < 0} {
    lappend changed [$iterm getNet]
  }
}
close $reroute

foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] nets routed again: [lmap net $changed {$net getName}]"

# Held wiring. Detailed routing on the whole routed database reroutes every
# net in its windows: the fourth ECO run took 18 minutes an iteration over
# the whole die and ended its first with 872 violations. So every other
# signal and clock net is held: its wire is detached from it, unchanged, and
# its segments, vias and patches become special wires of the net, which the
# global and the detailed router see as fixed shapes and do not route. After
# routing the special wires are removed and each wire is attached again.
# The patches (minimum-area rectangles) are read from the base's DEF, as the
# database's wire iterator does not give them. The held nets lose their
# global-routing guides, which the detailed router reads for every net.
set patch_file $eco_dir/escape_patches.txt
exec python3 eco/def_patches.py $stage_dir/$input.def $patch_file
set patches [dict create]
set stream [open $patch_file]
while {[gets $stream line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  dict lappend patches [lindex $fields 0] [lrange $fields 1 end]
}
close $stream

set tech [$db getTech]
set changed_names [dict create]
foreach net $changed {
  dict set changed_names [$net getName] 1
}
set held {}
set held_segments 0
set held_vias 0
set held_patches 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_names [$net getName]]} {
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
          incr held_vias
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          incr held_segments
        }
      }
    }
    $wire detach
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr held_patches
    }
    dict unset patches [$net getName]
  }
  # the base's routing guides, which detailed routing would follow
  $net clearGuides
  $net setSpecial
  lappend held $net $wire
}
foreach name [dict keys $changed_names] {
  dict unset patches $name
}
if {[dict size $patches] > 0} {
  error "eco: patches of [dict size $patches] nets that are not held, such as [lindex [dict keys $patches] 0]"
}
puts "eco: [expr {[llength $held] / 2}] nets held with $held_segments segments, $held_vias vias and $held_patches patches"

# Blockages where the routing of an earlier ECO run broke a rule against a
# held shape (eco/escape_blockages.txt): the router keeps its spacing rules
# to held shapes, but not the corner-to-corner rules. Widening the held
# shapes by 3 nm instead was tried: on M2 and M3 it left 51 violations after
# eight iterations, when it was stopped, and on M3 alone one violation that
# stayed to the router's last iteration (57).
set blockages {}
set stream [open eco/escape_blockages.txt]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  set layer [$tech findLayer [lindex $fields 0]]
  if {[llength $fields] != 5 || $layer eq "NULL"} {
    error "eco: eco/escape_blockages.txt: '$line' is not LAYER XMIN YMIN XMAX YMAX"
  }
  lassign [lmap value [lrange $fields 1 end] {expr {round($value * $dbu)}}] x1 y1 x2 y2
  lappend blockages [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
}
close $stream
puts "eco: [llength $blockages] routing blockages from eco/escape_blockages.txt"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
global_route -allow_congestion -congestion_report_file $eco_dir/escape_congestion.rpt

# The base's access points, written by its detailed routing, are taken out:
# with them in the database, detailed routing crashed after routing, while
# writing its own (dbITerm::setAccessPoint), in a trial from this point.
set access_points 0
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
  incr access_points
}
puts "eco: $access_points access points of the base taken out"

set route_start [clock seconds]
detailed_route -output_drc $eco_dir/escape_route_drc.rpt -output_maze $eco_dir/escape_route_maze.log \
  -or_seed 1 -drc_report_iter_step 5 -verbose 1
puts "eco: detailed routing took [expr {[clock seconds] - $route_start}] s"

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

set rewired 0
foreach {net wire} $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
  if {$wire ne "NULL"} {
    $wire attach $net
  }
}
if {$rewired > 0} {
  error "eco: detailed routing wired $rewired held nets"
}
puts "eco: [expr {[llength $held] / 2}] held nets have their wires again"

# fill after routing, as in the base's final stage
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
set fill_after [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]
puts "eco: $fill_removed fill cells taken out before routing, $fill_after placed after it"
global_connect
check_placement -verbose

write_db $eco_dir/escape_route.odb
if {![design_is_routed]} {
  file rename -force $eco_dir/escape_route.odb $eco_dir/escape_route_incomplete.odb
  error "eco: the design has unrouted nets (database kept as escape_route_incomplete.odb)"
}
