# ECO stage on the routed database: timing with extracted parasitics at both
# corners, and where setup or hold fails, repair by the resizer with the
# changed cells legalized and only their nets routed again. With nothing to
# fix, the routed database passes through unchanged.
set input route
source flow/load.tcl
source flow/timing.tcl

set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/route.spef
}

report_clock_slacks eco-before

set failing 0
foreach clock {clk_core clk_media} {
  if {[lindex [clock_slack $clock slow max] 0] < 0} {
    incr failing
  }
  foreach corner {slow fast} {
    if {[lindex [clock_slack $clock $corner min] 0] < 0} {
      incr failing
    }
  }
}

if {$failing == 0} {
  puts "eco: nothing to fix, the routed database passes through"
  write_db $stage_dir/eco.odb
  exit
}

# instances and their masters before the repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_hold_with_scan 4
detailed_placement
check_placement -verbose

# nets of the added, resized or moved cells lose their wires and are routed
# again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "eco: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/eco_drc.rpt -or_seed 1 -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
write_db $stage_dir/eco.odb
