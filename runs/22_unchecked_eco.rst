Run 22: release 1.2 rebuilt, and the first unchecked ECO on it
==============================================================

Release 1.3 adds status word bit 6 (unchecked) as a metal-only ECO on release 1.2's final layout.
This run rebuilt the base from a clean clone, made the function patch and its checks, and routed a
first ECO with the spare cells. That ECO misses setup at SS by 322 ps, so it is not a release.
Release 1.2 stays the hand-off.

Base rebuild
------------

A clone of ``00db4c4`` with an empty build folder ran ``make views NUM_CORES=8`` (detailed routing on
10 threads) in 1 h 41 min, from 22:33 to 00:14. Its netlist and GDS equal release 1.2's record::

   PASS netlist 13369421 40cf8dc4db4329ea45bd4b8446071971bc8c99f83bc38c6649a25c0cd3284584
   FAIL spef 206921938 800783c2... (expected 206921937 800783c2...)
   PASS gds 187240970 7cb710df16aa15e4e2d289e5bf936d58ec0fcd84978cf2d1ed1e23497cdf0c65

The SPEF's checksum, taken with its ``*DATE`` line emptied, was equal, but the size was that of the
file as written, and the rebuild's date was one character longer. ``scripts/content_sums`` now gives
the size with the date emptied as well, and ``eco/release_1.2.sums`` holds release 1.2's figures in
that form (206,921,904 bytes). With it the rebuilt base passes all three, and so does the build folder
that the ECO ran on (``make unchecked-base``).

Function
--------

``eco/unchecked.patch`` changes the egress assembler (``status_unchecked = write_pi & (head_app_tag ==
16'hffff)``), the status unit (eight entry bits on the free-running clock without reset, and
``head_unchecked``, loaded every cycle from the entry at the read pointer, which drives status_data[6]),
the top, the testbench and the reference model. The check that ``head_unchecked`` equals the head
entry's bit while status_valid is high is an assertion in the status unit under ```ifndef
SYNTHESIS``: written in the testbench with references into the design, it failed the design check's
``bench/inside`` rule. It runs in every RTL run of the bench. The bench compares bit 6 of every offered
word with the model in all twelve runs, counts the escape cases in ``+test=errors,escape`` (and fails if
one never occurs), and parks and resumes three sectors on key slot 21 in ``+test=key``.

``signoff run signoff/aitne_xts_unchecked.toml --only design,bench,coverage,mutants,faults -j 4``::

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 151 s
   PASS  faults       5 of 5 items passed, 57 s

The control mutant on key slot 21 (``gen_slot[21].u_gate.enable`` stuck at 1), which release 1.2's
locked bench lets survive, is killed by the patched bench's ``+test=key`` run. The two planted faults
on the patch fail the bench: bit 6 stuck at 0 (``unchecked bit 0, expected 1`` on word 80 of the
escape run) and bit 6 from the write side of the queue (the assertion). Bit 6 without the write_pi
qualification was tried in a scratch copy: the bench failed on the code 6 word after the escaped
sectors (finding Q1). Release 1.2's own bench passes unchanged (16 of 16).

ECO stage
---------

``eco/unchecked.tcl`` finds the change's existing nets by register and port names (fifo_data[31:16],
write_pi behind the repair buffers of FIFO bit 137, the eight entry gates' enables, the read pointer's
QN nets, and the buffer of status_data[6]), takes for each of the 51 cells the nearest free spare of a
kind that can make it, reconnects them, and routes only the 93 nets of the change with every other
net's wiring held as fixed shapes. The spares used:

.. list-table::
   :header-rows: 1

   * - kind
     - used
     - left
   * - SDFHx1
     - 9
     - 157
   * - AOI22x1 / OAI22x1 / AO22x1
     - 10 / 8 / 1
     - 73 / 75 / 82
   * - NAND2x1 / NOR2x1 / INVx2
     - 9 / 8 / 6
     - 157 / 158 / 160

They lie in 14 clusters, ten of them in columns 8 to 11 and rows 4 to 7 around the egress assembler and
the status unit, and the status flop in c05r02, 49 um above the status pins. ``spare_c09r06_nor_0``
is left out (``eco/unchecked_avoid.txt``): in the first try its joined inputs shorted on M2 to a held
clock net for 64 iterations. Detailed routing then ended at 0 violations in 232 s. No cell was added,
moved or resized, and ``scripts/mask_diff`` finds only metal and via layers changed::

   M1 239 / 280   M2 956 / 2992   M3 672 / 3993   M4 212 / 1800   M5 43 / 513   M6 6 / 171   M7 0 / 3
   V1 239 / 280   V2 288 / 1623   V3 112 / 956    V4 24 / 204     V5 4 / 112    V6 0 / 2
   instances: 703824 in base, 703824 in eco, 0 removed, 0 added
   windows of 9.7875 x 9.7875 um with a changed shape: 100
   PASS only metal and via layers differ

(shapes removed / added per layer). The 100 windows are the DRC deck's tiles; no draw of the deck was
run on this layout.

Timing (``eco/unchecked_timing.tcl``, extracted, func mode) against release 1.2's final layout with the
same script:

.. list-table::
   :header-rows: 1

   * - path
     - release 1.2
     - ECO
   * - worst setup, SS
     - -6.8 ps (this script; sign-off reads +7.6)
     - -322.1 ps
   * - through write_pi (``_090636_``), setup SS
     - +64.7 ps
     - -322.1 ps
   * - through fifo_data[18], setup SS
     - +84.7 ps
     - -322.1 ps
   * - through read_pointer[0], [1], [2] (their QN nets), setup SS
     - +26.8 / +31.8 / +34.0 ps
     - -4.6 / +9.8 / +18.7 ps
   * - through the entry gates' enables, setup SS
     - not on a critical path
     - +295.5 ps at the least
   * - status_data[6] port, setup SS / hold FF
     - constant
     - +242.0 / +64.1 ps
   * - worst hold, SS / TT / FF
     - +23.1 / +12.8 / +5.0 ps
     - +23.1 / +12.8 / +5.0 ps

The escape test taps the FIFO's write data, which arrives late in the cycle (+85 ps of slack in
release 1.2), and adds six levels of x1 spare cells and their wires before the entry flops: the
paths from fifo_data and write_pi to ``entry_d*`` miss by up to 322 ps. The taps on the read pointer,
whose QN nets drive the status outputs, cost 15 to 31 ps, and read_pointer[0]'s misses by 4.6 ps: it
needs a spare buffer at the tap (finding Q2). The read
multiplexer and the status flop meet timing with room.

What failed or went unchecked
-----------------------------

- Setup at SS fails on the escape test's paths. The next attempt takes the test from the end-record
  queue's own registers (the two entries' application tags, selected by queue_read, and closing with
  the head's sector end), which are valid at the start of the cycle, and puts a spare buffer at each
  read-pointer tap.
- The router's own check after the round found five markers on the change's nets that the stage did
  not act on: one M3 corner spacing between fifo_data[28] and the held net net12282 at (195.50,
  88.12), the finding of release 1.1's held-wire routing, and four M2 end-of-line markers on
  fifo_data[24]. The stage read the check's net names as a Tcl list, which drops the escaped brackets,
  so no name matched. Names are now read by pattern; the fix was tried on that report's line and
  matches fifo_data[28], but the stage was not run again.
- ``equiv`` of the first ECO netlist stopped in Yosys: the added tie cell and its net had the same name.
  The net is now ``unchecked_low``. The edited netlist, made again from the run's spare list, reads in
  Yosys without error; equiv itself was not run again.
- The stage's database was lost when a later start of the stage (after those two edits) was stopped;
  the DEF, GDS, netlist, SPEF and timing reports of the run remain in the build folder.
- No ``signoff run`` of the whole ECO configuration, no ``--record`` or ``--release``, no own checks
  of the ECO layout and no DRC draws were run.

Later attempts
--------------

Three more attempts were made on the same rebuilt base, with the ECO timing script as above. Their
build folders were lost with the machine, so only the figures below remain.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - setup, SS
     - router markers on the change's nets
   * - 2
     - the escape test from the end-record queue's registers (two entries' tags selected by
       queue_read, closed with write_pi): 68 spares, 128 nets
     - -98.4 ps (the tag trees scatter over clusters c08r06 to c10r07)
     - 0 after four spares were avoided and the M3 corner at (195.50, 88.12) kept out
   * - 3
     - the test as the AND of write_pi and the head's application tag on the B input of the
       AND-OR cells that drive fifo_data[31:16]: 50 spares, 90 nets
     - -246.0 ps (write_pi's copies have +64.7 ps in release 1.2)
     - 0
   * - 4
     - attempt 2 with a placement refinement that moves gates to free spares or swaps them by star wire
       length (5,121.7 to 4,105.8 um estimated)
     - not timed: the timing run was stopped with the session
     - 0 (first round, 203 s)

Hold stayed at +23.2 / +12.8 / +5.0 ps in attempt 2, and status_data[6] had +242.3 ps setup. The
scripts of attempt 4 are at commit ``fd65738``, where ``make unchecked`` runs them on release 1.2's
layout. The next layout came from synthesis with the status
unit mended (run 23), so the ECO, whose scripts name release 1.2's nets, no longer applies to the
hand-off; ``eco/unchecked.patch`` is kept in step with the RTL.
