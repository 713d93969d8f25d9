set input macros
source flow/load.tcl

source flow/grid.tcl
# Upper straps from the grid study of the first routed layout (make ir-study):
# M7 pairs every 10.8 um, and M8 and M9 straps of 2.0 um (the widest that
# pdngen allows there) every 10.8 um, took the study's static drop from
# 5.7%/5.4% to 2.1%/2.5% with the same feed points.
build_grid $block {0.544 4.856 10.8} {2.0 3.4 10.8} {2.0 3.4 10.8}

# every macro on the grid
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      error "pdn: [$inst getName] $net is not connected"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $stage_dir/pdn.odb
