Run 21: release 1.2's layout
============================

Run 21 is the flow of ``927c3d7``. It is run 20's tree sizing with two fixes for run 20's plan misses:

* the early leaves are treated at 52 ps before the latest pin (was 60), and a register hung on a trunk
  buffer gets a delay buffer of its own (``flow/cts.tcl``, commit ``290f99f``);
* the ECO stage's hold repair runs up to 8 rounds (was 3) (``flow/eco.tcl``, commit ``927c3d7``).

The run was made in a clone of the main repository with an empty build folder of its own
(``make views``). Synthesis to placement ran there from ``8c3e81b``, whose inputs to those stages are
unchanged at ``927c3d7``, and their keys equal run 19's. The clock tree onward ran on ``927c3d7``.
``signoff run signoff/aitne_xts.toml --record -j 10`` ran from the main checkout on commit ``f13aa8a``
(run 21's views committed), with ``build/`` pointed at that clone's build folder. The record is
kept in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - stage
     - run 20
     - run 21
   * - clock tree, as built (placement estimate), clk_core at SS
     - 251.7 to 311.7 ps (SRAM pins to 307.7), spread 60.0 ps
     - 267.0 to 311.7 ps (SRAM pins to 307.7), spread 44.7 ps
   * - tree sizing; early leaves
     - 42 BUFx24 as BUFx16f, 1,041 gates and leaf buffers as L, 35 kept SL; 2 steps down
     - the same; 5 steps down, 3 delay buffers (two gate clones and one trunk buffer's register)
   * - hold buffers at the tree / at global routing
     - 9,461 / 322
     - 9,442 / 170
   * - global routing
     - 0 overflow, setup +0.3 ps, hold at FF +8.0 ps
     - 0 overflow, 1,141,856 um, setup +1.3 ps, hold at FF +8.0 ps
   * - detailed routing, 10 threads
     - 27,235 at the first iteration; 0 at the end, 37 min 27 s, peak 39.2 GB
     - 27,571 at the first iteration; 0 at the end, 36 min 53 s, peak 39.4 GB
   * - ECO stage
     - 25,400 and 3,320 cells recovered; setup +7.7 ps, hold at FF +3.7 ps (3 rounds, 4 endpoints
       left under 5 ps)
     - 24,797 and 3,205 cells recovered; setup +7.6 ps, hold at FF +5.0 ps (1 round, 12 endpoints,
       8 swaps), 18 swaps in all

``signoff run signoff/aitne_xts.toml --record -j 10`` on commit ``f13aa8a``::

   PASS  slack        42 of 42 items passed, 517 s
   PASS  power        4 of 4 items passed, 518 s
   PASS  clocks       16 of 16 items passed, 1002 s
   PASS  routing      6 of 6 items passed, 1325 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_sector_cycles=772 bench_resume_latency_cycles=5 synth_cells=96430 die_area_um2=49047
   core_area_um2=48037 cell_area_um2=15180 wire_length_um=9.3142e+05 power_mw=134.3 period_ns=1
   setup_slack_ns=0.007629 hold_slack_ns=0.005031 timed_endpoints=85618 exceptions=15
   excepted_endpoints=620 max_delays_ns=1 logic_power_mw=46.791
   SIGNOFF PASS aitne_xts: 30 passed; not applicable: frozen, antenna, levels, record

Every check passes, and every goal is met:

* logic power 46.79 mW (goal at most 47.0; release 1.1: 52.57), sector period 772 cycles (at most
  775), power window 12,591.5 ns (at least 11,900);
* setup +7.6 ps at SS;
* hold +23.1 / +12.8 / +5.0 ps at SS / TT / FF in both modes (plan: at least 5 ps);
* clock-pin slew 53.5 ps at TT, clk_core port skew 28.4 ps, IR drop 2.96% (20.7 mV);
* 0 router violations and 0 judged DRC markers (103 of 512 windows).

The sign-off's power groups are clock 7.57 mW (release 1.1: 7.92), flip-flops 11.13 mW (17.40),
combinational 28.09 mW (27.25), and macros 87.51 mW. Total power is 134.30 mW, with 1,691.0 nJ over
the workload.

Own checks of the final layout, run from the main checkout on run 21's build folder:

* ``make check-clock-tree``, 4 of 4::

     PASS clk_core slow: 15891 pins, insertion min 253.5 mean 277.5 max 305.8 ps, skew 52.3 ps
     PASS clk_core fast: 15891 pins, insertion min 175.5 mean 192.7 max 215.5 ps, skew 40.1 ps
     PASS clk_media slow: 175 pins, insertion min 75.1 mean 91.5 max 98.4 ps, skew 23.3 ps
     PASS clk_media fast: 175 pins, insertion min 46.7 mean 55.1 max 59.1 ps, skew 12.4 ps

* ``scripts/check_floorplan.py`` (final stage): 15 passed, 1 open (utilization 50.20% at floorplan,
  listed in ``signoff/pending``). Ring links are 82.0, 83.6, 41.8, 81.7 and 42.2 um, and the stages
  lie 21.4 to 22.7 um from their channels. There are 1,079 spare cells (166 scan flops), and SLVT is
  1.6% of 107,038 cells.
* ``make check-scan`` on the final database: 17 passed (16 chains, 16,047 flops).
* ``make check-reset`` on the final netlist: 14 passed.

Large views (``build/views/checksums.txt``, size in bytes and SHA-256)::

   aitne_xts.gds 187240970 1808bc195be333499169f521c2a0a2c7effe0e5fbbebff61e935d2892728742d
   aitne_xts.v 13369421 40cf8dc4db4329ea45bd4b8446071971bc8c99f83bc38c6649a25c0cd3284584
   aitne_xts.spef 206921937 a8beedc5a21719291b8b4908d1f284ed65ff9e4b6c90c0b8ac7279d0221612d6

The LEF is byte-equal to release 1.1's (``views/aitne_xts.lef`` at ``e695c42``).
