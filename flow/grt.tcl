set input cts
source flow/load.tcl
source flow/timing.tcl

set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

# Signals on M2 to M7, clocks on M4 to M7 (M8 and M9 carry power only). The
# adjustment leaves that share of each layer's tracks to the detailed router.
# With 0.25 on every layer, the first routed run's global route used M2 to 50%
# and M3 to 47%, but M5 to M7 to 2 to 13%, and 38,000 of the 47,363
# violations of the router's first iteration lay on M2 and M3 (end-of-line
# keep-out, spacing, shorts), where the cells' pins are reached. M2 and M3
# therefore keep more tracks free, which moves wiring up to M4 to M7. Global
# routing fails on any overflow that it cannot resolve, and its final report
# gives each layer's usage, M7 with its new power straps included.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

pin_access
global_route -congestion_iterations 50 -congestion_report_iter_step 10 \
  -congestion_report_file $stage_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
# port budgets from a reference pin chosen on these parasitics (flow/eco.tcl)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_slacks grt-before-repair

# electrical repair, then setup and hold, on global-route parasitics; each
# change is legalized and its nets routed again incrementally. The first
# routed run met the slew limit on global-route parasitics and then missed it
# at 279 pins at SS with extracted ones, by up to 23% (393 ps for 320), so
# run 12 repaired slew and capacitance here with a margin of 25%. There one
# logic net (a BUFx10 to 103 pins) met that margin's 240 ps on global-route
# parasitics and read 333 ps at sign-off, even after the ECO stage had
# swapped its driver to SLVT: the estimate missed by at least 39%. Slew is
# therefore repaired with a margin of 40% (192 ps), capacitance still 25%.
# scan_en is freed again, as at placement: with the func SDC's case analysis
# repair passes over its tree, and in run 12 27 of its pins ended over the
# slew limit once extracted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 40 -cap_margin 25
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/grt_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -skip_last_gasp -repair_tns 100
set before [llength [$block getInsts]]
repair_hold_with_scan 8
puts "grt: [expr {[llength [$block getInsts]] - $before}] cells added by hold repair"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/grt_congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing

report_clock_slacks grt
report_design_area
write_db $stage_dir/grt.odb
