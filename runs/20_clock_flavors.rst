Run 20: the clock tree sized for power at the tree stage
========================================================

Run 19 met every sign-off check but the logic-power goal (47.51 mW against at most 47.0). Run 20 is
the flow of ``8c3e81b`` from the clock tree on run 19's placement, in the same clean clone (``make
views``, the stages up to placement reused by their keys). ``signoff run --record`` ran from the main
checkout on commit ``cd0da14`` (run 20's views committed). Its record is not kept in
``runs/signoff.csv``, since run 21 followed it.

What the swaps gain, read before the run
----------------------------------------

Three scripts were run on run 19's routed layout, with the sign-off's extraction (SS and TT) and the
workload's activity (``activity/activity.tcl``). Each swapped a group of cells in place, read the
logic power (every instance but the macros, at TT) and clk_core's arrivals at SS, and swapped them
back. The scripts and their logs stayed in the build folder and are not committed. The base reads
47.448 mW with both corners loaded (47.507 mW with TT alone, as sign-off reads it). The changes below
are against that base.

.. list-table::
   :header-rows: 1

   * - cells swapped
     - cells
     - logic power
     - clk_core at SS: latest, spread
     - worst clock-pin slew at SS
   * - none (run 19)
     -
     -
     - 324.8, 78.7 ps
     - 74.1 ps
   * - data cells one drive step smaller where setup slack is at least 20 ps, cells on paths then
       under 5 ps put back
     - 8,344
     - -0.12 mW
     - not read
     - not read
   * - the tree builder's BUFx24 in the trunk (the root buffer at the pin aside) as BUFx16f
     - 42
     - -0.254 mW
     - 311.3, 71.0 ps
     - 74.1 ps
   * - register leaf buffers, SL to L
     - 159
     - -0.183 mW
     - 324.6, 78.6 ps
     - not read
   * - clock gates and clones, SL to L
     - 922
     - -0.305 mW
     - 324.8, 72.1 ps
     - not read
   * - clock gates and clones, SL to R
     - 922
     - -0.407 mW
     - 336.7, 73.0 ps
     - not read
   * - leaf buffers that drive gates only, SL to L
     - 146
     - -0.155 mW
     - 326.3, 80.4 ps
     - not read
   * - leaf buffers that drive gates only, BUFx8 to BUFx4
     - 145
     - -0.272 mW
     - 333.0, 88.3 ps
     - not read
   * - the trunk, SL to L
     - 197
     - -0.426 mW
     - 370.3, 94.4 ps
     - not read
   * - trunk BUFx24 as BUFx16f, gates L, register leaves L
     - 1,123
     - -0.740 mW
     - 317.6, 70.6 ps
     - 84.5 ps
   * - as the last, with the gates' leaf buffers L too
     - 1,269
     - -0.908 mW
     - 327.8, 80.9 ps
     - 84.6 ps

Downsizing data cells gives little: the XNOR2 and XOR2 cells that make most of the candidates have
no smaller drive that saves much. The tree's SLVT cells draw more internal power than their LVT
twins, and the BUFx24 loads its driver as a BUFx16f does (2.35 fF) while drawing more and, at these
loads, switching later. With every gate as L the clock-pin slew rose by 10 ps at SS. The sign-off's
55 ps at TT went with 74 ps at SS on run 19, so 84.5 ps at SS would be about 63 ps at TT, over the
60 ps limit. The gates therefore take L only where their pins' slew allows it.

The change (``flow/cts.tcl``)
-----------------------------

Right after the tree is built and legalized, and before the early and late leaves are treated:

* every BUFx24 of the tree that drives tree cells, the root buffer at the pin aside, becomes a
  BUFx16f;
* every clock gate and every leaf buffer that drives registers (and no other tree cell) goes from SL
  to L, and goes back to SL where its clock pins' slew in the placement estimate passes 70 ps at SS
  (``early_slew``, the limit already used for the early leaves' weaker drives) or where its pins arrive
  after 312 ps (``late_limit``, the late leaves' limit);
* the early leaves' drive steps keep each cell's flavor.

The clock gates' cloning, the clock buffers that the stage inserts, and the leaf arrivals are now one
procedure each, and the ECO stage's clock-cell test is one procedure. This merges the two duplicate
pairs that run 19's record listed.

Trials of the tree stage on run 19's placement (placement estimate, clk_core at SS):

.. list-table::
   :header-rows: 1

   * - trial
     - registers: earliest to latest, spread
     - SRAM pins, latest
     - cells as L, kept SL
   * - run 19 as built
     - 251.4 to 311.5 ps, 60.1 ps
     - 320.3 ps
     - none
   * - V: slew test alone
     - 257.5 to 321.9 ps, 64.4 ps (21 late clones split)
     - 307.7 ps
     - 1,053, 23
   * - W: slew and arrival tests (the flow)
     - 251.7 to 311.7 ps, 60.0 ps (no late clone split)
     - 307.7 ps
     - 1,041, 35
   * - X: as W, with the gates' leaf buffers L where the pins behind their gates allow it
     - 251.7 to 321.2 ps, 69.5 ps
     - 307.7 ps
     - 1,124, 98

Run 20
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 19
     - run 20
   * - clock tree, as built (placement estimate), clk_core at SS
     - 251.4 to 311.5 ps (SRAM pins to 320.3), spread 60.1 ps
     - 251.7 to 311.7 ps (SRAM pins to 307.7), spread 60.0 ps
   * - tree sizing
     - none
     - 42 BUFx24 as BUFx16f, 1,041 gates and leaf buffers as L, 35 kept SL
   * - hold buffers at the tree / at global routing
     - 9,559 / 262
     - 9,461 / 322
   * - global routing
     - 0 overflow, setup +0.2 ps, hold at FF +7.6 ps
     - 0 overflow, 1,141,806 um, setup +0.3 ps, hold at FF +8.0 ps
   * - detailed routing, 10 threads
     - 27,622 at the first iteration; 0 after seven, 36 min 4 s
     - 27,235 at the first iteration; 0 at the end, 37 min 27 s, peak 39.2 GB
   * - ECO stage
     - 25,534 and 3,543 cells recovered; setup +5.7 ps, hold at FF +5.2 ps
     - 25,400 and 3,320 cells recovered; setup +7.7 ps, hold at FF +3.7 ps, 21 repair swaps

``signoff run signoff/aitne_xts.toml --record -j 8`` on commit ``cd0da14``::

   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_sector_cycles=772 bench_resume_latency_cycles=5 synth_cells=96430 die_area_um2=49047
   core_area_um2=48037 cell_area_um2=15191 wire_length_um=9.3152e+05 power_mw=134.27 period_ns=1
   setup_slack_ns=0.006161 hold_slack_ns=0.003744 timed_endpoints=85618 exceptions=15
   excepted_endpoints=620 max_delays_ns=1 logic_power_mw=46.761
   SIGNOFF PASS aitne_xts: 30 passed; not applicable: frozen, antenna, levels, record

This is the first layout of release 1.2 that sign-off passes. Logic power is 46.76 mW (goal at most
47.0; run 19: 47.51). The power groups are clock 7.57 mW (run 19: 8.29), flip-flops 11.11 mW, and
combinational 28.08 mW. Workload energy is 1,690.7 nJ. Setup is +6.2 ps at SS, clock-pin slew
55.3 ps at TT, clk_core port skew 41.9 ps, and IR drop 2.96% (20.7 mV).

Two plan targets are missed, so run 20 is not released:

* Hold at FF is +3.7 ps in both modes. The plan asks for at least 5 ps; sign-off's limit is 0. The
  path ends at a write-data pin of the context RAM (``u_context.u_ram.u_macro/wd_in[148]``). Global
  routing read +8.0 ps at FF, and the ECO stage's extraction read +2.0 ps before repair. The ECO
  stage stopped at its third hold round with 4 endpoints under its 5 ps margin, while it was still
  swapping cells.
* The own clock-tree check (``make check-clock-tree``) passes 3 of 4::

     FAIL clk_core slow: 15891 pins, insertion min 242.9 mean 284.8 max 314.1 ps, skew 71.2 ps
     PASS clk_core fast: 15891 pins, insertion min 167.4 mean 197.0 max 219.7 ps, skew 52.3 ps
     PASS clk_media slow: 175 pins, insertion min 75.0 mean 91.4 max 97.6 ps, skew 22.6 ps
     PASS clk_media fast: 175 pins, insertion min 46.7 mean 55.2 max 58.4 ps, skew 11.7 ps

  The insertion target is met (314.1 ps against 320; run 19: 324.8). The skew misses by 1.2 ps, and
  two drivers set it, read from the routed arrivals by leaf driver:

  * a gate clone that the early pass had already made two steps weaker
    (``u_egress.gen_table[30].u_gate.u_icg_leaf2``, ICGx2, 8 pins at 242.9 ps);
  * a register that the tree builder hung on a trunk buffer (``clkbuf_5_22__f_clk_core_root_regs``,
    246.6 ps).

  The next pins come at 256.3 ps. In the placement estimate both lay just inside the early pass's
  60 ps, and the routed spread came out 11.2 ps wider than the estimate.

Both misses go into run 21: the early pass acts at 52 ps, a trunk buffer's own registers get a delay
buffer of their own (the rest of its subtree is not delayed), and the ECO stage's hold repair runs up
to 8 rounds. Trial Y, on run 19's placement with the first two, builds the tree with a spread of
44.7 ps (251.7 ps became 267.0 ps at the earliest), using 3 delay buffers and 5 drive steps down.
