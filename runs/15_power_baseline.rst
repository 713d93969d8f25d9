Run 15: release 1.1's power over the whole workload, and the clock gates of release 1.2
========================================================================================

Release 1.2 lays the block out again from synthesis, with the application-tag escape in ``rtl/`` and
``tb/`` themselves. The limits now fix the power run at the whole ``test=workload`` run from 0 ns, and
add goals on the sector period (at most 775 cycles), on the power window (at least 11,900 ns) and on
the logic power (``power_mw - macro_power_mw``, at most 47.0 mW).

Release 1.1 under the new power run
-----------------------------------

``signoff run signoff/aitne_xts.toml --only power --out build/so_power11`` on release 1.1's final layout
(``e695c42``, the limits and testbench of the lock, everything else as released)::

   PASS  power        4 of 4 items passed, 316 s
           note: activity is counted from 0 to 12591.5 ns of the run's 12591.5
   figures: power_mw=140.29

.. list-table:: Release 1.1 at the workload, mW unless stated
   :header-rows: 1

   * - figure
     - release 1.1
   * - workload_ns
     - 12,591.5
   * - workload_energy_nj
     - 1,766.5
   * - power_mw
     - 140.29
   * - macro_power_mw
     - 87.72
   * - logic (power less macros)
     - 52.57
   * - clock_power_mw
     - 7.92
   * - sequential_power_mw
     - 17.40
   * - combinational_power_mw
     - 27.25
   * - leakage_power_mw
     - 2.05 (0.11 of it in the logic)

Release 1.1's own window of 12,591.5 ns is over the 11,900 ns that the limits ask for, so the window
goal states the run correctly. The logic power is 5.57 mW over the goal.

The specification's section Logic power splits the 52.57 mW by kind, by register bank and by unit
(``scripts/power_doc``, from the run's per-instance report and pin activity). Its reconciliation is
exact: the kinds add to 52.571 mW against 140.295 - 87.723 mW, and the clock tree with its gates
(7.923 mW), the flip-flops (17.396 mW) and the combinational cells (27.253 mW) equal the sign-off
tool's own split within 0.001 mW. The largest items are the flip-flops, and among them 127 ungated
banks of 4,145 flops whose outputs change less than once in a thousand cycles draw 5.08 mW. An
ungated flop draws about 1.2 uW with its data at rest, and one behind a closed gate about 0.11 uW
(the FIFO storage). The ring stages hold 22.5 mW of the combinational power, 8.2 mW of it in their
buffers, and stage 4, the farthest from its key pair, the most (5.17 mW).

Clock gates on idle banks
-------------------------

The first change acts on the flip-flop line. 25 banks whose enable is low most of the workload get
a clock gate for each enable group (98 gates, 194 in all), with the enable moved from the data path
into the gate (commit ``894cb7f``). The banks and their figures in release 1.1 are in the commit
message. Their flops drew about 6.3 mW there. The function is unchanged cycle for cycle, and
``signoff run --only lock,design,bench,coverage,mutants,faults --out build/so_rtlgate`` passed all six
checks (bench 16 of 16, sector period 772 cycles, resume latency 5 cycles).

The banks left as they were are the parser's output register, which loads nearly every cycle, and
groups of 19 flops or fewer. The ring's stage, key and tweak registers change in every cycle of the
workload and are not gated.

One control mutant survived the change: the enable of key slot 21's generation gate stuck at 1, so
that slot's generation counts up in every cycle. The locked testbench resumes parked commands only on
key slots 1 to 4 and 14, and no seed of its random test reached the mutant (16 runs tried). The extra
bench ``tests/resume_slot_tb.sv`` parks and resumes sectors on slot 21, with key reloads between park
and resume, and checks every beat against the reference model and each status code against the
specification. With it the draw is caught 20 of 20 in control logic::

   PASS  mutants      2 of 2 items passed, 168 s
           control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

An extra bench does not count at a release, so the survivor stays a listed weakness of the locked
testbench there. The extra bench covers slot 21 only.

Synthesis of the 1.2 RTL
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 RTL (both releases' synthesis)
     - release 1.1 RTL
     - with the clock gates
   * - cells, macros included
     - 105,986
     - not kept
     - 93,448
   * - chip area (macros included), um2
     - 24,765.5
     - 24,748.9
     - 23,680.8
   * - clock gates
     - 96
     - 96
     - 194

The enables' data-path multiplexers leave the netlist with the gates, so the cell area falls by
1,068 um2 against the 1.1 RTL, and 12,538 cells against release 1.0's netlist.

Earlier releases rebuilt
------------------------

``make release-1.0 RELEASE_TARGET=synth`` and ``make release-1.1 RELEASE_TARGET=synth`` unpacked each
release commit into ``build/releases/`` and ran its own synthesis (284 s and 282 s).
``make release-synth-check``::

   fd5a3bc9... 8011111304df7cdd11351842f9a33af5417647598453ad83be476a2cfe71e5aa build/releases/1.0/build/flow/synth.v
   4f6df02a... 8011111304df7cdd11351842f9a33af5417647598453ad83be476a2cfe71e5aa build/releases/1.1/build/flow/synth.v
   570dfe5b... 8011111304df7cdd11351842f9a33af5417647598453ad83be476a2cfe71e5aa build/base_1.0/synth.v
   release-synth-check: the plain digests differ only in the source paths of the src attributes
   release-synth-check: 3 netlists equal

Yosys writes each source file's absolute path into the netlist, and each release lies in a folder of
its own, so the plain SHA-256 differ. With those paths made relative to the tree the three netlists,
the third being run 14's rebuild of release 1.0, give one SHA-256. The check fails on a netlist with
one cell changed. Neither release's ``make signoff`` was run in full.
