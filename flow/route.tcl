set input grt
source flow/load.tcl

# Detailed routing on the global routes stored in the database, with a
# violation report after every iteration, so that the first can be read.
detailed_route -output_drc $stage_dir/route_drc.rpt -output_maze $stage_dir/route_maze.log \
  -or_seed 1 -drc_report_iter_step 1 -verbose 1

# The database is written before any check, so that a failing check leaves
# the routed result to inspect; the stage's key is kept only if all pass.
write_db $stage_dir/route.odb
if {![design_is_routed]} {
  file rename -force $stage_dir/route.odb $stage_dir/route_incomplete.odb
  error "route: the design has unrouted nets (database kept as route_incomplete.odb)"
}
