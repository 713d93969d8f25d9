Run 12: closure run from the scan stage
=======================================

The flow of commit ``a1b8a2b`` from the grid stage through detailed routing, the ECO stage of
``963089b`` and, in a second pass, of the commit that records this run, then the hand-off views and
``signoff run --record`` (``make signoff NUM_CORES=8 SIGNOFF_CORES=12``, detailed routing on 10
threads). The RTL is that of the freeze ``21cc135``. Synthesis, floorplan and macro placement give the
same databases as run 11. Logs: ``build/flow/*.log``, sign-off in
``build/signoff/aitne_xts`` (not committed; the lines below are copied from them).

Causes and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - class in run 11
     - cause
     - fix in this run
   * - shift setup, slew, capacitance, port buffer of scan_en
     - buffer_ports and repair_design passed over scan_en, which the func SDC holds by case analysis
     - scan_en freed for the port buffers and electrical repair at placement, held again for setup
       repair; the placement fails on any signal net of over 200 loads
   * - 279 other slew pins
     - met on global-route parasitics, missed by up to 23% once extracted
     - global-route repair with a 25% slew and capacitance margin, and the ECO stage swaps the
       drivers of pins still over to a faster flavor
   * - clock-pin slew at 23 clk_media pins
     - the placer drew the FIFO's read pointer and its Gray copy (11 flops) to x = 87 um, next to the
       core-side synchronizers and the credit count that read them
     - every clk_media register held in the media area below the keep-out during global placement
       (12 moved from the scan stage's placement)
   * - IR drop 5.0% / 4.6%
     - M7 to M9 straps 21.6 um apart and 1.6 um wide
     - the grid study's grid: M7 pairs and 2.0 um M8 and M9 straps every 10.8 um, feed points moved
       onto the new M9 straps
   * - router's first iteration, 47,363 violations
     - 38,000 on M2 and M3, which global routing used to about half while M5 to M7 were 2% to 13% used
     - global-route adjustments of 0.45 on M2 and 0.35 on M3 (0.25 above)
   * - SRAM clock pins late
     - each SRAM pin loaded a register leaf, sized up to BUFx12
     - each SRAM pin on a BUFx8 leaf of its own beside the nearest register leaf

The die outline is fixed in the floorplan script at the freeze's 313.2 um x 156.6 um, and the locked
die-area goal (49,050 um2 at most) is copied into the limits.

Placement and clock tree
------------------------

::

   media area: 12 of 175 clk_media registers moved to 293.5 75.9 um and held
   media area: 175 of 175 clk_media registers inside x 200.6-312.1 y 1.1-117.5 um
   place: 101081 cells, 4.2% SLVT
   place: widest signal net net4955 with 114 loads
   cts: 3 buffers for far clock sinks
   cts: clk_core  register slow 15726 pins  arrival min  354.6 max  452.0 mean  389.4  spread  97.4 ps
   cts: clk_core  sram     slow    15 pins  arrival min  390.0 max  457.4 mean  416.0  spread  67.4 ps
   cts: clk_media register slow   175 pins  arrival min  133.7 max  201.8 mean  139.0  spread  68.2 ps

The far-sink step still found two clk_media sinks (one each on two leaves) and one clk_core sink over
60 um from their leaf drivers. The media area is 111 um wide, so a leaf can still reach across it.

The SRAM leaves did not bring the SRAM pins in line with the registers: they arrive 27 ps after the
register mean on the placement estimate, as in run 11 (30 ps). Grouped by the net one level above the
leaves, clk_core's arrivals at SS on the placement estimate run from 355 ps (the FIFO's gated entry
clocks) to 438 ps (one net, ``clknet_6_43_0_clk_core_regs``, 236 sinks at stage 3 and stage 4's key
store near x = 290 um), with the median pin at 390 ps and 98% of the pins between 358 and 430 ps. The
skew is set by that one late branch and by the gated FIFO branches, not by the spread of the leaves.
No change of the tree is made in this run.

Global and detailed routing
---------------------------

Global routing ended without overflow. Its final report, against run 11's::

   layer   run 11 demand   usage    run 12 demand   usage
   M2           442,973    50.3%         353,837    56.2%
   M3           563,198    46.5%         510,124    50.6%
   M4           267,131    28.7%         323,933    34.8%
   M5           118,901    11.1%         159,262    14.8%
   M6           105,693    13.2%         120,507    15.1%
   M7            16,314     1.9%           9,915     1.2%
   Total wirelength: 1093608 um (run 11), 1073997 um (run 12)

Usage is against each layer's resource after the adjustment, so M2 and M3 read fuller although their
demand fell by 20% and 9%. M7, which now carries straps every 10.8 um, is 1.2% used by signals.
Hold repair at global route added 40 cells (442 in run 11).

The router's first iteration::

   [INFO DRT-0199]   Number of violations = 36787.        (iteration 0, 28 min; run 11: 47,363, 42 min)
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0      0   2168      0    224      0    103      0     19      0      2      0      1
   Metal Spacing      133      0    720      0   1636      0    416      0    127      0     33      0      2
   Recheck             27      0   6905      0   3874      0    630      0     96      0      8      0      0
   Short                0      2   2375     76    542     20    358     15    110      6     35      0      0
   eolKeepOut           0      0  14295      0    765      0    490      0     81      0     15      0      3

Nine iterations in all, 2 h 37 min, with 43.8 GB at the peak (run 11: 2 h 44 min, 45.0 GB)::

   [INFO DRT-0199]   Number of violations = 36787.   (run 11: 47363)
   [INFO DRT-0199]   Number of violations = 5314.    (7207)
   [INFO DRT-0199]   Number of violations = 3838.    (5070)
   [INFO DRT-0199]   Number of violations = 162.     (221)
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 858161 um.                    (885635)
   Total number of vias = 1265437.                   (1320922)

The first iterations gained 22% and 14 minutes. The later iterations, which clear the last few hundred
markers, took as long as before, so the whole route was only 7 minutes shorter. M2's end-of-line
keep-out markers (14,295) are still the largest group of the first iteration.

ECO stage
---------

Extracted, the routed database met setup at SS with 1.8 ps (run 11: -40.2 ps) and missed hold at FF
by 7.9 ps at two endpoints::

   eco-before: clk_core  setup slow  worst     1.8 ps  tns        0.0 ps  failing 0
   eco-before: clk_core  hold  fast  worst    -7.9 ps  tns      -13.8 ps  failing 2
   eco: slew round 1, 3 drivers over the limit, 3 one flavor faster
   eco: slew round 2, 3 drivers over the limit, 0 one flavor faster
   eco: hold round 1, 4 endpoints, 3 cells one flavor slower
   eco-after: clk_core  hold  fast  worst     1.0 ps  tns        0.0 ps  failing 0

The whole sign-off of that layout read hold 2.3 ps worse at FF than the ECO's own extraction: one
endpoint, scan_in[12] to the SI pin of ``u_fifo.gen_entry[14].storage[91]``, at -1.3 ps (FF) and
-0.4 ps (SS), in both modes. The ECO stage now repairs hold paths under 5 ps, and it was run again on
the same routed database::

   eco: hold round 1, 38 endpoints, 43 cells one flavor slower
   eco-after: clk_core  setup slow  worst     1.8 ps  tns        0.0 ps  failing 0
   eco-after: clk_core  hold  fast  worst     5.2 ps  tns        0.0 ps  failing 0
   eco: 46 flavor swaps; 0 setup and 0 hold path ends and 3 slew drivers still failing

The three slew drivers are placement buffers already at SLVT (BUFx10_ASAP7_75t_SL to 103 pins,
BUFx5_ASAP7_75t_SL to 41 and to 36 pins), so no swap is left for them.

Sign-off of the first ECO pass
------------------------------

``SIGNOFF FAIL`` with 25 checks passed. Against run 11::

   slack       setup/func/SS 0.00181 ns; setup/shift/SS 0.51348 ns (run 11: -188 ns)
               hold/func/FF -0.001275 ns, scan_in[12] to u_fifo.gen_entry[14].storage[91]$_DFF_P_/SI
   ir          drop/VDD 2.8656 % (at most 3), drop/VSS 2.2651 %   (run 11: 5.0 %, 4.6 %)
   clocks      slew/func/TT 43.533 ps (at most 60), 0 of 15901 pins over   (run 11: 179 ps)
               port_skew clk_core 17.9 ps of 50, clk_media 45.9 ps of 62.5 at SS
   electrical  slew/func/SS 87 pins over; worst u_ring.round_tweak[378]$_DFF_P_/SE 0.3802 ns
               capacitance and port buffers met (run 11: scan_en 19,250 fF, no port buffer)
   rebuilt     the committed views were those of run 11
   goals       die_area_um2 49047 (at most 49050)

The pending rows for shift setup, capacitance, port buffers, clock slew and IR drop had nothing left
under them and were removed. Routing, DRC (258 rules), LVS, gatesim, equiv, crossings, coverage
(100%/100%), mutants (100%/95%), faults and power (139.6 mW) passed.

Sign-off of the second ECO pass
-------------------------------

The hand-off views of the new final layout were copied into ``views/`` (checksums below), and
``signoff run --record`` was run again with the own checks of ``make check-final`` beside it::

   SIGNOFF OPEN aitne_xts (not signed off): 29 passed; open: electrical
   slack   setup/func/SS 0.00181 ns, TT 0.13235, FF 0.18621; setup/shift/SS 0.51348 ns
           hold/func/SS 0.013348 ns, TT 0.012088, FF 0.004439 ns (both modes)
   ir      drop/VDD 2.8656 %, drop/VSS 2.2651 %
   clocks  slew/func/TT 43.533 ps, 0 of 15901 pins over
   rebuilt 7 of 7 items passed
   electrical  slew/func/SS 87 pins over; worst u_ring.round_tweak[378]$_DFF_P_/SE 0.3802 ns

   aitne_xts.gds 191201832 488cabdde6d19b7f4c11bce8bd338dd3694ed33fd50c14441c13a151cfd5582f
   aitne_xts.v 13865270 1bf8434958965c735b1339b55dbf3895f3cea1b7f987669ec8407844665fe6ad
   aitne_xts.spef 212109972 191d73b66047d3221be0b7a5dd4e165e73a680b07515dcd5862c2d0eb00cb67c

Own checks of the final layout: floorplan 14 passed (utilization 52.06% at floorplan, 56.51% final,
SLVT 3.9% of 111,685 cells, keep-out, pin sides, layers), scan shift 17 passed (16 chains, 173 to
1,049 flops), four-state reset 14 passed. The clock-tree check failed one item::

   FAIL clk_core slow: 15741 pins, insertion min 330.0 mean 363.1 max 444.3 ps, skew 114.3 ps
   PASS clk_core fast: 15741 pins, insertion min 206.3 mean 227.5 max 292.8 ps, skew 86.6 ps
   PASS clk_media slow: 175 pins, insertion min 124.9 mean 129.7 max 175.6 ps, skew 50.7 ps

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 11
     - run 12
   * - setup, func, SS / shift, SS
     - +4.0 ps / -188 ns
     - +1.8 ps / +513 ps
   * - hold, FF
     - +0.5 ps
     - +4.4 ps
   * - slew pins over at SS
     - 16,272 (279 besides scan_en)
     - 87
   * - clock-pin slew at TT
     - 179 ps
     - 43.5 ps
   * - IR drop VDD / VSS
     - 5.0% / 4.6%
     - 2.87% / 2.27%
   * - clk_core skew at SS (own check)
     - 90.2 ps
     - 114.3 ps
   * - clk_media insertion / skew at SS
     - 243.8 / 57.7 ps
     - 175.6 / 50.7 ps
   * - detailed routing, first iteration / total
     - 47,363 / 2 h 44 min
     - 36,787 / 2 h 37 min

Open after this run: 87 slew pins (three placement-buffer nets whose drivers are already SLVT; 27
scan-enable pins among them, because global-route repair runs with scan_en held by case analysis),
and clk_core's skew of 114 ps against the own target of 100 ps, set by one late branch. Both need the
flow again from global routing or the clock tree. Not run: ``signoff run --release``, since rows are
open.
