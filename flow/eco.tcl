# ECO stage on the routed database: timing with extracted parasitics at both
# corners, in func mode and with scan_en free for the scan hops, and where
# setup or hold fails, repair by threshold-voltage swaps. ASAP7's R, L and SL
# cells share one layout but for the implant layers, so a swap moves no pin
# and needs no new routing. With nothing to fix, the routed database passes
# through unchanged. What a swap cannot fix is reported, and the database is
# still written, so that sign-off measures it.
#
# The first routed run repaired with the resizer and rerouted the touched
# nets instead: 19 resized cells and 40 hold buffers, and the incremental
# detailed routing stopped on DRT-1231 (no access point) at untouched flops
# next to the new cells.
set input route
source flow/load.tcl
source flow/timing.tcl

foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/route.spef
}

# The SDC's port budgets count from a reference clock pin whose arrival is
# nearest the mean (at_mean_arrival), chosen when the SDC is read. Read before
# the extraction, as load.tcl does, it chose its pin on unannotated wires: in
# run 16 this stage read the ingress path to u_parser.ready_q 0.8 ps long and
# sign-off, which chose its pin on the extraction, 3.6 ps short. The SDC is
# read again here, so that both choose on the same parasitics.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set vt_order {SL L R}

# scan_en free for hold, as in shift mode; its setup is timed in shift mode
proc scan_free {free} {
  if {$free} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
  } else {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# The cells of the failing paths: setup at slow, hold at slow and fast, in
# func mode and with scan_en free. Path ends are read out at once, since any
# change of the design or the constraints invalidates them.
proc failing_paths {side limit {margin 0}} {
  set paths {}
  if {$side eq "max"} {
    set checks {{0 slow}}
  } else {
    set checks {{0 slow} {0 fast} {1 slow} {1 fast}}
  }
  foreach check $checks {
    lassign $check free corner
    scan_free $free
    foreach end [sta::find_timing_paths -path_delay $side -corner $corner \
                   -group_path_count $limit -endpoint_path_count 1 -sort_by_slack] {
      if {[$end slack] >= $margin} {
        break
      }
      lappend paths [path_insts $end]
    }
  }
  scan_free 0
  return $paths
}

proc report_eco {stage} {
  report_clock_slacks $stage
  scan_free 1
  foreach clock {clk_core clk_media} {
    foreach corner {slow fast} {
      lassign [clock_slack $clock $corner min] worst total count
      puts [format "%s: scan_en free, %-9s hold  %-5s worst %7.1f ps  failing %d" $stage $clock $corner $worst $count]
    }
  }
  scan_free 0
}

# whether a cell drives a clock net: a clock-tree cell or a clock gate
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# the data-path cells of a path that may change flavor: no clock-tree cell,
# clock gate, macro or port
proc path_insts {end} {
  global block
  set insts {}
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {![clock_cell $inst] && [lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

# the same cell one flavor faster (step -1) or slower (step 1), or ""
proc flavor {inst step} {
  global db vt_order
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base vt]} {
    return ""
  }
  set index [expr {[lsearch -exact $vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return ""
  }
  return [$db findMaster $base[lindex $vt_order $index]]
}

proc worst {side corner} {
  set ends [sta::find_timing_paths -path_delay $side -corner $corner \
              -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

report_eco eco-before

# The clock trees are left as built: balancing them here by flavor swaps of
# tree cells is not done, and no clock-tree cell or clock gate changes.
set swaps 0

# Power recovery. A data cell or flip-flop whose every pin keeps at least
# recovery_slack of setup slack (worst corner, scan_en free) goes one flavor
# slower (SL to L, L to R): the swap moves no pin, and the slower flavors draw
# less internal power (the scan flop's clock pin 0.497 against 0.534 fJ a
# transition at TT at 40 ps of slew, R against L). A flip-flop also needs
# recovery_hold of hold slack on every pin, since the slower flop needs a
# longer hold time: on run 16's routed layout, without that condition, hold at
# FF fell to +4.0 ps on scan hops into FIFO flops swapped to R. Paths that
# then fall under recovery_margin, for setup, or under hold_margin, for hold
# (flip-flops only), get their recovered cells back, round by round.
# Clock-tree cells, clock gates, macros and spare cells (dont-touch) are left
# alone.
set recovery_slack 30
set recovery_hold 8
set recovery_margin 10e-12
set hold_margin 5e-12

# the cells that may go one flavor slower, with their present masters
proc recovery_candidates {} {
  global recovery_slack recovery_hold
  set result {}
  scan_free 1
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [$inst isDoNotTouch] || [string match ICG* $master] || [flavor $inst 1] eq ""} {
      continue
    }
    if {[clock_cell $inst]} {
      continue
    }
    set flop [string match SDF* $master]
    set worst_setup inf
    set worst_hold inf
    foreach pin [get_pins -of_objects $cell] {
      set value [get_property $pin slack_max]
      if {[string is double -strict $value] && $value < $worst_setup} {
        set worst_setup $value
      }
      if {$flop} {
        set value [get_property $pin slack_min]
        if {[string is double -strict $value] && $value < $worst_hold} {
          set worst_hold $value
        }
      }
    }
    if {$worst_setup >= $recovery_slack && $worst_setup < 1e6 && (!$flop || $worst_hold >= $recovery_hold)} {
      dict set result $inst $master
    }
  }
  scan_free 0
  return $result
}

# Two steps: a cell with slack left after the first (SL to L) may take the
# second (L to R).
set recovered_total 0
for {set step 1} {$step <= 2} {incr step} {
  set recovered [recovery_candidates]
  dict for {inst master} $recovered {
    $inst swapMaster [flavor $inst 1]
  }
  puts "eco: power recovery step $step, [dict size $recovered] cells one flavor slower"
  for {set round 1} {$round <= 20} {incr round} {
    set count 0
    set setup_paths [failing_paths max 1000 $recovery_margin]
    foreach insts $setup_paths {
      foreach inst $insts {
        if {[dict exists $recovered $inst]} {
          $inst swapMaster [$db findMaster [dict get $recovered $inst]]
          dict unset recovered $inst
          incr count
        }
      }
    }
    set hold_paths [failing_paths min 1000 $hold_margin]
    foreach insts $hold_paths {
      foreach inst $insts {
        if {[dict exists $recovered $inst] && [string match SDF* [[$inst getMaster] getName]]} {
          $inst swapMaster [$db findMaster [dict get $recovered $inst]]
          dict unset recovered $inst
          incr count
        }
      }
    }
    puts "eco: power recovery step $step round $round, [llength $setup_paths] setup and [llength $hold_paths] hold endpoints under the margins, $count cells back"
    if {$count == 0} {
      break
    }
  }
  puts "eco: power recovery step $step keeps [dict size $recovered] cells one flavor slower"
  incr recovered_total [dict size $recovered]
}
report_clock_slacks eco-recovered

# The drivers of the pins over their slew limit at slow, clock nets left
# out. Pin names come from the report without the escapes that the database
# keeps in instance names.
proc slew_drivers {} {
  global block
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set slash [string last "/" $name]
    if {$slash < 0} {
      set net [[$block findBTerm $name] getNet]
    } else {
      set inst_name [string range $name 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: slew report names $name, which is not in the database"
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [lsearch -exact $drivers [$driver getInst]] < 0} {
      lappend drivers [$driver getInst]
    }
  }
  return $drivers
}

# slew: each driver of a pin over its limit one flavor faster; a net too
# long for any flavor stays over and is reported
set slew_swapped {}
for {set round 1} {$round <= 3} {incr round} {
  set drivers [slew_drivers]
  set count 0
  foreach inst $drivers {
    set faster [flavor $inst -1]
    if {$faster ne ""} {
      $inst swapMaster $faster
      lappend slew_swapped $inst
      incr count
    }
  }
  puts "eco: slew round $round, [llength $drivers] drivers over the limit, $count one flavor faster"
  incr swaps $count
  if {$count == 0} {
    break
  }
}

# Setup: every cell of a path under the margin one flavor faster, for a few
# rounds, with 5 ps in hand.
set setup_margin 5e-12
for {set round 1} {$round <= 6} {incr round} {
  set paths [failing_paths max 1000 $setup_margin]
  if {[llength $paths] == 0} {
    break
  }
  set count 0
  foreach insts $paths {
    foreach inst $insts {
      set faster [flavor $inst -1]
      if {$faster ne ""} {
        $inst swapMaster $faster
        incr count
      }
    }
  }
  puts "eco: setup round $round, [llength $paths] endpoints, $count cells one flavor faster"
  incr swaps $count
  if {$count == 0} {
    break
  }
}

# hold: on each path under the margin, cells one flavor slower, kept only
# where setup at slow stays met through them. Run 12's sign-off read hold
# 2.3 ps worse at FF than this stage's own extraction (scan_in[12] to a FIFO
# flop's SI pin, -1.3 ps against +1.0 ps), so paths under hold_margin (5 ps)
# are repaired. Run 20's stage stopped at its third round with 4 endpoints
# still under the margin (2 cells swapped in that round), and sign-off read
# +3.7 ps at FF on one of them, a write-data pin of the context RAM, so the
# rounds go on while cells are swapped, up to 8.
for {set round 1} {$round <= 8} {incr round} {
  set paths [failing_paths min 1000 $hold_margin]
  if {[llength $paths] == 0} {
    break
  }
  set count 0
  foreach insts $paths {
    foreach inst $insts {
      set slower [flavor $inst 1]
      if {$slower eq "" || [lsearch -exact $slew_swapped $inst] >= 0} {
        continue
      }
      set before [[$inst getMaster] getName]
      set setup_before [worst max slow]
      $inst swapMaster $slower
      if {[worst max slow] < [expr {min(0.0, $setup_before)}]} {
        $inst swapMaster [$db findMaster $before]
      } else {
        incr count
      }
    }
  }
  puts "eco: hold round $round, [llength $paths] endpoints, $count cells one flavor slower"
  incr swaps $count
  if {$count == 0} {
    break
  }
}

report_eco eco-after
set left_setup [llength [failing_paths max 1000]]
set left_hold [llength [failing_paths min 1000]]
set left_slew [llength [slew_drivers]]
puts "eco: $swaps flavor swaps; $left_setup setup and $left_hold hold path ends and $left_slew slew drivers still failing"
write_db $stage_dir/eco.odb
