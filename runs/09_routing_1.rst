Detailed routing 1
==================

The first detailed routing of the release flow, on the global-route database of the clock-tree run
(``runs/08_clock_trees.rst``, commit ``874f9cc``), with ``flow/route.tcl`` on 14 threads. The router
ended clean, but its database was lost: the stage checked ``ord::design_is_routed``, a command that does
not exist (the command is ``design_is_routed``), before it wrote the database, so the stage stopped
with an error after 2 h 44 min and wrote nothing. Nothing after detailed routing (ECO, fill, GDS,
views, the whole sign-off) has run yet.

Lines from ``build/flow/route.log``::

   [INFO DRT-0199]   Number of violations = 47363.     (iteration 0, 31 min)
   [INFO DRT-0199]   Number of violations = 7207.      (iteration 1, 40 min)
   [INFO DRT-0199]   Number of violations = 5070.      (iteration 2, 35 min)
   [INFO DRT-0199]   Number of violations = 221.       (iteration 3, 28 min)
   [INFO DRT-0199]   Number of violations = 39.        (iteration 4, 20 min)
   [INFO DRT-0199]   Number of violations = 8.         (iteration 5, 11 min)
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 23:49:44, elapsed time = 02:44:19, memory = 38722.48 (MB), peak = 45054.51 (MB)
   Error: route.tcl, 9 invalid command name "ord::design_is_routed"

The first iteration left mostly M2 end-of-line and short markers and M3 spacing markers (2,962 EOL and
3,877 shorts on M2, 2,257 spacing on M3), where the cells' pins are reached. The routed length was
about 887,000 um (M2 and M3 two thirds of it) with 1.32 million vias.

Fixes: the stage now writes ``route.odb`` first and then checks it, deleting the file and failing if a
net is unrouted, so that a check cannot cost the routed result again. Every command of the later stages
(ECO, final, views) was looked up in OpenROAD before the next run. The peak of 45 GB on 14 threads came
within 2 GB of the machine's memory, so detailed routing is pinned at 10 threads; the next run will be
slower per iteration, and its time is to be measured.

.. list-table::
   :header-rows: 1

   * - figure
     - global route (run 8)
     - detailed routing 1
   * - router markers
     - not routed
     - 0 after 8 iterations
   * - wire length, um
     - 1,093,805 (global estimate)
     - about 887,000
   * - vias
     - 1,048,338 (global estimate)
     - 1,320,922
   * - run time, 14 threads
     - about 10 min
     - 2 h 44 min, peak 45 GB
   * - database
     - grt.odb
     - lost (not written)
