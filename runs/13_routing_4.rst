Run 13: closure run from global routing
=======================================

The flow of commit ``2a34812`` from global routing through detailed routing, the ECO stage of
``0cf6103``, then the final database, the GDS and the hand-off views (``make views NUM_CORES=8``,
detailed routing on 10 threads), and ``signoff run --record`` with the own checks of
``make check-final``. The RTL is that of the freeze ``21cc135``. Synthesis to the clock tree give the
same databases as run 12, whose keys they kept. Logs: ``build/flow/*.log``, sign-off in
``build/signoff/aitne_xts`` (not committed; the lines below are copied from them).

Causes and fixes
----------------

Run 12 left 87 pins over the slew limit at SS and clk_core's skew at 114.3 ps against the own target
of 100 ps. The slew pins were read again on run 12's final layout, net by net (driver, loads, the
buffers above it)::

   net7877  place7894 BUFx5_ASAP7_75t_SL   41 loads (34 SE)   scan_en tree   25 pins over
   net8238  place8255 BUFx5_ASAP7_75t_SL   36 loads (27 SE)   scan_en tree    9 pins over
   net3680  place3697 BUFx10_ASAP7_75t_SL 103 loads (OA21x2, NAND2, AOI21)  53 pins over, worst 334 ps

Run 12's record counted 27 scan-enable pins; the scan_en tree has 34 of the 87 (26 SE pins and 8
buffer inputs on the two nets). The other 53 are on one logic net. Timed again
on run 12's global-route database, net3680's loads read 216 ps with the driver still at LVT, under
the 240 ps that the 25% margin allowed, so global-route repair passed over it.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - open in run 12
     - cause
     - fix in this run
   * - 34 slew pins on the scan_en tree
     - global-route repair ran with scan_en held by the func SDC's case analysis
     - scan_en freed for global-route repair, as at placement (``c05df5b``)
   * - 53 slew pins on one logic net
     - the global-route estimate of its load slew missed the extracted one by at least 39%
     - global-route repair with a 40% slew margin (192 ps), capacitance still 25% (``2a34812``)
   * - clk_core skew 114.3 ps at SS (own target 100 ps)
     - one level-6 branch (``clknet_6_43_0``, stage 4's key store near x = 290 um) about 60 ps
       after the median; the gated FIFO entry clocks the earliest
     - the ECO stage balances each tree by flavor swaps of whole branches (``0cf6103``)

Clock balance, tried on run 12's routed database
------------------------------------------------

The balance was written and tried on run 12's routed database and extraction before this run
reached its ECO stage (``build/eco_dev``, four threads). Three versions were run:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - version
     - cells swapped
     - skew at SS
     - hold at FF after the hold step
   * - both sides at once, against the first measurement
     - 12 faster, 195 slower
     - 79.3 ps
     - 0.8 ps, 30 path ends left under the 5 ps margin (1,366 under it before the hold step)
   * - late side only
     - 12 faster
     - 100.8 ps
     - 5.2 ps
   * - late side, then early side against the new latest sink (kept)
     - 12 faster, 67 slower
     - 92.9 ps
     - 5.2 ps (62 cells swapped slower for 76 path ends); setup unchanged at 1.8 ps

The own clock-tree check on that database (run 12's route extraction) then read::

   PASS clk_core slow: 15741 pins, insertion min 337.9 mean 363.6 max 430.8 ps, skew 92.9 ps
   PASS clk_core fast: 15741 pins, insertion min 211.8 mean 227.7 max 288.1 ps, skew 76.3 ps

Global routing
--------------

With the 40% slew margin, global-route repair found 867 slew violations (62 in run 12) and inserted
1,349 buffers in 745 nets (74 in run 12), for 1.1% more cell area::

   [INFO RSZ-0034] Found 867 slew violations.
   [INFO RSZ-0039] Resized 138 instances.
   [INFO RSZ-0038] Inserted 1349 buffers in 745 nets.
   grt: 50 cells added by hold repair
   grt: clk_core  setup slow  worst     0.1 ps  tns        0.0 ps  failing 0
   grt: clk_core  hold  fast  worst     8.0 ps  tns        0.0 ps  failing 0
   Design area 27425 um^2 57% utilization.        (run 12: 27146 um^2)

Global routing ended without overflow.

Detailed routing
----------------

Ten iterations, 2 h 45 min on 10 threads, with 44.3 GB at the peak (run 12: nine, 2 h 37 min,
43.8 GB)::

   [INFO DRT-0199]   Number of violations = 37185.   (run 12: 36787)
   [INFO DRT-0199]   Number of violations = 5479.    (5314)
   [INFO DRT-0199]   Number of violations = 3938.    (3838)
   [INFO DRT-0199]   Number of violations = 330.     (162)
   [INFO DRT-0199]   Number of violations = 152.
   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 859058 um.                    (858161)
   Total number of vias = 1273641.                   (1265437)

The 1,349 repair buffers left the router's work as it was: the first iteration read 1% more
violations, M2's end-of-line keep-out (14,475) again the largest group.

ECO stage
---------

Extracted, the routed database met setup at SS with 6.4 ps, had no pin over the slew limit, and
missed hold at FF by 3.8 ps at two endpoints. The clock balance then swapped 67 tree buffers, the
hold step 57 data cells::

   eco-before: clk_core  setup slow  worst     6.4 ps  tns        0.0 ps  failing 0
   eco-before: clk_core  hold  fast  worst    -3.8 ps  tns       -5.1 ps  failing 2
   eco: clk_core skew at slow 112.7 ps, 12 late tree cells one flavor faster (99.1 ps), 55 early ones slower (90.9 ps)
   eco: clk_media skew at slow 51.0 ps, 0 late tree cells one flavor faster (51.0 ps), 0 early ones slower (51.0 ps)
   eco: slew round 1, 0 drivers over the limit, 0 one flavor faster
   eco: hold round 1, 80 endpoints, 57 cells one flavor slower
   eco-after: clk_core  setup slow  worst     6.4 ps  tns        0.0 ps  failing 0
   eco-after: clk_core  hold  fast  worst     5.0 ps  tns        0.0 ps  failing 0
   eco: 124 flavor swaps; 0 setup and 0 hold path ends and 0 slew drivers still failing

Own checks of the final layout
------------------------------

Run one by one on the final database, netlist and extraction (the commands of ``make check-final``;
``build/check13``)::

   floorplan    14 passed, 0 failed (utilization 52.06% at floorplan, 57.09% final; SLVT 4.0% of 112971 cells)
   scan shift   17 passed, 0 failed (16 chains, 173 to 1,049 flops, all 15,897 flops on a chain)
   reset        14 passed, 0 failed (RTL and final netlist)
   clock tree   4 passed, 0 failed
   PASS clk_core slow: 15741 pins, insertion min 337.9 mean 363.6 max 428.8 ps, skew 90.9 ps
   PASS clk_core fast: 15741 pins, insertion min 211.0 mean 227.7 max 286.9 ps, skew 76.0 ps
   PASS clk_media slow: 175 pins, insertion min 124.1 mean 129.2 max 175.2 ps, skew 51.0 ps
   PASS clk_media fast: 175 pins, insertion min 71.9 mean 76.6 max 106.7 ps, skew 34.8 ps

Hand-off views
--------------

``make views`` on the final layout; the small views were copied into ``views/`` before the sign-off,
so that its ``rebuilt`` check compares them with the ones just built (the LEF is unchanged from run
12). Size and SHA-256 of the others::

   aitne_xts.gds 191459240 bdd9a594fdcb74d1fd87327da1d160ccf9154aef511cc46cb5fa02f4a9781d3e
   aitne_xts.v 13985554 4160dc1a5767c9b151f2a9533c61f65a8bbe8196238b23d25610efa23a6c9354
   aitne_xts.spef 213221237 1aeb5374b1aed5de21b98bae8300bca95b9a66c57e902405e936f09aac958655

Sign-off
--------

``signoff run signoff/aitne_xts.toml -j 14 --record`` on the final layout, with the pending list
emptied (both rows of run 12 were expected to have nothing left under them)::

   SIGNOFF PASS aitne_xts: 30 passed; not applicable: frozen, antenna, levels, record
   slack       setup/func SS 0.006446 ns, TT 0.121935, FF 0.184957; setup/shift SS 0.523777 ns
               hold/func SS 0.005273 ns, TT 0.00451, FF 0.005002 ns (shift mode the same)
   electrical  slew/func/SS 0 pins over; worst _162394_/C1 0.2432 ns (at most 0.32)
               capacitance/func/SS 0 pins over; worst 13.05 fF (at most 23.04); port buffers met
   clocks      slew/func/TT 43.392 ps (at most 60), 0 of 15901 pins over
               port_skew/func/SS clk_core 0.017731 ns (at most 0.05), clk_media 0.0459 ns (at most 0.0625)
   ir          drop/VDD 2.8673 % (at most 3), drop/VSS 2.2669 %
   routing     0 violations, 0 opens, 0 shorts, 0 nets above M7
   drc         ran 258 rules, 0 judged markers; lvs 7 of 7
   rebuilt     7 of 7 items passed
   goals       bench_sector_cycles 772 (at most 900), resume latency 5 (at most 6), die_area_um2 49047 (at most 49050)
   figures     power_mw 140.29, wire_length_um 859058, cell_area_um2 15859, placed cells 112971

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 12
     - run 13
   * - verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF PASS
   * - setup, func, SS / shift, SS
     - +1.8 ps / +513 ps
     - +6.4 ps / +524 ps
   * - hold, worst over corners
     - +4.4 ps (FF)
     - +4.5 ps (TT)
   * - slew pins over at SS, worst
     - 87, 380 ps
     - 0, 243 ps
   * - clk_core skew at SS / FF (own check)
     - 114.3 / 86.6 ps
     - 90.9 / 76.0 ps
   * - clk_core insertion at SS, latest
     - 444.3 ps
     - 428.8 ps
   * - IR drop VDD / VSS
     - 2.87% / 2.27%
     - 2.87% / 2.27%
   * - cells, SLVT share
     - 111,685, 3.9%
     - 112,971, 4.0%
   * - detailed routing, first iteration / total
     - 36,787 / 2 h 37 min
     - 37,185 / 2 h 45 min

Nothing is open after this run. The release bars were run next on the same layout
(``signoff run --release``, in a folder of its own) and ended ``SIGNOFF PASS`` with 31 checks passed
(``runs/release_1.0.rst``).
