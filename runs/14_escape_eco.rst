Run 14: release 1.0 rebuilt, and the escape ECO on it
=====================================================

Release 1.1 adds the application-tag escape (the specification, Error handling) as an ECO on release
1.0's final layout. The build folder of release 1.0 was gone, so the base was first rebuilt from the
committed files of the release commit ``0b557b5`` (``git archive`` into a folder of its own, then
``make views NUM_CORES=8``, detailed routing on 10 threads as in the release), and compared with the
release by content before the ECO ran. The RTL and the testbench change is ``eco/escape.patch`` on a
copy of release 1.0's ``rtl/`` and ``tb/``, which stay as the release built them.

Base rebuild
------------

Every stage from synthesis to the GDS ran again in 4 h 8 min: synthesis to placement 43 min, the
clock tree 5 min, global routing 24 min, detailed routing 2 h 47 min (2 h 41 min by the router's own
clock, with 43.9 GB at the peak), and the ECO stage, final database and GDS 8 min.
Detailed routing took the same ten iterations as run 13, from 37,185 violations at the first to 0,
with the same 1,273,641 vias, and the ECO stage made the same 124 flavor swaps. ``make base-check``
(``scripts/compare_base`` with ``eco/release_1.0.sums``) then compared the rebuild with the release::

   PASS netlist: build/flow/final.v 13985554 4160dc1a5767c9b151f2a9533c61f65a8bbe8196238b23d25610efa23a6c9354 (release 13985554 4160dc1a...)
   PASS spef: build/flow/final.spef 213221237 bytes equals the release with its date set to 2026-12-27T00:53:45
   gds: build/flow/final.gds 191459240 bytes, 178 date fields, 1 distinct, SHA-256 with dates cleared d87f0090018b37e4f8381cf990dda7fda898e0bbf8bf6ed4b33bb4e195073c7d
   PASS gds: equals the release with every date set to 2026-12-27T00:51:52

The netlist is equal byte for byte. The SPEF and the GDS differ from the release only in the dates
that they carry (the SPEF's ``*DATE`` line, the GDS's library and structure headers). With those set to
one second of the window in which the release's files were written, each gives the release's SHA-256.
The first SPEF comparison, by checksum alone, failed on that date, and the search of the SPEF's date
was added then. The base is release 1.0, and the ECO went on. The rebuilt stages were moved into
``build/flow`` of the checkout, whose ``rtl/`` and ``flow/`` are the release's, and ``make`` found every
stage's key unchanged there. The rebuild of the views of release 1.0
was stopped after the func and shift views, to free the machine for the ECO.

Trials before the base was routed
---------------------------------

The ECO stage's queries and placement were tried on the rebuilt base's placement and global-route
databases (``build/eco_trial``), the netlist edit on its synthesized database. On every one the query
found the guard-ok net at the output of the 16-bit compare (``net2626`` behind its repair buffer on
the placed database, ``_025670_`` in the synthesized netlist) and the reference-tag-ok net at the
register ``u_guard.s1_reftag_ok``, and read the senses by evaluating the Liberty functions of the
queue entries' input logic::

   eco: guard-ok net net2626 (driven by place2643), reference-tag-ok net net7559
   eco: senses guard-ok 1, reference-tag-ok -1, application tag -1 -1 -1 -1 -1 -1 -1 -1 -1 -1 -1 -1 -1 -1 -1 -1
   eco: 8 of 8 guard-ok loads and 8 of 9 reference-tag-ok loads move
   eco: 10 cells added: OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L NAND2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L

The ninth load of the reference-tag-ok net that stays on it is not in any queue entry's input logic.
The detailed placer put every new cell within 0.5 um of its target, and incremental global routing
on the global-route database gave the 28 new and changed nets their guides.

The first choice of ``files.synth`` was the 1.1 RTL synthesized on its own (``make eco-synth``).
``signoff run --only equiv`` of the trial ECO on the placement against it failed::

   ERROR equiv        5 of 6 items passed, 370 s
           error registers: 32 of 15901 registers' next states are undecided: u_egress.crc[0], ...

The undecided registers are the CRC terms of the guard checker and the egress assembler
(``u_guard.s1_term``, ``u_egress.crc``), wide XOR trees away from the change. ABC maps the whole flat
netlist at once, and the new gates change its mapping elsewhere: the fan-in of ``u_guard.s1_term[0]``
holds 268 cells in release 1.0's netlist and 292 in the resynthesized one. A patience of 6 gave the
same 32 points, because the solver's conflict limit stays 50,000. The flow on the resynthesized
netlist also stopped at placement, with one media synchronizer flop (``u_fifo.gen_sync[3].u_write_sync.meta``)
at x = 192.5 um, 8 um west of the media area. ``files.synth`` is therefore release 1.0's synthesized
netlist with the escape cells (``make eco-netlist``, the same queries on the synthesized database).
Against it equiv passed 6 of 6 items in 65 s, and ``rtl`` of the trial against the patched RTL passed,
with 32 of 49,272 compare points (the same CRC registers) resting on 20,000 random cycles.

ECO stage
---------

The stage (``make escape-route``, 10 threads) ran on the rebuilt base's final database. The queries
and senses were those of the trials, the ten cells were placed within 0.5 um of their targets, 696
fill cells under them were taken out and 666 put back in the gaps, and the 28 new and changed nets
lost their wires and got new guides from incremental global routing.

Detailed routing stopped twice with DRT-1231, 11 and 17 minutes in, each time at the D pin of an
untouched flop of the egress assembler's table near x = 200 um, 90 um from the new cells::

   [ERROR DRT-1231] Pin u_egress.gen_table\[46\].entry\[5\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_egress.gen_table\[18\].entry\[10\]$_DFF_P_/D does not have access point

The first run had reached 20% of the first iteration with no violation, the second 70% with 541.
Both pins have a single access point in the base's database, and the base had routed them with no
fill in place, since its final stage places the fill after routing. The nets of such pins now lose
their wires too (``eco/escape_reroute.txt``, read by the stage), and the stage takes every fill cell
out before it places the new cells and puts the fill back after routing, as the base flow does. A
third run with both pins listed and the fill in place was stopped in favour of that fourth run.

The fourth run placed the cells at the same sites and passed the points of the earlier stops. Its
first iteration took 16 minutes and ended with 872 violations::

   [INFO DRT-0199]   Number of violations = 872.

The second iteration went over the whole design again, with 46 GB of the machine's 47 in use, and
was at 70% with 772 violations at 17:00, when it was stopped to land the work. It
is therefore not known whether this run converges, nor how long a whole ECO route takes.
The next run should start from the same stage; if the later iterations stay this slow, the held-wire
method of the notes (the unchanged nets made special in a scratch session, only the changed nets
routed, and their wiring spliced back) is the alternative.

What failed or went unchecked
-----------------------------

- The ECO stage has not finished detailed routing (fourth run stopped in its second iteration, 772
  violations), so the extraction, the timing repair at SS,
  TT and FF, the final database, its GDS and release 1.1's views were not made, and no sign-off of
  the ECO layout was run (``frozen``, ``equiv``, ``rtl`` and the rest). Release 1.1 is not made.
- The cause of the DRT-1231 stops at untouched pins was not found. Whether more such pins follow is
  not known.
- The flow on the 1.1 RTL synthesized on its own stops at placement (above), and equiv against that
  netlist is undecided on 32 CRC registers.
- The router's later iterations may rewire nets near the change other than the 29 listed; the
  ``frozen`` figures (nets rerouted) will tell.
