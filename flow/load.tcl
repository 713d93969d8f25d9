source $::env(ORFS_VARS)
set stage_dir $::env(STAGE_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The fast SIMPLE library is a later release with other arc names, and the
# macro libraries are read once for each corner.
suppress_message STA 1111
suppress_message STA 1140

# slow and fast corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $stage_dir/$input.odb

# After the clock tree the SDC's port budgets count from the mean clock
# arrival (at_mean_arrival), and clocks are propagated.
set ::clock_tree_built [expr {$input ni {synth floorplan macros pdn scan place}}]
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
