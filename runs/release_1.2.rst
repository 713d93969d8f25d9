Release 1.2
===========

Release 1.2 of ``aitne_xts`` keeps release 1.1's function, ports, pins, pin order and outline, and lays
the block out again from synthesis. Its logic power over the workload falls from 52.57 to 46.79 mW
(goal at most 47.0). The ring is placed as a loop, the clock tree is designed from the floorplan, and
the base layers carry spare cells for a later metal-only change. The layout is run 21's
(``runs/21_release_candidate.rst``; the flow of ``927c3d7``).

Verdicts
--------

``signoff run signoff/aitne_xts.toml --record -j 10`` on commit ``f13aa8a`` (run 21's views)::

   SIGNOFF PASS aitne_xts: 30 passed; not applicable: frozen, antenna, levels, record

Its figures are in ``runs/signoff.csv`` since ``2da0dbe``.

The release bars were applied by ``signoff run signoff/aitne_xts.toml --release -j 8 --out
build/signoff_release`` on commit ``ea60d6b`` (the record committed, and the pending list at run 21's
utilization), on a copy of run 21's build folder::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aitne_xts: 31 passed; not applicable: frozen, antenna, levels

A first start of that run, on run 21's own build folder, ended in error at ``rebuilt``. The
``make signoff`` below had emptied ``build/views`` to rebuild the views, so the release run found no
LEF there. It was stopped and run again on the copy.

``make signoff SIGNOFF_CORES=6`` on commit ``ea60d6b``, in a clone of the repository whose build folder
began empty. That clone built run 21 with ``make views``: synthesis to placement on ``8c3e81b``, whose
inputs to those stages are unchanged at ``ea60d6b``, and the clock tree onward on ``927c3d7``. Those
stages' inputs and keys are the same at ``ea60d6b``, so ``make signoff`` reused them, built the views
again and ran the whole sign-off and the own checks::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aitne_xts: 30 passed; not applicable: lock, frozen, antenna, levels
   15 passed, 1 open, 0 failed        (floorplan, final layout: the utilization is open)
   17 passed, 0 failed                (scan shift through every chain)
   14 passed, 0 failed                (four-state reset)
   clock tree: 4 passed, 0 failed

``lock`` is not applicable there, because the clone has no locked copy beside it. It passes in the
record and release runs from the main checkout. This was not one command from a fresh clone: the
flow ran first as ``make views`` in the same clone, across the three commits named above.

The pending list holds one row of the project's own, the utilization (50.20% at floorplan against
52% within 0.5 points), with its cause. The outline was kept, as the plan asks.

What changed
------------

- Sources: the application-tag escape is in ``rtl/`` and ``tb/`` themselves, and the flow runs on
  ``rtl/`` from synthesis. The RTL adds clock gates on 25 register banks whose enable is low most of
  the workload (commit ``894cb7f``, the one RTL change for power).
- Power (the specification, Logic power): clock gates cloned to their register clusters, flavor
  recovery in the ECO stage, and the clock tree sized for power as built. Logic power by part,
  release 1.1 against release 1.2:

  - clock tree and gates: 7.92 against 7.57 mW;
  - flip-flops: 17.40 against 11.13 mW;
  - combinational cells: 27.25 against 28.09 mW.

  The workload takes 1,691.0 nJ against 1,766.5.
- Placement: key pairs in the order K0 K4 K1 K3 K2. Ring links are 41.8 to 83.6 um (limit 90), and
  the stages lie 21.4 to 22.7 um from their pairs' channels (limit 40). All 175 clk_media registers
  are held in the media area by a region found by query.
- Clock tree: clk_core reaches its pins at 253.5 to 305.8 ps at SS, routed, with a skew of 52.3 ps
  (targets 320 and 70 ps; release 1.1: 428.8 and 90.9 ps). No tree cell is swapped after routing.
- Routing: the six AND-OR/OR-AND masters with poor pin access are left out of synthesis. Detailed
  routing reaches 0 violations in 36 min 53 s on 10 threads (release 1.0: 2 h 41 min). The first
  iteration has 27,571 violations against the plan's 10,000, which stays open.
- Spare cells: 1,079 in 83 clusters (166 scan flops on their chains), fixed before placement.
- Hold: +23.1 / +12.8 / +5.0 ps at SS / TT / FF in both modes. The layout has 9,612 hold buffers
  (release 1.0's layout: 8,482) and 18 ECO flavor swaps (8 of them for hold; release 1.1: 14).
- Views: the LEF is byte-equal to release 1.1's (``views/aitne_xts.lef`` at ``e695c42``), so no pin
  moved. The Liberty views have the same pins, buses, arcs and related pins, with an area of 26,322.4
  um2 against 27,006.2 and the new layout's arc values. The SDC views name other reference flops for
  the port budgets. The integration notes list these under "Changes from release 1.1".

Delivered views
---------------

Built by ``make views`` from the final layout. The small views are committed in ``views/`` and equal
the ones built (the ``rebuilt`` check, 7 of 7). Size in bytes and SHA-256, as written to
``build/views/checksums.txt``::

   aitne_xts.gds 187240970 1808bc195be333499169f521c2a0a2c7effe0e5fbbebff61e935d2892728742d
   aitne_xts.v 13369421 40cf8dc4db4329ea45bd4b8446071971bc8c99f83bc38c6649a25c0cd3284584
   aitne_xts.spef 206921937 (the digest changes with the date line at every write)

The views were written three times from run 21's final layout: by ``make views``, and twice by ``make
signoff`` (once for the sign-off and once for the own checks). The netlist and GDS were byte-equal each
time. The SPEF's plain digests differed (``a8beedc5...``, ``f219eaf5...``, ``578e99a2...``) only in its
date line. ``make content-sums`` gives the checksums with the dates cleared, which a rebuild
reproduces; the last two writes gave these::

   netlist 13369421 40cf8dc4db4329ea45bd4b8446071971bc8c99f83bc38c6649a25c0cd3284584
   spef 206921937 800783c2a7c1107c2093ea6ef71a9eaa1e6cedb19b7e9f24f04946729696b0b5
   gds 187240970 7cb710df16aa15e4e2d289e5bf936d58ec0fcd84978cf2d1ed1e23497cdf0c65

Open at release
---------------

- Utilization at floorplan, 50.20% against 52% within 0.5 points (pending list).
- The first detailed-routing iteration, 27,571 against 10,000.
- One control mutant survives the locked testbench (key slot 21's generation gate stuck open). The
  extra bench ``tests/resume_slot_tb.sv`` catches it, but an extra bench does not count at a release.
- The DRC deck ran on 103 of the die's 512 windows. The other windows are unchecked.
- The held-wire ECO routing of release 1.1 did not keep M3 corner spacing against held shapes. It is
  no longer in the tree, and a later metal-only ECO with the spare cells needs its own
  route-and-check round.
