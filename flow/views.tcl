# Hand-off views of the final layout. Liberty is written in a session of its
# own for each corner: with both corners loaded, the fast model gets the slow
# clock-to-output delays.
source $::env(ORFS_VARS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

set stage_dir $::env(STAGE_DIR)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)

set corner [expr {$view in {slow fast} ? $view : "slow"}]
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $lib
}
read_db $stage_dir/final.odb

# Timing models are written from the SDC without set_driving_cell, which would
# otherwise count the port driver into every arc.
set mode [expr {$view eq "shift" ? "shift" : "func"}]
set sdc_in [open constraints/$mode.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
if {$view in {slow fast}} {
  set sdc_text [join [lsearch -all -inline -not -regexp [split $sdc_text "\n"] {^\s*set_driving_cell}] "\n"]
}
set sdc_file $stage_dir/views_$view.sdc
set sdc_out [open $sdc_file w]
puts $sdc_out $sdc_text
close $sdc_out

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $stage_dir/final.spef

switch $view {
  slow -
  fast {
    write_timing_model -library_name aitne_xts_$view $views/aitne_xts_$view.lib
  }
  func {
    write_abstract_lef -bloat_occupied_layers $views/aitne_xts.lef
    write_sdc -no_timestamp $views/aitne_xts_func.sdc
  }
  shift {
    write_sdc -no_timestamp $views/aitne_xts_shift.sdc
  }
}
