# Timing of the escape ECO's routed database with its extracted parasitics,
# at SS, TT and FF, in func mode and with scan_en free for the scan hops.
# Repair is by threshold-voltage swaps of data cells only, which move no pin
# and need no new routing: setup at SS one flavor faster, hold under 5 ps at
# any of the three corners one flavor slower where setup at SS stays met. No
# clock-tree cell changes, so the base's clock balance is not run. The procs
# follow the base's ECO stage (flow/eco.tcl), which stays as release 1.0
# built it and times SS and FF only. Then the final database and netlist.
source $::env(ORFS_VARS)
set stage_dir $::env(ECO_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

# three corners; the platform's typical list holds the standard cells alone
set corners {slow typical fast}
define_corners {*}$corners
set libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  fast $::env(FAST_LIB_FILES)]
foreach corner $corners {
  foreach lib [dict get $libraries $corner] {
    read_liberty -corner $corner $lib
  }
}

read_db $stage_dir/escape_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $stage_dir/escape_route.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set vt_order {SL L R}
set hold_margin 5e-12

proc scan_free {free} {
  if {$free} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
  } else {
    set_case_analysis 0 [get_ports scan_en]
  }
}

proc worst {side corner} {
  set ends [sta::find_timing_paths -path_delay $side -corner $corner \
              -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc report_stage {stage} {
  global corners
  foreach free {0 1} {
    scan_free $free
    set label [expr {$free ? "scan_en free" : "func"}]
    if {!$free} {
      puts [format "%s: %-12s setup slow    worst %7.1f ps" $stage $label [worst max slow]]
    }
    foreach corner $corners {
      puts [format "%s: %-12s hold  %-7s worst %7.1f ps" $stage $label $corner [worst min $corner]]
    }
  }
  scan_free 0
}

# the data-path cells of a path: no clock-tree cell, clock gate, macro or port
proc path_insts {end} {
  set insts {}
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {!$clock_cell && [lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

proc failing_paths {side limit {margin 0}} {
  global corners
  set paths {}
  if {$side eq "max"} {
    set checks {{0 slow}}
  } else {
    set checks {}
    foreach free {0 1} {
      foreach corner $corners {
        lappend checks [list $free $corner]
      }
    }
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

report_stage escape-before
set swapped {}

# setup
for {set round 1} {$round <= 6} {incr round} {
  set paths [failing_paths max 1000]
  if {[llength $paths] == 0} {
    break
  }
  set count 0
  foreach insts $paths {
    foreach inst $insts {
      set faster [flavor $inst -1]
      if {$faster ne ""} {
        $inst swapMaster $faster
        lappend swapped $inst
        incr count
      }
    }
  }
  puts "eco: setup round $round, [llength $paths] endpoints, $count cells one flavor faster"
  if {$count == 0} {
    break
  }
}

# hold
for {set round 1} {$round <= 3} {incr round} {
  set paths [failing_paths min 1000 $hold_margin]
  if {[llength $paths] == 0} {
    break
  }
  set count 0
  foreach insts $paths {
    foreach inst $insts {
      set slower [flavor $inst 1]
      if {$slower eq ""} {
        continue
      }
      set before [[$inst getMaster] getName]
      set setup_before [worst max slow]
      $inst swapMaster $slower
      if {[worst max slow] < [expr {min(0.0, $setup_before)}]} {
        $inst swapMaster [$db findMaster $before]
      } else {
        lappend swapped $inst
        incr count
      }
    }
  }
  puts "eco: hold round $round, [llength $paths] endpoints, $count cells one flavor slower"
  if {$count == 0} {
    break
  }
}

report_stage escape-after
set left_setup [llength [failing_paths max 1000]]
set left_hold [llength [failing_paths min 1000 $hold_margin]]
puts "eco: [llength [lsort -unique $swapped]] cells swapped; $left_setup setup path ends failing and $left_hold hold path ends under the margin"

# final database
global_connect
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $stage_dir/final.v -remove_cells $physical
