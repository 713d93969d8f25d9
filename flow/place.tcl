set input scan
source flow/load.tcl

# Scan flops may be resized here, unlike in synthesis.
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

# The func SDC holds scan_en low by case analysis, and buffer_ports and
# repair_design pass over a net that is constant there: the first routed run
# left scan_en one net of 15,994 pins (shift-mode setup -188 ns, slew 395 ns).
# It is freed for the port buffers and the electrical repair, so that it gets
# a buffer tree, and held again before setup repair, whose func timing would
# otherwise include it.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs

# Timing-driven because a half round has about 770 ps of logic at SS, and
# routability-driven because the 256-bit ingress and the key-store channels
# crowd M2 to M4. The target density is the ring band's planned 60%, and the
# scan stage's placement is the start, so the chains stay short.
source flow/regions.tcl
set held [concat [hold_ring_registers $block] [hold_media_registers $block]]
set media_blockage [block_media_box $block]
global_placement -skip_initial_place -timing_driven -routability_driven \
  -density 0.60 -pad_left 1 -pad_right 1
release_registers $held
create_media_region $block $media_blockage
estimate_parasitics -placement

# electrical and setup repair
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -repair_tns 100

# legalize
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
check_media_region $block
estimate_parasitics -placement

# results
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -group_path_count 5 -format end
report_design_area

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "place: %d cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]

# no signal net without a buffer tree: the largest in the first routed run,
# scan_en aside, drove 102 pins
set widest 0
set widest_net ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $widest} {
    set widest $loads
    set widest_net [$net getName]
  }
}
puts "place: widest signal net $widest_net with $widest loads"
if {$widest > 200} {
  error "place: $widest_net drives $widest loads without a buffer tree"
}

write_db $stage_dir/place.odb
