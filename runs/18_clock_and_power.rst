Run 18: the three sign-off misses of run 16, and the power they cost
=====================================================================

Run 16's layout failed sign-off on three checks: setup (-3.6 ps on one ingress input path), static IR
drop (3.07% on VDD at the clock root buffer) and clock-pin slew at TT (79.8 ps, 136 pins over 60 ps).
Run 18 is the flow in a clean clone of ``ef8690b`` (synthesis to placement) and of ``6fb6ace`` (clock
tree to views), on the RTL of ``894cb7f``, in its own build folder (``make route``, then ``make views``
after the clock-tree and ECO stages changed; ``signoff run --record`` from the main checkout with the
same build folder). It ends ``SIGNOFF FAIL``: 29 checks pass, and the logic-power goal fails at
48.42 mW. Its record was written by ``--record`` but is not kept in ``runs/signoff.csv``.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - run 16 miss
     - cause, as read
     - fix (commit)
   * - setup -3.6 ps, ``ingress_data[0]`` to ``u_parser.ready_q``
     - The SDC's port budgets count from a reference clock pin chosen by ``at_mean_arrival`` when the
       SDC is read. The ECO stage read it before the extraction, so its pin was chosen on unannotated
       wires: the stage read the path +0.8 ps, sign-off -3.6 ps.
     - The ECO and global-route stages read the SDC again once parasitics are loaded (``ef8690b``).
       On run 16's routed database the stage then read -16.0 ps before repair and +7.0 ps after,
       and ``signoff run --only slack`` on its result read +7.0 ps: the two now agree.
   * - IR drop 3.07% VDD at ``clkroot_core`` (102.4, 1.35)
     - The root buffer stood in the bottom row of the K4 channel, 27 um below the lowest row of VDD
       feed points. The drop map read 18.7 mV one row above it and 21.5 mV at it; the limit is 21 mV.
     - The buffer stands in the channel row nearest the feed points' row (y = 28 um), where run 16's
       map read 16.0 mV (``ef8690b``). Run 18: 2.97% (20.8 mV), worst now at the SRAM macro
       ``u_ring.u_stage1.u_keys.u_ram_hi`` (157.2, 22.3), which was at 20.9 mV in run 16 as well.
   * - clock-pin slew 79.8 ps at TT, 136 pins
     - Every pin over the limit hung on a gate clone driving 20 flops over a box of 45 to 61 um half
       perimeter (FIFO entries, the egress table, the guard's mark gate at 78 um). On run 16's
       routed layout, clusters up to 35 um read at most 63 ps at SS, 35 to 40 um at most 72 ps.
     - Gate clusters are split while their clock pins span more than 40 um (``6fb6ace``): 723
       clones against 439. Run 18: 55.9 ps at TT, 0 pins over.

Clock-tree trials
-----------------

Each trial built the clock tree on run 18's placement and stopped before timing repair, giving the
clk_core arrivals at SS in the placement estimate (``build/ctstrial``, not kept). The first tree of
run 18 (span 30 um, delay buffers at early leaves judged against the single latest pin) was stopped
at global routing.

.. list-table::
   :header-rows: 1

   * - tree
     - clones
     - early-leaf repair
     - earliest to latest, ps
     - spread, ps
   * - first run 18 tree: span 30 um, gates' leaves of 8 over 30 um
     - 1,079
     - 529 delay buffers
     - 280.7 to 346.5
     - 65.8
   * - A: span 40 um, ICGx5 clones
     - 723
     - 478 delay buffers
     - 283.0 to 352.8
     - 69.8
   * - B: span 40 um, ICGx4
     - 723
     - 226 delay buffers
     - 277.9 to 345.7
     - 67.8
   * - C: span 30 um, ICGx5
     - 1,079
     - 277 delay buffers
     - 274.5 to 340.8
     - 66.3
   * - D: no span limit, ICGx5
     - 439
     - 1 delay buffer
     - 253.4 to 336.2
     - 82.8
   * - E: B with weaker drives before delay buffers
     - 723
     - 346 steps down, 61 delay buffers
     - 274.5 to 345.7
     - 71.2
   * - F: E with the gates' leaves of 4 over 20 um
     - 723
     - none needed
     - 265.5 to 327.4
     - 61.9
   * - G: E with the root buffer nearer y = 15 um
     - 723
     - as E
     - 273.8 to 344.9
     - 71.2
   * - H: E with a span of 35 um
     - 843
     - 515 steps down, 46 delay buffers
     - 276.8 to 340.3
     - 63.5
   * - L: F with late clones split on ICGx5
     - 828
     - none needed
     - 265.5 to 324.3
     - 58.9
   * - Q: L with the gates' leaves of 6 over 25 um (run 19)
     - 728
     - 2 steps down
     - 251.4 to 311.5
     - 60.1

The latest pins of B to E were gates of the namespace table and the parser, reached from the tree
builder's leaves of 8 gates over up to 74 um of wire: the leaf size of the gates' tree, not the root
position (G) or the span, set the latest arrival. Run 18 took F.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - run 18
   * - synthesis (six pin-access masters left out)
     - 96,445 cells, 23,872.8 um2 with the macros (run 16: 93,448, 23,680.8)
   * - floorplan / placement
     - utilization 50.2% / 53.1%; 95,099 cells, 5.0% SLVT; 4 min and 16 min
   * - clock tree (6 min)
     - 723 clones, no early leaf; clk_core 265.5 to 327.4 ps as built (spread 62.0 ps), FF 190.1 to
       230.0 ps; clk_media 93.5 to 101.5 ps; 9,126 hold buffers
   * - global routing (11 min)
     - 0 overflow, 1,141,570 um; setup +2.3 ps, hold at FF +8.0 ps after repair; 222 hold cells
   * - detailed routing
     - 27,058 violations at the first iteration (M2 end-of-line keep-out 7,899, M2 Recheck 5,943,
       M3 Recheck 3,431); 0 after five iterations, 35 min 31 s on 10 threads, peak 39.8 GB
   * - ECO stage (18 min)
     - before: setup -5.8 ps, hold at FF -1.1 ps; power recovery (below); after: setup +5.0 ps,
       hold at FF +4.0 ps, 32 repair swaps

Power recovery in the ECO stage
-------------------------------

A data cell or flip-flop whose every pin keeps 30 ps of setup slack, and a flip-flop also 8 ps of
hold slack, goes one flavor slower (SL to L, L to R), in two steps; cells on paths that then fall under
10 ps of setup, and flip-flops on paths under 5 ps of hold, go back. The swap moves no pin. The
variants were tried on run 16's routed database and judged by ``signoff run --only power,slack``:

.. list-table::
   :header-rows: 1

   * - variant on run 16's routed database
     - cells kept slower
     - logic power, mW
     - setup / hold at FF, ps
   * - run 16's own ECO (no recovery)
     - none
     - 46.91
     - -3.6 / +5.1
   * - one step, 80 ps, flip-flops without a hold condition
     - 25,763
     - 45.97
     - +6.8 / +4.0
   * - one step, 50 ps, flip-flops with 15 ps of hold
     - 18,025
     - 46.17
     - +8.0 / +5.2
   * - two steps, 30 ps, flip-flops with 8 ps of hold (kept)
     - 25,233 and 3,585
     - 45.91
     - +9.4 / +5.2

Without the hold condition, hold at FF fell to +4.0 ps on scan hops into FIFO flops swapped to R, whose
hold time is longer. In run 18 the stage kept 25,746 cells one flavor slower in the first step and
3,354 in the second.

Sign-off and own checks
-----------------------

``signoff run signoff/aitne_xts.toml --record -j 10`` on commit ``7c34530`` (run 18's views
committed)::

   FAIL  goals        5 of 6 items passed, 0 s
           fail logic_power_mw: 48.419 (at most 47)
   figures: bench_sector_cycles=772 bench_resume_latency_cycles=5 synth_cells=96430 die_area_um2=49047
   core_area_um2=48037 cell_area_um2=15195 wire_length_um=9.3185e+05 power_mw=135.93 period_ns=1
   setup_slack_ns=0.005079 hold_slack_ns=0.004063 timed_endpoints=85618 exceptions=15
   excepted_endpoints=620 max_delays_ns=1 logic_power_mw=48.419
   SIGNOFF FAIL aitne_xts (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna,
   levels, record

slack, clocks (55.9 ps at TT; port skew 33.8 ps), ir (2.97%), electrical, drc, lvs, routing, rtl, equiv,
gatesim, bench, coverage, mutants and faults pass.

.. list-table:: Logic power over the whole workload (sign-off power check)
   :header-rows: 1

   * - part
     - run 16
     - run 18
   * - clock tree and gates
     - 7.20 mW
     - 9.25 mW
   * - flip-flops
     - 11.46 mW
     - 11.15 mW
   * - combinational
     - 28.25 mW
     - 28.03 mW
   * - logic (power less macros)
     - 46.91 mW
     - 48.42 mW

The clock group grew by 2.04 mW: 458 BUFx8 leaves (run 16: 308, +1.03 mW), 76 BUFx24 (44, +0.74 mW),
60 BUFx16f (44, +0.16 mW) and 917 gates and clones (633, +0.10 mW). The extra leaves and trunk serve
the gates' tree, whose leaves took 4 gates in place of 8. The clones themselves cost little. Power
recovery and the six masters left out moved the flip-flops by -0.31 mW and the combinational cells by
-0.22 mW against run 16.

Own checks of the final layout: floorplan 15 passed and the utilization open (50.20% at floorplan), scan
shift 17 of 17 (16 chains, 16,047 flops), reset 14 of 14, clock tree 3 of 4:

.. code-block:: text

   FAIL clk_core slow: 15891 pins, insertion min 257.6 mean 291.3 max 320.6 ps, skew 63.0 ps
   PASS clk_core fast: 15891 pins, insertion min 185.4 mean 204.7 max 231.7 ps, skew 46.3 ps
   PASS clk_media slow: 175 pins, insertion min 88.3 mean 94.2 max 97.4 ps, skew 9.1 ps
   PASS clk_media fast: 175 pins, insertion min 55.8 mean 58.4 max 60.6 ps, skew 4.8 ps

The latest clk_core pins were the status queue's flops behind two gate clones (320.6 ps); each clone, an
ICGx4, took 43.5 ps to drive its 20 flops. Hold at FF is +4.1 ps at sign-off, under the 5 ps of the
plan, on paths whose cells are all R already. The LEF is equal to release 1.1's.

Next: run 19 (trial Q), the gates' leaves of 6 over 25 um with the late clones split.
