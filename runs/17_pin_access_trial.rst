Run 17: trial without the six hard-to-reach masters
===================================================

Run 16's violation report put the M2 end-of-line group on six AND-OR and OR-AND masters (AO221,
AO222, AO32, AO33, OA222, OA33, AO221x1 worst with 0.58 markers a cell). This trial left them out of
synthesis and repair and ran the flow of ``262edee`` on the RTL of ``894cb7f`` in a folder of its own
(``make grt OUT=build/flow_b`` with those masters in ``DONT_USE``, then ``flow/route.tcl`` by hand on
its global-route database, to read the first iteration).

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 17
   * - cells at synthesis
     - 93,448
     - 96,445
   * - chip area at synthesis (macros included), um2
     - 23,680.8
     - 23,872.8
   * - utilization at floorplan
     - 49.80%
     - 50.2%
   * - setup WNS at placement, SS
     - +1.6 ps
     - -1.5 ps
   * - hold buffers at the clock-tree stage / at global routing
     - 10,857 / 748
     - 8,420 / 399
   * - clk_core as built, SS (placement estimate)
     - 257.7 to 315.0 ps
     - 273.5 to 332.4 ps
   * - global-route wirelength
     - 1,125,333 um
     - 1,139,190 um
   * - setup / hold after global-route repair
     - -10.2 / +7.7 ps
     - +1.5 / +7.7 ps
   * - violations after the first routing iteration
     - 34,488
     - 26,805
   * - of them M2 end-of-line keep-out / end-of-line
     - 13,110 / 2,045
     - 7,830 / 1,277

The first iteration::

   [INFO DRT-0199]   Number of violations = 26805.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1277      0    216      0     90      0      2      0      2      0      0
   Metal Spacing      167    576      0   1482      0    191      0      6      0      9      0      0
   Recheck             27   6069      0   3421      0    687      0    111      0     59      0      9
   Short                0   1993     70    504     19    275     11     73     12    102      9      2
   eolKeepOut           0   7830      0    705      0    429      0     24      0      6      0      0

Leaving the masters out removed 40% of the M2 end-of-line keep-out group and 22% of all first-iteration
violations, for 0.8% more cell area. The target of 10,000 is still missed: the rest of the M2 group,
the Recheck markers on M2 and M3 (9,490, which the run 16 report put mostly on the scan flops) and the
M2 shorts remain. The clock tree as built came out 12 ps over its 320 ps target in this trial. The
trial is not the default flow yet (``PIN_ACCESS_DONT_USE`` in the Makefile), and its detailed routing
was not run to the end in this record.
