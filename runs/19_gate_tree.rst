Run 19: the gates' tree with leaves of 6, and the late clones split
====================================================================

Run 18 met every sign-off check but the logic-power goal (48.42 mW, the clock group 9.25 mW) and
missed the own clk_core insertion target by 0.6 ps. Run 19 is the flow of ``bf0aa18`` from the clock
tree on run 18's placement, in the same clean clone (``make views OUT=build/flow19``, the stages up to
placement reused by their keys): the tree builder's leaves for the clock gates take 6 gates over 25 um
in place of 4 over 20 um, and gate clones whose pins arrive after 312 ps as built are split in two on
ICGx5 (trial Q of run 18's record). ``signoff run --record`` ran from the main checkout on commit
``ccd2d31`` (run 19's views committed). Its record is not kept in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - stage
     - run 18
     - run 19
   * - clock tree, as built (placement estimate), clk_core at SS
     - 265.5 to 327.4 ps, spread 62.0 ps
     - 251.4 to 311.5 ps (SRAM pins to 320.3), spread 60.1 ps
   * - gate clones; early and late leaves
     - 723; none
     - 728; 2 steps down, 5 clones split, 1 leaf sized up
   * - hold buffers at the tree / at global routing
     - 9,126 / 222
     - 9,559 / 262
   * - global routing
     - 0 overflow, setup +2.3 ps
     - 0 overflow, 1,141,874 um, setup +0.2 ps, hold at FF +7.6 ps
   * - detailed routing, 10 threads
     - 27,058 at the first iteration; 0 after five, 35 min 31 s
     - 27,622 at the first iteration (M2 end-of-line keep-out 8,412, M2 Recheck 5,927, M3 Recheck
       3,387); 0 after seven, 36 min 4 s, peak 39.4 GB
   * - ECO stage
     - 29,100 cells recovered; setup +5.0 ps, hold at FF +4.0 ps
     - 25,534 and 3,543 cells recovered; setup +5.7 ps, hold at FF +5.2 ps, 20 repair swaps

Own checks of the final layout: floorplan 15 passed and the utilization open, scan shift 17 of 17,
reset 14 of 14, clock tree 3 of 4:

.. code-block:: text

   FAIL clk_core slow: 15891 pins, insertion min 246.0 mean 289.1 max 324.8 ps, skew 78.7 ps
   PASS clk_core fast: 15891 pins, insertion min 171.4 mean 201.7 max 234.1 ps, skew 62.7 ps
   PASS clk_media slow: 175 pins, insertion min 88.9 mean 94.8 max 97.9 ps, skew 9.1 ps
   PASS clk_media fast: 175 pins, insertion min 56.1 mean 58.6 max 60.9 ps, skew 4.8 ps

The latest clk_core pins are now the staging buffer's SRAM clock pins (``u_staging.u_ram1`` 324.8 ps,
``u_ram0`` 322.0 ps), which the tree reaches through their own BUFx12 leaves; the routed tree came out
later than its placement estimate here, where run 18's came out earlier.

Logic power from the sign-off power check's instance report (``power/instances.tsv``, every instance
but the macros): 47.51 mW against the goal of 47.0 (run 16: 46.91, run 18: 48.42). The clock cells draw
8.03 mW by the same count (run 16: 6.94): 381 BUFx8 leaves (308, +0.66 mW), 60 BUFx16f (44, +0.27 mW),
45 BUFx24 (44) and 922 gates and clones (633, +0.16 mW). The flip-flops draw 11.14 mW (11.46) and the
other cells 28.34 mW (28.51).

``signoff run signoff/aitne_xts.toml --record -j 10`` on commit ``ccd2d31``::

   FAIL  goals        5 of 6 items passed, 0 s
           fail logic_power_mw: 47.507 (at most 47)
   figures: bench_sector_cycles=772 bench_resume_latency_cycles=5 synth_cells=96430 die_area_um2=49047
   core_area_um2=48037 cell_area_um2=15206 wire_length_um=9.3163e+05 power_mw=135.01 period_ns=1
   setup_slack_ns=0.004261 hold_slack_ns=0.005158 timed_endpoints=85633 exceptions=15
   excepted_endpoints=620 max_delays_ns=1 logic_power_mw=47.507
   SIGNOFF FAIL aitne_xts (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna,
   levels, record

Every other check passes: setup +4.3 ps at SS (the ECO stage read +5.7 ps), hold +22.9 / +13.4 / +5.2
ps at SS / TT / FF in both modes, clock-pin slew 54.8 ps at TT, port skew 43.1 ps, IR drop 2.97%
(20.8 mV), and drc, lvs, routing, rtl, equiv, gatesim, bench, coverage, mutants and faults. The
sign-off's power groups: clock 8.29 mW, flip-flops 11.14 mW, combinational 28.08 mW, macros 87.51 mW.

Three trees have now been routed for release 1.2, and none meets both the power goal and the clock
targets with the clock-pin slew met:

.. list-table::
   :header-rows: 1

   * - run
     - clock-pin slew at TT
     - logic power
     - clk_core at SS, routed (own check)
   * - 16: clusters by count, gates' leaves of 8 over 30 um
     - 79.8 ps (limit 60)
     - 46.91 mW
     - 241.7 to 306.5 ps, skew 64.8 ps
   * - 18: clusters split at 40 um, gates' leaves of 4 over 20 um
     - 55.9 ps
     - 48.42 mW
     - 257.6 to 320.6 ps, skew 63.0 ps
   * - 19: as 18, gates' leaves of 6 over 25 um, late clones split
     - 54.8 ps
     - 47.51 mW
     - 246.0 to 324.8 ps, skew 78.7 ps

What limits it: splitting the wide clusters holds the slew and costs little in the gates themselves
(about 1 uW each), but the tree builder then serves about 290 more gate sinks, and each leaf size
tried either leaves the latest gates late (8 over 30 um: 346 ps as built) or adds leaf and trunk
buffers (4 over 20 um: +2.0 mW; 6 over 25 um: +1.1 mW by the cell count). Power recovery in the ECO
stage gives back about 0.5 mW on these layouts (1.0 mW on run 16's, before the six masters were left
out). Not yet tried: building the gates' tree by script, as the clones are, from the leaf buffers of
the free-running tree, so that no extra leaves are needed; and ICGx5 clones in place of the split for
clusters of 40 to 61 um.

First routing iteration
-----------------------

The first iteration stays over its target of 10,000 (27,622). After the six masters left out in run
17, most Recheck markers on M2 and M3 lie on the scan flops (run 17's report after the second
iteration: 683 of 742 Recheck markers on SDFHx1). A third trial, one site of placement padding on each
side of every SDFHx1 and the first iteration alone (``scripts/pin_access_trial.tcl`` on run 18's
global-route database), was started three times: the first stopped on a crash of the detailed placer
in its group placement (regions are now dropped in the trial), the second was stopped by
a memory guard while run 18's sign-off ran beside it, and the third by hand before run 19's routing. It has no
result from those starts; its fourth start is below.

The ``duplicates`` tool, run on the changes since ``45ac35f``, finds two pairs: the gate-cloning code
of the clock-tree stage appears twice (the clones by span and the late split), and the ECO stage's
test for a clock-tree cell twice (repair paths and power recovery). They are left as they are, since
merging them changes those stages' keys and run 19's layout would no longer be the build of the
committed flow; they are to be merged with the next change of those stages.

Trials after the record
-----------------------

Two trials on run 19's databases looked for the last 0.51 mW. Neither changed the flow, and no layout
was routed from them. Their scripts and logs stayed in the build folder and are not committed.

**Logic power by origin.** From run 19's sign-off instance report (``power/instances.tsv``), every
instance but the macros, grouped by the name that the stage which made the cell gives it:

.. list-table::
   :header-rows: 1

   * - origin
     - cells
     - mW
   * - synthesized logic
     - 71,632
     - 17.23
   * - flip-flops
     - 16,047
     - 11.13
   * - buffers kept from timing-driven global placement (``place*``)
     - 5,935
     - 9.82
   * - clock leaf buffers (``clkbuf_leaf*``)
     - 381
     - 4.72
   * - clock trunk buffers (``clkbuf*``)
     - 102
     - 1.98
   * - clock gates and clones
     - 922
     - 0.96
   * - hold buffers
     - 9,821
     - 0.50
   * - electrical repair buffers (``wire*``, ``load_slew*``)
     - 894
     - 0.45
   * - SRAM clock leaves, dummy loads, root, far-sink and register-tree buffers
     - 124
     - 0.64
   * - port buffers
     - 478
     - 0.09
   * - spare cells and the resizer's other cells
     - 935
     - 0.00

Of the 381 leaf buffers, 145 drive clock gates only: those are the gates' tree, about 1.8 mW with
their loads. The timing-driven placement keeps its repair (``keep resizer changes at: 1`` in the
placement log): it removed 11,551 synthesis buffers and inserted 6,036, which draw 9.8 mW at a mean
of 1.65 uW a cell; whether fewer of them would draw less has not been measured.

**Trial U: the gates hung on the free-running tree.** The clock-tree stage of run 19 with the 910
clk_core gate clock pins taken off before the tree builder (as the SRAM clock pins are), and each
gate connected afterwards to the input net of the nearest leaf driver of the free-running tree, so
that no leaf is built for the gates. Only 4,377 of the 15,891 clk_core registers are free-running;
their tree has 227 leaves, which lie where those registers are, and the gates landed on 19 nets, up
to 269 gates on one. The latest clk_core pin then arrived at 718.6 ps in the placement estimate
(target 320 ps), and the early-leaf pass asked for delay buffers on hundreds of gates. The gates need
a tree of their own where the gated banks are; dropped.

**Trial: the resizer's power recovery.** ``repair_timing -recover_power 100`` on run 19's final
database with sign-off's SS and TT extraction and the workload's pin activity crashed in the
global router's callback (signal 11 in ``GlobalRouter::addDirtyNet``, called from
``RecoverPower::downsizeDrvr``) before its first change, with and without estimated parasitics.
A downsized cell has another width, so that recovery belongs before detailed routing in any case.
Run again on run 19's global-route database (global routing repeated with the stage's layer
adjustments, estimated parasitics, the same pin activity, SS for timing and TT for power,
``-setup_margin 30``), it resized 17,528 cells with the cell area within 0.05% of before (the log's
-0.0%), so nearly all of them kept their footprint, that is, changed flavor, and took the estimated logic power from 49.54 to 48.95 mW (-0.58 mW), with the
worst setup slack unchanged at -5.3 ps (the estimate) and hold at +17.8 ps. That is the kind of
change that the ECO stage's own recovery already makes on the routed layout (about -0.5 mW on runs 18
and 19), so the two are not expected to add up; not taken into the flow.

**Trial: one site of padding on each side of every scan flop (first routing iteration).** The
fourth start of ``scripts/pin_access_trial.tcl``, alone on the machine but for a CI run, on run 19's
global-route database with ``TRIAL_PAD_MASTERS='SDFHx1_ASAP7_75t_*'`` and ``TRIAL_PAD_SITES=1``, 5
threads: 15,968 flops padded, the placement legalized again, global routing repeated, and detailed
routing's first iteration in 24 min 30 s (peak 37.8 GB). It ended with 27,517 violations against run
19's 27,622 from the same placement without the padding:

.. list-table::
   :header-rows: 1

   * - marker
     - run 19
     - padding trial
   * - M2 end-of-line keep-out
     - 8,412
     - 8,064
   * - M2 Recheck
     - 5,927
     - 6,371
   * - M3 Recheck
     - 3,387
     - 3,573
   * - M2 short
     - 2,016
     - 2,043
   * - M2 end-of-line
     - 1,381
     - 1,286

Space beside the scan flops is not the cause of the first iteration's markers; the padding is not
taken into the flow, and the first-iteration target of 10,000 stays open.
