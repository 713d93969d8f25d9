# Timing procedures shared by the stages after the clock tree.

# Hold is repaired at both corners with a margin beyond the SDC's 8 ps
# uncertainty. The func SDC holds scan_en low, which disables the scan inputs'
# hold checks (their Liberty arcs carry 'when SE'), so scan_en is freed for
# the repair and the shift hops get their buffers too. Its setup is timed in
# shift mode, so here it is cut for setup only while hold is repaired; this is
# a flow setting, not a sign-off constraint. The case analysis is restored
# afterwards, which gives the func SDC's constraints back.
proc repair_hold_with_scan {margin} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}

# worst slack, total negative slack and failing endpoints, in ps
proc clock_slack {clock corner side} {
  set paths [sta::find_timing_paths -path_delay $side -to [get_clocks $clock] -corner $corner \
               -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $side paths to $clock at $corner"
  }
  set worst [expr {[[lindex $paths 0] slack] * 1e12}]
  set total 0.0
  set failing 0
  foreach path $paths {
    set value [expr {[$path slack] * 1e12}]
    if {$value >= 0} {
      break
    }
    set total [expr {$total + $value}]
    incr failing
  }
  return [list $worst $total $failing]
}

proc report_clock_slacks {stage} {
  foreach clock {clk_core clk_media} {
    lassign [clock_slack $clock slow max] worst total failing
    puts [format "%s: %-9s setup slow  worst %7.1f ps  tns %10.1f ps  failing %d" $stage $clock $worst $total $failing]
    foreach corner {slow fast} {
      lassign [clock_slack $clock $corner min] worst total failing
      puts [format "%s: %-9s hold  %-5s worst %7.1f ps  tns %10.1f ps  failing %d" $stage $clock $corner $worst $total $failing]
    }
  }
}
