# Final database: fill, supply connections, and the views written from it.
set input eco
source flow/load.tcl

# Fillers only: decap cells placed after routing can break spacing to wires.
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
global_connect
check_placement -verbose

write_db $stage_dir/final.odb
write_def $stage_dir/final.def

# the netlist without the physical-only cells (fill and taps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $stage_dir/final.v -remove_cells $physical
