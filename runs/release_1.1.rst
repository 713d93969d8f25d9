Release 1.1
===========

Release 1.1 of ``aitne_xts`` is release 1.0 with the application-tag escape: a sector whose PI carries
the application tag 0xFFFF reports neither code 1 nor code 2 (the interface specification, Status).
It is an ECO on release 1.0's final layout, which was rebuilt from the committed files and compared
with release 1.0 by content first (``runs/14_escape_eco.rst``).

The release bars were applied by ``signoff run signoff/aitne_xts.toml -j 12 --release --out
build/signoff_release`` on commit ``a78a177``, after the recorded run on the same layout::

   PASS  frozen       6 of 6 items passed, 286 s
   PASS  drc          3 of 3 items passed, 742 s
           note: the deck ran on 103 of the die's 512 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 1294 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS aitne_xts: 32 passed; not applicable: antenna, levels

The recorded run (``signoff run --record``, commit ``09f4239``, figures committed at ``a78a177``) ended
``SIGNOFF PASS`` with 31 checks passed (antenna, levels and record not applicable), and the pending
list is empty. The own checks of the final layout (floorplan, scan shift, four-state reset, clock
tree) pass; their figures are in the run record.

What changed
------------

- Function: the escape, in the guard checker (``eco/escape.patch`` on release 1.0's ``rtl/`` and
  ``tb/``). The testbench gained the escape test and escaped sectors in its random runs; the
  planted faults ``escape_middle_bit`` and ``escape_fffe`` are caught by it.
- Layout: ten standard cells (four OR4, two NOR2, two AND2, one OR2, one NAND2, all added in the L flavor)
  added next to the guard checker's registers, 28 nets routed, and 14 data cells one flavor slower
  for hold. Sign-off's ``frozen`` check against release 1.0's final database::

     pass ports: 0 changes
     pass pins: 0 changes
     pass pin_order: 0 changes
     pass outline: 0 changes
     pass placement: 0 changes
     pass clock_tree: 0 changes
     figures: cells_added=10 cells_removed=0 cells_resized=14 cells_moved=0 nets_rerouted=28

- Timing: setup +6.3 ps at SS in func mode (release 1.0: +6.4), worst hold +5.0 ps at FF (release
  1.0: +4.5 ps at TT).
- Views: the LEF is unchanged; the Liberty views change in area (+0.9 um2) and by under 1 ps in some
  arcs; the SDC views name another reference flop for the port budgets (``doc/integration.rst``,
  Changes from release 1.0).

Delivered views
---------------

Built by ``make views`` from the final layout. The small views are committed in ``views/`` and equal
the ones built (the ``rebuilt`` check, 7 of 7). Size in bytes and SHA-256 of the others, as written
to ``build/views/checksums.txt``::

   aitne_xts.gds 191515612 09e67fd0a880d1013b0356d9c76cadb49b660ff34ad9b0f6228e9a361e15c79a
   aitne_xts.v 13987515 50097b724f056969eb78639d44905bbe5a1892785aa5e64c885d4400cf285bec
   aitne_xts.spef 213317210 5889a423014d667146737d72cc5a8c93af6afbf625fcf3e353b168c5861d2e81

The GDS's checksum changes with the date that it carries; ``scripts/compare_base`` compares two GDS
files with their dates cleared.

How it was built
----------------

Release 1.0's layout was rebuilt from the committed files (run 14, 4 h 8 min) and equals the release
by content. On it the ECO stage ran from the committed files of ``2f86185`` (``make escape-route``,
``make escape``, ``make views``), with detailed routing on 10 threads; ``make escape-route`` gave the
same database, byte for byte, as the trial that it followed. ``make signoff`` from a clean checkout
runs all of it again (release 1.0's flow first, for about four hours); it was not run as one command
for the release.
