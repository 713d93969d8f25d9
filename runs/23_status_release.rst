Run 23: the status-release mend, laid out from synthesis
========================================================

Release 1.2's status unit took an offered status word back once the media side had read more than
2,047 egress FIFO entries past its position. The head's release was computed every cycle as the sign
of a 12-bit difference of the extended read count and the head's position, so once the difference
passed 2,047 the word read as not yet released, status_valid fell with the word not taken, the
injector's status credits stayed used and the block hung. Eight sector words waiting behind a held
status_ready span 7 x 257 entries behind the head plus up to 255 blocks of the next sector (2,054);
parked parts add entries without a status word, so any number of them can pass the head.

Function
--------

Commit ``353cb9e`` gives each of the status unit's eight entries a released flag on clk_core with
reset, set from the first cycle that the read count reaches the entry's position and cleared at the
entry's next push. The head is offered when its flag or the same-cycle compare says so, so a word is
first offered in the same cycle as before. The other modular window of the RTL, the egress credits
(``32 - (reserved - read count)`` in 6 bits), is bounded by the FIFO's 32 entries and is unchanged.

``tb/aitne_xts_tb.sv`` is the locked testbench, whose backpressure run has both cases: nine one-sector
writes with status_ready held low, and one sector word held while nine 255-block writes park and
send over 2,048 entries after its PI beat.

``signoff run signoff/aitne_xts.toml --only lock,bench -j 8`` on commit ``fd65738`` (release 1.2's
RTL) with that testbench::

   fail run/test=backpressure: BENCH FAIL, after: error: run backpressure at 36580.500 ns:
        status_valid fell before its word was taken
   SIGNOFF FAIL aitne_xts (not signed off): 0 passed; failed: bench

``signoff run signoff/aitne_xts.toml --only lock,design,bench,coverage,mutants,faults -j 6`` on the
mended RTL::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        16 of 16 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  mutants      2 of 2 items passed, 379 s
   PASS  faults       3 of 3 items passed, 74 s
   figures: bench_sector_cycles=772 bench_resume_latency_cycles=5

The sector period and the resume latency are release 1.2's. ``eco/unchecked.patch`` was made again
so that it applies to the mended status unit, with the same flag in the patched copy;
``signoff run signoff/aitne_xts_unchecked.toml --only design,bench,coverage,mutants,faults -j 6`` on
that copy passes all five (faults 5 of 5), and the patched model's tests pass (32).

Layout
------

``make views`` on a build folder that began empty, on commit ``353cb9e``'s tree (the later commits
change documents and records only), NUM_CORES=8 and detailed routing on 10 threads. This machine ran
the flow slower than run 21's: detailed routing took 1 h 43 min against 37 min, at the same thread
count.

.. list-table::
   :header-rows: 1

   * - stage
     - run 21 (release 1.2)
     - run 23
   * - synthesis
     - 96,430 cells
     - 96,775 cells, 23,879.5 um2 (the eight flags and their compares)
   * - floorplan
     - utilization 50.20%
     - utilization 50.2% (12,730.5 um2 of cells in 48,037.0 um2)
   * - scan
     - 16 chains, 166 spare flops
     - 16 chains, 15,889 flops swapped, 166 spare flops
   * - clock tree, clk_core registers at SS (placement estimate)
     - 267.0 to 311.7 ps, spread 44.7 ps
     - 252.1 to 311.5 ps, spread 59.4 ps; 12 drive steps down and 13 delay buffers at early leaves
   * - hold buffers at the tree / at global routing
     - 9,442 / 170
     - 9,386 / 616
   * - global routing
     - 0 overflow, 1,141,856 um, setup +1.3 ps, hold at FF +8.0 ps
     - 0 overflow, 1,130,973 um, setup +0.1 ps, hold at FF +8.0 ps
   * - detailed routing, 10 threads
     - 27,571 at the first iteration; 0 at the end, 36 min 53 s, peak 39.4 GB
     - 27,382 at the first iteration; 0 at the end, 1 h 43 min, peak 39.9 GB
   * - ECO stage
     - 24,797 and 3,205 cells recovered; setup +7.6 ps, hold at FF +5.0 ps
     - 24,385 and 2,761 cells recovered; setup +6.6 ps, hold at FF +3.6 ps (3 rounds, 2 endpoints
       left under the 5 ps margin), 54 swaps in all

``make views`` began at 21:32 and ended at 02:17 (4 h 45 min). The LEF is byte-equal to release 1.2's
(``views/aitne_xts.lef``), so no pin moved. The Liberty views differ in their arc values and area,
and the SDC views name other reference flops for the port budgets. The small views are not committed
yet: ``views/`` stays release 1.2's until this layout is signed off. Content checksums of the large
views (``make content-sums``; ``runs/23_content.sums``, which a rebuild compares with)::

   netlist 13411696 d604a51c82cd3e7ab72d416bbd8ab0657d2b65c32770523d779f05ecc3d39acb
   spef 206550264 608488a28fe1c01f9c7f268d80ec70f8bf74663dcaa3846b45ef744ab62c971c
   gds 186990056 92a8b3cae2c4da95feae2084e8e2af43be6ea84530ccdfd4533c649dad9b8281

.. figure:: ../doc/images/layout_run23.png

   Run 23's final layout (``make picture PICTURE=doc/images/layout_run23.png``).

Own checks of the final layout
------------------------------

Run on ``build/flow`` one by one (``make check-final`` would build the views again):

* ``scripts/check_floorplan.py`` (final stage): 15 passed, 1 open, the utilization (50.21% at
  floorplan, 55.72% at final, listed in the pending list). Ring links 81.5, 84.5, 42.1, 82.2 and
  41.7 um (at most 90), stages 21.1 to 22.7 um from their channels, 1,079 spare cells (166 scan
  flops), SLVT 0.9% of 107,790 cells.
* ``make check-scan`` on the final database: 17 passed (16 chains, 16,055 flops, 173 to 1,059).
* ``make check-reset`` on the RTL and the final netlist: 14 passed.
* ``make check-clock-tree``: 4 passed::

     PASS clk_core slow: 15899 pins, insertion min 253.0 mean 280.8 max 313.8 ps, skew 60.8 ps
     PASS clk_core fast: 15899 pins, insertion min 173.0 mean 193.0 max 221.3 ps, skew 48.3 ps
     PASS clk_media slow: 175 pins, insertion min 76.4 mean 91.6 max 96.5 ps, skew 20.1 ps
     PASS clk_media fast: 175 pins, insertion min 47.7 mean 55.1 max 58.1 ps, skew 10.4 ps

Sign-off
--------

A first whole ``signoff run`` without ``--record`` (``-j 7``), started beside ``make views`` before
the views existed, erred at ``rebuilt`` and had not finished ``routing``, ``faults`` and ``goals``
when the session ended. The small views were then committed (``1eb1b5e``), and
``signoff run signoff/aitne_xts.toml --record -j 11`` ran on that commit, on the same build folder::

   PASS  lvs          7 of 7 items passed, 897 s
   PASS  power        4 of 4 items passed, 1468 s
   PASS  ir           2 of 2 items passed, 1925 s
   PASS  rtl          7 of 7 items passed, 2219 s
   PASS  routing      6 of 6 items passed, 3047 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 254 s
   SIGNOFF PASS aitne_xts: 30 passed; not applicable: frozen, antenna, levels, record

   pass  output_setup/func/SS: 0.004829 ns (at least 0), u_status.read_pointer[1]$_SDFFE_PN0P_/QN to status_data[46]
   pass  setup/func/SS: 0.007192 ns (at least 0), u_parser.read_slot$_SDFF_PN0_/QN to u_parser.push1_low_sum[12]$_DFF_P_/D
   pass  hold/func/FF: 0.00357 ns (at least 0), u_status.gen_entry[6].entry_word[20]$_DFF_P_/QN to u_status.gen_entry[0].entry_word[31]$_DFF_P_/SI
   pass  drop/VDD: 2.9541 % (at most 3), 20.7 mV at u_ring.u_stage1.u_keys.u_ram_hi.u_macro (157.184, 22.272)
   pass  drop/VSS: 2.6904 % (at most 3), 18.8 mV at u_staging.u_ram0.u_macro (9.44, 134.304)
   pass  logic_power_mw: 46.34 (at most 47)

The run took 51 minutes on 11 cores (release 1.2's: about 25 minutes on the earlier machine). Its
figures went into ``runs/signoff.csv`` at ``8e82942``. The sign-off's setup at SS, +4.8 ps, is 1.8
ps under the flow's own figure after the ECO stage (+6.6 ps), on an output path that the flow times
with the same budget. Hold at FF equals the flow's (+3.6 ps). The ``--release`` run on ``8e82942``
and the release itself are in ``runs/release_1.2.1.rst``.

Open
----

- Hold at FF is +3.6 ps, under the ECO stage's 5 ps margin (release 1.2: +5.0). Sign-off's bar is met.
- The first detailed-routing iteration, 27,382 against the plan's 10,000.
- Utilization at floorplan, 50.21% against 52% within 0.5 points (pending list).
