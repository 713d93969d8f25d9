source $::env(ORFS_VARS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

set stage_dir $::env(STAGE_DIR)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)

# Each corner is read in a session of its own, because with several corners
# loaded the fast model gets the slow clock-to-output delays. The abstract and
# the SDC of each mode are written at the slow corner. The platform's typical
# list holds the standard cells alone, so the SRAM libraries (typical view
# only, read at every corner) are added to it.
set mode [expr {[string match shift* $view] ? "shift" : "func"}]
set corner [lindex [split $view _] end]
set libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  fast $::env(FAST_LIB_FILES)]
set model [dict exists $libraries $corner]
foreach lib [dict get $libraries [expr {$model ? $corner : "slow"}]] {
  read_liberty $lib
}

read_db $stage_dir/final.odb
read_spef $stage_dir/final.spef

# Timing models are written from the SDC without set_driving_cell, which would
# otherwise count the port driver into every arc.
set sdc_in [open constraints/$mode.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
if {$model} {
  set sdc_text [join [lsearch -all -inline -not -regexp [split $sdc_text "\n"] {^\s*set_driving_cell}] "\n"]
}
set sdc_file $stage_dir/views_$view.sdc
set sdc_out [open $sdc_file w]
puts $sdc_out $sdc_text
close $sdc_out

# The SDC is read after the parasitics, as in sign-off, because it places the
# port budgets at the mean clock arrival of the routed trees.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {$model} {
  write_timing_model -library_name aitne_xts_$view $views/aitne_xts_$view.lib
  exit
}
write_sdc -no_timestamp $views/aitne_xts_$mode.sdc
if {$mode eq "shift"} {
  exit
}

# abstract with the fuse-bank keep-out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    lappend keepouts [$blockage getBBox]
  }
}
if {[llength $keepouts] != 1} {
  error "views: expected the fuse-bank keep-out as the one placement blockage, found [llength $keepouts]"
}
set box [lindex $keepouts 0]
set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
puts "views: fuse-bank keep-out $keepout"

set lef_file $views/aitne_xts.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set channel [open $lef_file]
set lines [split [read -nonewline $channel] "\n"]
close $channel

# The keep-out gets its own obstruction on M1 to M4, so it stays stated even
# where the bloated obstruction of a layer already covers it.
set obs [lsearch -exact $lines "  OBS"]
if {$obs < 0} {
  set obs [lsearch -exact $lines "END aitne_xts"]
  set lines [linsert $lines $obs "  OBS" "  END"]
}
foreach layer {M4 M3 M2 M1} {
  set rect "     RECT  [join $keepout] ;"
  set at [lsearch -exact -start $obs $lines "    LAYER $layer ;"]
  if {$at < 0} {
    set lines [linsert $lines [expr {$obs + 1}] "    LAYER $layer ;" $rect]
  } else {
    set lines [linsert $lines [expr {$at + 1}] $rect]
  }
}
set channel [open $lef_file w]
puts $channel [join $lines "\n"]
close $channel
