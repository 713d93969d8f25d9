Runs
====

Each row is a run that decided something. Times are setup WNS and TNS at the slow corner in func mode,
hold is the worst hold slack at the fast corner where a clock tree exists (before it, at the slow corner
with ideal clocks), overflow is the global router's, and area is the standard-cell area in the
database.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS clk_core, ps
     - TNS, ns
     - hold, ps
     - overflow
     - DRC
     - area, um2
   * - 1 first synthesis
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 13,602
   * - 2 S-box trial
     - trial mapping of one SubBytes half
     - +244 (table) / -217 (composite)
     - none
     - none
     - none
     - none
     - none
   * - 3 first bench runs
     - RTL simulation
     - none
     - none
     - none
     - none
     - none
     - none
   * - 4 placement 1
     - detailed placement
     - -826
     - -14.2
     - -1.6
     - not routed
     - not run
     - 26,161 (after repair)
   * - 5 placement 2
     - detailed placement
     - +1.5
     - 0
     - +0.2
     - not routed
     - not run
     - 26,079 (after repair)
   * - 6 clock tree trial
     - clock trees, setup and hold repair
     - -167.6 (scan_en paths)
     - -160.4
     - +9.7 (fast)
     - not routed
     - not run
     - 27,069
   * - 7 placement 3
     - detailed placement
     - +6.1
     - 0
     - +0.4
     - not routed
     - not run
     - 26,144 (after repair)
   * - 8 clock trees and global route
     - global routing with repair
     - +0.2
     - 0
     - +6.6 (fast)
     - 0
     - not run
     - 27,134
   * - 9 detailed routing 1
     - detailed routing, 0 markers, database lost to a failing check
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers; no GDS
     - 27,134
   * - 10 netlist checks before routing
     - sign-off logic groups and own checks on the placement-3 netlist and global-route database
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 27,134
   * - 11 detailed routing 2, ECO, first whole sign-off
     - final layout, GDS, hand-off views, ``signoff run`` in both modes
     - +4.0 (sign-off, func, SS); shift mode -188,000 from the unbuffered scan_en
     - 0 in func mode
     - +0.5
     - 0
     - 0 router markers, 0 judged DRC markers
     - 27,136
   * - 12 closure run: media area, new grid, layer adjustments, VT-swap ECO with slew and hold margin
     - final layout, GDS, hand-off views, ``signoff run`` in both modes (``SIGNOFF OPEN``)
     - +1.8 (sign-off, func, SS); shift mode +513
     - 0
     - +4.4
     - 0
     - 0 router markers, 0 judged DRC markers
     - 27,146 (global route)
   * - 13 closure run from global routing: 40% slew margin, scan_en free at global-route repair,
       clock balance in the ECO stage
     - final layout, GDS, hand-off views, ``signoff run`` in both modes (``SIGNOFF PASS``)
     - +6.4 (sign-off, func, SS); shift mode +524
     - 0
     - +4.5 (TT)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 27,425 (global route)
   * - 14 release 1.0 rebuilt from the committed files, then the escape ECO on it (release 1.1)
     - base: final layout and GDS, equal to release 1.0 by content; ECO: ten cells, 28 nets routed
       with every other net held, final layout, GDS, views, ``signoff run`` (``SIGNOFF PASS``)
     - +6.3 (sign-off, func, SS); shift mode +524
     - 0
     - +5.0 (FF)
     - 0
     - 0 router markers, 0 judged DRC markers
     - base 27,425; ECO: 10 cells added, 14 resized, 28 nets rerouted
   * - 15 release 1.1's power over the whole workload; clock gates on 25 idle banks (release 1.2 RTL)
     - power run on release 1.1's layout; RTL sign-off of function (lock, design, bench, coverage,
       mutants, faults pass); synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 23,681 chip area at synthesis (macros included)
   * - 16 release 1.2 candidate: loop placement, spare cells, leaf clock gates
     - final layout, GDS, views, ``signoff run`` (``SIGNOFF FAIL``: slack, IR, clock-pin slew;
       logic power 46.91 mW)
     - -3.6 (sign-off, func, SS); shift mode +601
     - -0.004
     - +5.1 (FF)
     - 0
     - 0 router markers (44 min, 34,488 at the first iteration), 0 judged DRC markers
     - 26,370 (clock tree)
   * - 17 trial: the six hard-to-reach AND-OR/OR-AND masters left out
     - first iteration of detailed routing
     - +1.5 (global route)
     - 0
     - +7.7 (global route, FF)
     - 0
     - 26,805 at the first iteration (run 16: 34,488)
     - not kept
   * - 18 the three sign-off misses of run 16: reference pin read on the extraction, root buffer beside
       the VDD feed row, gate clusters split by span; power recovery by flavor
     - final layout, GDS, views, ``signoff run --record`` (``SIGNOFF FAIL``: logic power 48.42 mW, the
       clock group 9.25 mW; 29 checks pass)
     - +5.1 (sign-off, func, SS)
     - 0
     - +4.1 (FF)
     - 0
     - 0 router markers (35 min, 27,058 at the first iteration), 0 judged DRC markers
     - 15,195 (sign-off)
   * - 19 the gates' tree with leaves of 6 over 25 um, late gate clones split
     - final layout, GDS, views, ``signoff run --record`` (``SIGNOFF FAIL``: logic power 47.51 mW, the
       clock group 8.29 mW; 29 checks pass)
     - +4.3 (sign-off, func, SS)
     - 0
     - +5.2 (FF)
     - 0
     - 0 router markers (36 min, 27,622 at the first iteration), 0 judged DRC markers
     - 15,206 (sign-off)
   * - 20 the clock tree sized for power as built: trunk BUFx24 as BUFx16f, gates and register leaves
       LVT where slew and arrival allow
     - final layout, GDS, views, ``signoff run --record`` (``SIGNOFF PASS``, 30 checks: logic power
       46.76 mW; hold +3.7 ps at FF and clk_core skew 71.2 ps miss the plan)
     - +6.2 (sign-off, func, SS)
     - 0
     - +3.7 (FF)
     - 0
     - 0 router markers (37 min, 27,235 at the first iteration), 0 judged DRC markers
     - 15,191 (sign-off)
   * - 21 release 1.2: early leaves at 52 ps, a trunk buffer's registers delayed alone, hold repair up
       to 8 rounds
     - final layout, GDS, views, ``signoff run --record`` (``SIGNOFF PASS``, 30 checks: logic power
       46.79 mW), own checks pass (clk_core 305.8 / 52.3 ps)
     - +7.6 (sign-off, func, SS)
     - 0
     - +5.0 (FF)
     - 0
     - 0 router markers (37 min, 27,571 at the first iteration), 0 judged DRC markers
     - 15,180 (sign-off)
   * - 22 release 1.2 rebuilt from a clean clone; the first unchecked ECO on its spare cells
     - ECO layout (51 spares, 93 nets, metal and vias only), not signed off
     - -322.1 (ECO timing script, func, SS)
     - not summed
     - +5.0 (FF)
     - 0
     - 0 router markers (232 s); 5 markers of the router's check on the change's nets
     - unchanged (no cell added)
   * - 23 release 1.2.1: the status-release mend (per-entry released flag), laid out from synthesis
     - final layout, GDS, views, ``signoff run --record`` (``SIGNOFF PASS``, 30 checks: logic power
       46.34 mW; hold +3.6 ps at FF misses the plan), own checks pass (utilization open)
     - +4.8 (sign-off, func, SS)
     - 0
     - +3.6 (FF)
     - 0
     - 0 router markers (1 h 43 min, 27,382 at the first iteration), 0 judged DRC markers
     - 15,207 (sign-off)
