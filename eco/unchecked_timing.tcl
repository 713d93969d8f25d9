# Timing of a routed database with its extracted parasitics at SS, TT and
# FF, in func mode and with scan_en free, and the slack through each net of
# the change that the database has. The ECO is metal only, so nothing is
# repaired here. Run on release 1.2's final database with the same net list,
# it gives the figures that the change is held against.
source $::env(ORFS_VARS)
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

read_db $::env(TIMING_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(TIMING_SPEF)
}
set block [ord::get_db_block]
set label $::env(TIMING_LABEL)

proc scan_free {free} {
  if {$free} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
  } else {
    set_case_analysis 0 [get_ports scan_en]
  }
}

proc worst {side corner args} {
  set ends [sta::find_timing_paths -path_delay $side -corner $corner \
              -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return "-"
  }
  return [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

# whole design
foreach free {0 1} {
  scan_free $free
  set mode [expr {$free ? "scan_en free" : "func"}]
  puts [format "%s: %-12s setup slow    worst %7s ps" $label $mode [worst max slow]]
  foreach corner $corners {
    puts [format "%s: %-12s hold  %-7s worst %7s ps" $label $mode $corner [worst min $corner]]
  }
}
scan_free 0

# nets of the change: slack through each net's driver, setup at SS and hold
# at each corner, in func mode
set stream [open $::env(TIMING_NETS)]
set names {}
while {[gets $stream line] >= 0} {
  if {[regexp {^net (\S+)$} $line -> name]} {
    lappend names $name
  }
}
close $stream
if {[llength $names] == 0} {
  error "timing: no nets in $::env(TIMING_NETS)"
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts [format "net: %-12s %-32s absent" $label $name]
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts [format "net: %-12s %-32s undriven" $label $name]
    continue
  }
  set pin [get_pins -quiet "[string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
  if {$pin eq ""} {
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  }
  if {$pin eq ""} {
    error "timing: no pin for the driver of $name"
  }
  set figures [list [worst max slow -through $pin]]
  foreach corner $corners {
    lappend figures [worst min $corner -through $pin]
  }
  puts [format "net: %-12s %-32s setup slow %7s hold slow %7s typical %7s fast %7s" $label $name {*}$figures]
}

# the status port
puts [format "port: %-12s status_data\[6\] setup slow %7s hold fast %7s" $label \
  [worst max slow -to [get_ports {status_data[6]}]] [worst min fast -to [get_ports {status_data[6]}]]]
