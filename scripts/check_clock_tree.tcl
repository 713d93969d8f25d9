# Insertion delay and skew of each clock at the register and SRAM clock pins,
# from the routed layout with extracted parasitics, at both corners.
set input $::env(CHECK_STAGE)
source flow/load.tcl

# Before routing (CHECK_SPEF empty) the placement estimate stands in, with
# clock wires on M5 as the tree was built, and the figures are only a preview.
if {$::env(CHECK_SPEF) eq ""} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "note: placement estimate of the parasitics, not an extraction"
} elseif {![file exists $::env(CHECK_SPEF)]} {
  puts "FAIL parasitics: $::env(CHECK_SPEF) not found"
  exit 1
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
}

# limits of the specification, ps
set insertion_limit {clk_core 320 clk_media 300}
set skew_limit {clk_core 70 clk_media 100}

set arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend arrivals [list $clock $corner] [expr {$time * 1e12}]
    }
  }
}

set failed 0
foreach clock {clk_core clk_media} {
  foreach corner {slow fast} {
    if {![dict exists $arrivals [list $clock $corner]]} {
      puts "FAIL $clock $corner: no clock pins found"
      incr failed
      continue
    }
    set times [dict get $arrivals [list $clock $corner]]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$high - $low}]
    set ok [expr {$skew <= [dict get $skew_limit $clock] && ($corner ne "slow" || $high <= [dict get $insertion_limit $clock])}]
    if {!$ok} {
      incr failed
    }
    puts [format "%s %s %s: %d pins, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps (limits: skew %s, insertion %s at slow)" \
      [expr {$ok ? "PASS" : "FAIL"}] $clock $corner [llength $times] $low $mean $high $skew [dict get $skew_limit $clock] \
      [dict get $insertion_limit $clock]]
  }
}
puts "clock tree: [expr {4 - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
