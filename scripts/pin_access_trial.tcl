# Trial of a pin-access cause on the global-routed database: the masters in
# TRIAL_PAD_MASTERS get TRIAL_PAD_SITES of placement padding on each side, the
# placement is legalized again, the design is routed globally as flow/grt.tcl
# routes it, and detailed routing runs its first iteration only, so that its
# violation count can be compared with the flow's own first iteration. A
# diagnosis: it writes no database that a later stage reads.
#   TRIAL_DIR    folder for the log and the report (the stage folder's own
#                databases are only read)
set input grt
source flow/load.tcl

set masters {}
foreach pattern $::env(TRIAL_PAD_MASTERS) {
  foreach master [[ord::get_db] getLibs] {
    foreach m [$master getMasters] {
      if {[string match $pattern [$m getName]]} {
        lappend masters [$m getName]
      }
    }
  }
}
if {[llength $masters] == 0} {
  error "trial: no master matches $::env(TRIAL_PAD_MASTERS)"
}
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $masters} {
    incr count
  }
}
puts "trial: [llength $masters] masters, $count instances padded by $::env(TRIAL_PAD_SITES) sites on each side"
# With padding, the detailed placer crashed in its group placement (signal 11
# in checkPadding from placeGroups2, run 18's global-route database), so the
# trial drops the placement regions and groups first: the media registers may
# then leave their area, which a trial does not judge.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
set_placement_padding -masters $masters -left $::env(TRIAL_PAD_SITES) -right $::env(TRIAL_PAD_SITES)
detailed_placement
# No check_placement: the fixed spare flops keep their abutting spare cells,
# which the padding rule then flags (166 of them on run 18's database).

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
pin_access
global_route -congestion_iterations 50 -verbose

detailed_route -output_drc $::env(TRIAL_DIR)/trial_drc.rpt -droute_end_iter 1 -drc_report_iter_step 1 \
  -or_seed 1 -verbose 1
