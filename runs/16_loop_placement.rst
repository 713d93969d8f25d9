Run 16: release 1.2 from synthesis through global routing
=========================================================

The flow of commits ``4bd583b`` to ``7ea01ef`` on the RTL of ``894cb7f`` (release 1.1's function with the
clock gates of run 15), in ``build/flow``: the key row in the order K0 K4 K1 K3 K2, the ring's registers
held in their columns during placement, spare cells, and a clock tree with its gates at the leaves,
then global and detailed routing.

Placement
---------

The first placement held each stage's registers in its column with their arrangement scaled from the
scan stage's placement. Stage 1's registers then sat 8 um west of their column's centre and stage 2's
3 um west of theirs, and the link from stage 1 to stage 2 measured 91.0 um against 90. The mapping now
puts each stage's centroid at its column's centre.

Two tool behaviours set the method. The global placer charges every placement region with the
keep-out's unusable sites, whatever its position::

   [INFO GPL-0015] Region area:                  1865.340 um^2
   [INFO GPL-0017] Fixed instances area:         2343.589 um^2
   [ERROR GPL-0307] RePlAce divergence detected: ...

so fences in the columns could not converge, and the registers are held instead. The detailed placer
moves every cell that is not a member out of a region. With an inclusive region over the whole media
area (12,000 cells inside, 175 of them members) it was still searching for legal places after 25 min
in ``dpl::Opendp::diamondSearch`` and was stopped. The clk_media registers now have a 16 um square of
their own, kept free by a blockage during global placement.

.. list-table:: Placement, release 1.0 (run 13) and release 1.2 (run 16)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.2
   * - setup WNS at placement, SS
     - not kept
     - +1.6 ps
   * - cells after placement
     - not kept
     - 91,916 (5.5% SLVT)
   * - HPWL after legalization
     - 646,494 um
     - 710,735 um
   * - ring links, register centroids
     - up to 101 um (stage 1 to 2)
     - 81.3, 84.7, 42.0, 82.2, 41.9 um
   * - stage registers to their pair's channel
     - 60 to 80 um for stages 1 and 4
     - 22.0 to 23.1 um
   * - utilization at floorplan / at placement
     - 52.06% / not kept
     - 49.80% / 52.72%

The half-perimeter wirelength is 10% longer than release 1.0's. The units table in the
specification shows where it goes. Each S-box sits beside its inputs in the previous stage's column,
and stages 2 and 3 spill into the south of the media area. The status unit sits beside the egress
assembler, about 120 um from its pins, which now lie under the K4 pair. Not examined further.

``signoff run --only equiv,structure,rtl`` on the placed database with the spare cells (configuration
copy in ``build/trial_place.toml``) passed all three. The own scan check passed 17 of 17 on it (16,047
flops, 166 of them spares), the floorplan check 15 with the utilization open, and ``signoff run
--early`` 5 of 5.

Clock tree
----------

The tree was designed in trials that build the tree and stop (placement estimate, clock wires on M5).
The specification's section Clock trees gives each trial. In the first trial with release 1.1's
settings, clk_core reached 377 to 468 ps at SS. The register tree was delayed by five BUFx12 at its
root to match the gates' subtrees::

   delaybuf_28_clk_core BUFx12_ASAP7_75t_SL (132.3,48.6) fanout 2
   ...
   delaybuf_31_clk_core BUFx12_ASAP7_75t_SL (149.8,71.0) fanout 2
   clkbuf_regs_0_clk_core BUFx12_ASAP7_75t_SL (155.6,78.3) fanout 2

With the gates cloned to the leaves, the trunk in SLVT and a root buffer fixed beside the pin, the
trial gave 252 to 320 ps. In the stage itself one clone of the staging buffer's queue1 gate and one of
FIFO entry 9 came out 74 to 77 ps before the latest pin, so leaf drivers more than 60 ps early now get
a BUFx4 ahead of them. Two did.

.. list-table:: The clock-tree stage as built (placement estimate, SS / FF)
   :header-rows: 1

   * - figure
     - release 1.0 (run 13)
     - release 1.2
   * - clk_core, registers and SRAMs, ps
     - 444 latest, 84 spread (trial)
     - 257.7 to 315.0 / 184.3 to 230.9
   * - clk_core skew, ps
     - see above
     - 57.3 / 46.6
   * - clk_media, ps
     - not kept
     - 94.8 to 104.3 / 59.3 to 64.2
   * - hold buffers
     - 8,432
     - 10,857
   * - setup WNS after repair, SS
     - +0.3 ps
     - -17.5 ps (9 ends, status_data)
   * - hold WNS, FF
     - +9.9 ps
     - +9.9 ps

The setup misses are status_data outputs. Their path runs from the status queue's read pointer
through its read multiplexer to the pins on the south edge, about 120 um. Repair at global routing
and the ECO stage act on them next.

Global routing
--------------

A first global routing on the tree before the early-leaf buffers ended with no overflow:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.2
   * - total wirelength
     - 1,073,997 um
     - 1,125,333 um
   * - M2 / M3 / M4 usage
     - 56.2 / 50.6 / 34.8%
     - 56.4 / 50.5 / 38.6%
   * - setup WNS before repair
     - -79.5 ps
     - -41.5 ps

It was stopped during repair once the tree changed. Global routing on the final tree also ended with
no overflow (M2 56.5%, M3 50.6%), and its repair left setup at -10.2 ps on 3 status outputs (TNS
-21.8 ps) and hold at +7.7 ps at FF, with 748 more hold cells.

Detailed routing
----------------

Detailed routing ran on 10 threads. Its first iteration took 13.5 min (release 1.0: 34 min) and ended
with 34,488 violations, against 37,185 in release 1.0 and the target of 10,000::

   [INFO DRT-0199]   Number of violations = 34488.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   2045      0    227      0     92      0      1      0      1      0      0
   Metal Spacing      109    709      0   1466      0    196      0      4      0      2      0      2
   Recheck             30   6941      0   3875      0    734      0    147      0     48      0      4
   Short                0   2107     69    507     22    308     14     71     12    114      4      3
   eolKeepOut           0  13110      0    719      0    449      0      6      0      3      0      0

The router writes no report of its first iteration, so the report after the second (4,849
violations, ``route_drc.rpt-1.rpt``) was read against the placement, each marker given to the cell
under its centre. Of the 2,145 M2 end-of-line keep-out markers, 2,079 lie between two signal nets and
none touches a supply rail, 1,638 lie inside a cell and 477 within two sites of a cell edge, and they
sit on the middle tracks of the row (tracks 2 to 5 of 7), spread over the core (at most 81 in a 20 um
square). They follow a few masters:

.. list-table:: Violations after the second iteration by the cell under them
   :header-rows: 1

   * - cell
     - violations
     - instances
     - per instance
   * - AO221x1
     - 1,316
     - 2,255
     - 0.58
   * - AO33x2
     - 33
     - 65
     - 0.51
   * - OA33x2
     - 31
     - 162
     - 0.19
   * - AO222x2
     - 90
     - 520
     - 0.17
   * - AO32x1
     - 367
     - 2,420
     - 0.15
   * - OA222x2
     - 91
     - 624
     - 0.15
   * - SDFHx1
     - 907
     - 15,978
     - 0.057
   * - OA211x2
     - 212
     - 3,781
     - 0.056
   * - AO21x1
     - 264
     - 11,024
     - 0.024
   * - BUFx2
     - 87
     - 15,497
     - 0.006

The six complex AND-OR and OR-AND masters at the top, 6,046 cells or 6.5% of the placed cells,
carry 1,928 of the 4,136 markers that lie on a cell, and AO221x1 alone 987 of the M2 end-of-line
keep-out group. Their input pins stand on adjacent M1 columns, and the router's M2 access stubs to
them meet tip to tip on the same track, which the M2 end-of-line keep-out (31 nm) forbids. The cause
is pin access of those masters, not the density of the placement. The fix is in cell selection: the
six masters (every drive) are left out of synthesis and repair (``PIN_ACCESS_DONT_USE`` in the
Makefile), so that their functions map to other cells. That trial is run 17, on a build folder of its
own; the default flow keeps run 16's list until it is judged. The scan flops' markers (907, most of
them Recheck on M2 and M3) remain.

Detailed routing then converged in nine iterations, 43 min 57 s by the router's clock on 10 threads
(release 1.0: 2 h 41 min, 10 iterations), with a peak of 39.8 GB::

   [INFO DRT-0199]   Number of violations = 3165.
   [INFO DRT-0199]   Number of violations = 70.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:41:48, elapsed time = 00:43:57, memory = 34972.50 (MB), peak = 39798.07 (MB)

ECO stage, views and own checks
-------------------------------

The ECO stage (extraction, then flavor swaps of data cells only) took setup at SS from -4.0 to +0.8
ps with 19 cells one flavor faster and hold at FF from +1.7 to +2.5 ps with 30 slower. Four hold
path ends under its 5 ps margin had no slower flavor left. No clock-tree cell changed. ``make views``
wrote the views in ``build/views``. The LEF is equal to release 1.1's committed one, so no pin moved.

.. list-table:: Own checks of the final layout (``build/flow``)
   :header-rows: 1

   * - check
     - result
   * - clock tree (``make check-clock-tree``, extracted)
     - 4 of 4 pass. clk_core 241.7 to 306.5 ps at SS (skew 64.8 ps), 171.9 to 225.5 ps at FF (53.6
       ps); clk_media 89.9 to 99.8 ps (9.9 ps) and 56.4 to 62.3 ps (5.9 ps)
   * - floorplan (final)
     - 15 pass, utilization open (49.80% at floorplan, 55.31% final); SLVT 6.1% of 105,356 cells;
       ring loop and spare cells pass
   * - scan shift
     - 17 of 17, every one of 16,047 scan flops on a chain
   * - four-state reset
     - 14 of 14

On release 1.1's final layout the same clock-tree check fails, as it must with the new targets:
clk_core skew 76.0 ps at FF (and 428.8 ps of insertion at SS).

Sign-off of the candidate
-------------------------

``signoff run signoff/aitne_xts.toml -j 12 --out build/so_r16`` on commit ``8fb476b`` with run 16's
layout, not recorded::

   FAIL  slack        41 of 42 items passed, 611 s
           fail setup/func/SS: -0.003587 ns (at least 0), ingress_data[0] to u_parser.ready_q$_SDFF_PN0_/D; 1 of 33840 endpoints miss, by 0.003587 ns in all
   FAIL  ir           1 of 2 items passed, 853 s
           fail drop/VDD: 3.0727 % (at most 3), 21.5 mV at clkroot_core (102.384, 1.35)
   FAIL  clocks       14 of 16 items passed, 998 s
           fail slew/func/TT: 79.753 ps (at most 60), u_fifo.gen_entry[6].storage[69]$_DFF_P_/CLK; 136 of 16051 pins over
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... power_mw=134.47 ... setup_slack_ns=-0.003587 hold_slack_ns=0.005126 ... logic_power_mw=46.909
   SIGNOFF FAIL aitne_xts (not signed off): 26 passed; failed: ir, slack, clocks, rebuilt, record

``rebuilt`` fails because ``views/`` still holds release 1.1's views (the LEF matches), and ``record``
because the figures are a new layout's. Every other check passes: lock, size, structure, design,
bench, crossings, coverage, equiv, placement, lvs, grid, macros, electrical, parasitics, corners,
gatesim, power, mutants, drc, rtl, constrained, exceptions, sdc, routing, goals and faults.

.. list-table:: Logic power at the workload, mW (sign-off power check, whole workload test)
   :header-rows: 1

   * - figure
     - release 1.1
     - run 16
   * - logic (power less macros), goal at most 47.0
     - 52.57
     - 46.91
   * - clock group (tree and gates)
     - 7.92
     - 7.20
   * - flip-flops
     - 17.40
     - 11.46
   * - combinational
     - 27.25
     - 28.25
   * - macros
     - 87.72
     - 87.56
   * - workload_ns, goal at least 11,900
     - 12,591.5
     - 12,591.5
   * - workload_energy_nj
     - 1,766.5
     - 1,693.1
   * - sector period, goal at most 775 cycles
     - 772
     - 772

The clock gates took the flip-flops down by 5.94 mW and the tree with its gates by 0.72 mW (512
tree cells and 633 gates, against 2,025 tree cells and 96 gates). The combinational logic rose by
1.00 mW: 11,605 hold buffers against 8,482, and the longer wires of this placement. The goal is met by
0.09 mW. The tables by kind, bank and unit are in the specification (Logic power).

The three misses have their causes in the layout:

- The IR drop peaks at the root buffer, a BUFx24 at the foot of the K4 pair's channel on the south
  edge, 27 um below the nearest VDD feed point. The next run puts it higher in the channel, beside the
  feed row.
- The 136 clock pins over 60 ps of slew at TT are on gate clones that drive 20 FIFO storage flops
  spread over the FIFO's width. Clusters split by count alone can be wide; the next run splits them
  by diameter too.
- Setup misses by 3.6 ps at one ingress input path that the ECO stage's own extraction read as met
  (+0.8 ps). The ECO stage needs a setup margin.

Sign-off's slack in func mode is -3.6 / +100 / +146 ps for setup and +19 / +13 / +5.1 ps for hold at
SS / TT / FF (shift mode: setup +601 / +730 / +800 ps, hold the same as func), so hold is at least 5
ps at every corner. The layout has 11,605 hold buffers (release 1.1: 8,482) and the ECO stage made 30
hold swaps (release 1.1: 14).

The ECO stage was run again with a 5 ps setup margin (commit after ``19ce73e``): it swapped 24 more
cells and read setup +2.7 ps, but ``signoff run --only slack,power,goals --out build/so_r16b`` still
reads -3.6 ps on the same path, from ``ingress_data[0]`` through its input buffer, a hold buffer and
ten logic cells (four of them RVT) to ``u_parser.ready_q``. The input delay counts from the mean
clock arrival, which the stage and sign-off take from their own extractions, and the stage's last
setup round found one path end under the margin with no faster flavor on it, not this one. Not
resolved at this record.
