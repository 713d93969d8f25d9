Clock trees and global routing
==============================

The flow from synthesis on commit ``874f9cc``, the first with the constraints by mode: func holds
scan_en low by case analysis, and shift leaves it free at the tester's 10 ns. The RTL is that of
commit ``21cc135``. The clock-tree stage (``flow/cts.tcl``) is the one of the trial, and global
routing with incremental repair (``flow/grt.tcl``) follows it. Eight threads, slow corner for setup,
both corners for hold, locked uncertainties and 5% derates.

In the trial, 5,238 endpoints failed after setup repair, almost all behind the scan_en port. With
scan_en held low in func, 51 endpoints failed before repair and none after it. The scan inputs' hold
checks are conditional on SE in the kit's Liberty, so the case analysis would also have hidden the
shift hops from hold repair. The flow therefore frees scan_en for hold repair only
(``repair_hold_with_scan`` in ``flow/timing.tcl``), with its setup cut in that step alone.

Lines from ``build/flow/cts.log`` and ``build/flow/grt.log``::

   cts: clk_core  setup slow  worst     0.3 ps  tns        0.0 ps  failing 0
   cts: clk_core  hold  fast  worst     9.9 ps  tns        0.0 ps  failing 0
   cts: clk_media setup slow  worst   193.1 ps  tns        0.0 ps  failing 0
   cts: clk_core  register slow 15726 pins  arrival min  354.8 max  444.2 mean  369.1  spread  89.5 ps
   cts: clk_core  sram     slow    15 pins  arrival min  381.1 max  437.9 mean  398.9  spread  56.8 ps
   cts: clk_media register slow   175 pins  arrival min  207.1 max  273.9 mean  219.4  spread  66.9 ps
   cts: 8414 hold buffers
   grt-before-repair: clk_core  setup slow  worst   -54.3 ps  tns    -2200.0 ps  failing 114
   grt-before-repair: clk_core  hold  fast  worst   -10.9 ps  tns     -308.1 ps  failing 82
   grt: 442 cells added by hold repair
   grt: clk_core  setup slow  worst     0.2 ps  tns        0.0 ps  failing 0
   grt: clk_core  hold  fast  worst     6.6 ps  tns        0.0 ps  failing 0
   Total          5746956       1514210           26.35%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - clock-tree trial
     - clock trees
     - global route
   * - setup WNS clk_core, slow, ps
     - -167.6
     - +0.3
     - +0.2
   * - setup WNS clk_media, slow, ps
     - -247.7
     - +193.1
     - +118.9
   * - setup TNS, ns
     - -198.1
     - 0
     - 0
   * - hold WNS, fast, ps
     - +9.7
     - +9.9
     - +6.6
   * - hold buffers
     - 7,984
     - 8,414
     - +442
   * - standard-cell area, um2
     - 27,069
     - 27,086
     - 27,134
   * - global-route overflow
     - not routed
     - not routed
     - 0 (M2 51%, M3 46% of tracks)

The hold margin in flow repair is 10 ps after the tree and 8 ps at global route; the fast-corner WNS is
below the margin because a few endpoints cannot be buffered without breaking setup. Setup at global
route is met by 0.2 ps, which leaves nothing for the change that detailed routing brings; the ECO stage
on the routed database takes what remains.

A detailed-routing trial on the older placement (same scripts, 6 threads) needed 36 GB and 41 minutes
for the first of its iterations, which ended with 44,520 markers, most of them M2 shorts and M3
spacing. It was stopped there so that the release run could use the memory. Detailed routing now runs
alone on 14 threads.
