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

The stage (``make escape-route``, detailed routing on 10 threads) runs on the rebuilt base's final
database. The queries and senses were those of the trials, and the ten cells were placed within
0.5 um of their targets with every base cell locked.

Routing the whole database (runs 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first four runs routed the 28 new and changed nets by incremental global routing and a detailed
routing of the whole database. Two stopped with DRT-1231, 11 and 17 minutes in, each at the D pin
of an untouched flop of the egress assembler's table near x = 200 um, 90 um from the new cells::

   [ERROR DRT-1231] Pin u_egress.gen_table\[46\].entry\[5\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_egress.gen_table\[18\].entry\[10\]$_DFF_P_/D does not have access point

With those pins' nets rerouted too and the fill out during routing, the fourth run passed those
points, but the router went over the whole die in each iteration: 17 min 40 s for the first, which
ended with 872 violations (most on M1 and M2, spacing and shorts), and 772 at 70% of the second, with
46 GB of the machine's 47 in use, when it was stopped.

Held wiring (runs 5 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~

The stage now holds every net that the ECO does not change. Each such net's wire is detached from it,
unchanged, and its shapes become special wires of the net, which the global and the detailed router
read as fixed shapes and do not route; its global-routing guides are cleared. The wire iterator of the
database gives segments and vias but not the routing patches, which ``eco/def_patches.py`` reads from
the base's DEF (it stops on a patch line in any other form; a DEF without a NETS section and a RECT of
three numbers were tried and stopped it). After routing, the special wires are removed and each wire
is attached again, and the stage stops if the router wired any held net::

   eco: 113958 nets held with 998470 segments, 1273085 vias and 205111 patches
   eco: 7 routing blockages from eco/escape_blockages.txt
   eco: 14063 access points of the base taken out
   eco: detailed routing took 89 s
   eco: 113958 held nets have their wires again
   eco: 559129 fill cells taken out before routing, 559099 placed after it

Run 5 took four tries. The first crashed in the conversion (``delete_dbWirePathItr`` on the Tcl side corrupted the
heap; the iterators are now left to the session). The second stopped on DRT-0218 (guides not
connected) for held nets, whose base guides were still in the database. The third routed the 28 nets
to 0 violations in 85 s, then crashed while the router wrote its access points
(``dbITerm::setAccessPoint``). From a database saved just before detailed routing, three trials on 4
threads each showed the cause: as it was it crashed again; with the base's 14,063 access points
destroyed first it finished, and so it did with every instance's pin access cleared as well. The stage
destroys the base's access points before detailed routing.

Run 5, the fourth try and the first with that fix, gave a complete layout: 106, 5, 1, 1 and 0 violations in five
iterations. ``signoff run --record`` on it failed two checks, all else passing::

   FAIL  drc          3 of 4 items passed, 796 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (107.59, 94.75) in aitne_xts; stock blocks have none
   FAIL  routing      5 of 6 items passed, 1511 s
           fail rules/Corner_Spacing/M3: 7 in .../routing/violations.txt: _000916_ and _012410_ at 103.671 72.427 um, ...

Each of the seven corner-spacing markers lies between a changed net and a held one; the DRC marker is
one of them, between an M3 patch that the router put under a via of ``net7559`` and the line end of
the held net ``_045158_`` (18 nm apart in x and 8 nm in y, 19.7 nm corner to corner). The router, whose
own count ended at 0, did not keep the LEF's corner-to-corner rule of M3 (20 nm) against the held
shapes. Two remedies were tried. Widening every held shape on M2 and M3 by 3 nm for the routers (run 6) left 51
violations after eight iterations, 41 of them on M2 (spacing, shorts, end-of-line keep-out), and was
stopped; on M3 alone one violation stayed to the router's last iteration (57).
A 100 nm M3 blockage on each of the seven markers during routing (``eco/escape_blockages.txt``, taken
out again after detailed routing) routed clean in 92 s (run 7), and ``signoff run --only routing`` on
that database passed 6 of 6 items in 506 s. ``make escape-route`` with the committed files then gave
the same database, byte for byte (SHA-256 ``8e6c21d9...``). The whole stage takes about three
minutes, most of it the hold and the fill.

Timing, final database and GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make escape`` extracted the routed database, timed it at SS, TT and FF in func mode and with
scan_en free, and repaired by flavor swaps of data cells only (``eco/escape_timing.tcl``)::

   escape-before: func         setup slow    worst     6.3 ps
   escape-before: func         hold  slow    worst     5.3 ps
   escape-before: func         hold  typical worst     4.5 ps
   escape-before: func         hold  fast    worst     5.0 ps
   eco: hold round 1, 14 endpoints, 14 cells one flavor slower
   escape-after: func         setup slow    worst     6.3 ps
   escape-after: func         hold  slow    worst     5.8 ps
   escape-after: func         hold  typical worst     5.1 ps
   escape-after: func         hold  fast    worst     5.0 ps
   eco: 14 cells swapped; 0 setup path ends failing and 0 hold path ends under the margin

Release 1.0's worst hold, +4.5 ps at TT, is now +5.1 ps; no setup repair was needed (+6.3 ps at SS,
release 1.0 +6.4 ps). With scan_en free the hold figures are the same. No clock-tree cell changed.
Then the final database, netlist and DEF, and the GDS by the flow's KLayout merge
(``FLOW_VARIANT=escape``).

Sign-off of the ECO layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/aitne_xts.toml --record -j 12`` on the final layout of commit ``09f4239``
(working tree: this record and ``runs/signoff.csv`` edited, which the run does not read; the figures
were committed at ``a78a177``)::

   PASS  frozen       6 of 6 items passed, 273 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  rtl          7 of 7 items passed, 982 s
           note: not a full proof: 32 of 49272 compare points rest on 20000 random cycles (u_egress.crc[0], ...)
   PASS  gatesim      24 of 24 items passed, 590 s
   PASS  bench        16 of 16 items passed, 84 s
   PASS  faults       3 of 3 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 246 s
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  slack        42 of 42 items passed, 552 s
   PASS  electrical   13 of 13 items passed, 546 s
   PASS  ir           2 of 2 items passed, 764 s
   PASS  routing      6 of 6 items passed, 1259 s
   PASS  drc          3 of 3 items passed, 757 s
           note: the deck ran on 103 of the die's 512 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 413 s
   SIGNOFF PASS aitne_xts: 31 passed; not applicable: antenna, levels, record

The other 17 checks passed too (lock, rebuilt, size, placement, structure, design, grid, crossings,
macros, parasitics, power, corners, clocks, constrained, exceptions, sdc, goals). ``frozen``, run
again with ``-v`` in its own folder, gives its figures::

   pass ports: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass placement: 0 changes
   pass clock_tree: 0 changes
   figures: cells_added=10 cells_removed=0 cells_resized=14 cells_moved=0 nets_rerouted=28

Every keep item held, and the fill exception of the first configuration was removed,
since it matched no change. The 14 resized cells are the hold swaps, the 28 rerouted nets those that
the stage routes. Timing at sign-off: setup +6.3 / +122.0 / +185.0 ps in func mode at SS / TT / FF
(release 1.0: +6.4 / +121.9 / +185.0), hold +5.8 / +5.1 / +5.0 ps (release 1.0: +5.3 / +4.5 / +5.0),
shift-mode setup +524 / +659 / +739 ps; port skew 17.7 ps (clk_core) and 45.9 ps (clk_media) at SS,
clock-pin slew 43.4 ps at TT; static IR drop 2.87% VDD and 2.27% VSS at 140.3 mW.

The own checks of the final layout (``make check-final``'s four parts, run one by one on
``build/eco``) pass::

   PASS utilization: 52.06% at floorplan, 57.09% at final, target 52%
   PASS SLVT share: 4.0% of 112981 cells, at most 32%
   14 passed, 0 failed                                   (scripts/check_floorplan.py)
   pass coverage: every one of 15897 scan flops is on a chain
   17 passed, 0 failed                                   (make check-scan)
   14 passed, 0 failed                                   (make check-reset, RTL and final netlist)
   PASS clk_core slow: 15741 pins, insertion min 337.9 mean 363.6 max 428.8 ps, skew 90.9 ps
   clock tree: 4 passed, 0 failed                        (make check-clock-tree)

The clock-tree figures are release 1.0's to the tenth of a picosecond.

The release bars, ``signoff run signoff/aitne_xts.toml -j 12 --release --out build/signoff_release``
on commit ``a78a177`` (the same layout), ended::

   PASS  frozen       6 of 6 items passed, 286 s
   PASS  drc          3 of 3 items passed, 742 s
           note: the deck ran on 103 of the die's 512 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 1294 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS aitne_xts: 32 passed; not applicable: antenna, levels

Release 1.1 is recorded in ``runs/release_1.1.rst``.

What failed or went unchecked
-----------------------------

- ``files.synth`` is not the 1.1 RTL synthesized on its own, as first planned, but release 1.0's
  synthesized netlist with the escape cells: against the former, equiv on the trial ECO left 32 CRC
  registers undecided, and the flow on it stops at placement (above). ``rtl`` compares the ECO layout
  with the 1.1 RTL, and 32 of its compare points (the same CRC registers) rest on random cycles.
- The held-wire routing does not see the corner-to-corner rule of M3 against held shapes. The seven
  places of the first layout are kept out by blockages read from that layout's sign-off markers; a
  later ECO on this layout needs the same round (route, sign-off's routing check, blockages), and
  widening the held shapes did not converge.
- The DRC deck ran on 103 of the die's 512 windows, as sign-off draws them. Two more draws of the
  final GDS, ``signoff run --only drc --seed 2`` and ``--seed 3`` in folders of their own, passed 3 of
  3 items each (536 and 535 s); the windows that none of the three draws reached were not checked by
  the deck. Sign-off's routing check, which found the seven corner markers, covers every
  net.
- Before that fix, routing of the whole database did not finish (runs 1 to 4), and the cause of its
  DRT-1231 stops at untouched pins was not found.
- ``make signoff`` from a clean checkout, which rebuilds release 1.0 for about four hours before the
  ECO, was not run as one command; its parts were run in this order from the same committed files.
