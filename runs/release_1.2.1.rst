Release 1.2.1
=============

Release 1.2.1 of ``aitne_xts`` mends release 1.2's status unit and lays the block out again from
synthesis. Release 1.2 took an offered status word back once the media side had read more than 2,047
egress FIFO entries past the word's position, and the block then hung. In release 1.2.1 each of the
status unit's eight entries keeps a released flag, set when the read count reaches the entry's
position and cleared at its next push, so a released word stays offered until it is taken. Function,
ports, pins, pin order and outline are release 1.2's, and the LEF is byte-equal to it. The layout is
run 23's (``runs/23_status_release.rst``; the flow of ``353cb9e``).

Verdicts
--------

``signoff run signoff/aitne_xts.toml --record -j 11`` on commit ``1eb1b5e`` (run 23's small views
committed)::

   PASS  routing      6 of 6 items passed, 3047 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 254 s
   SIGNOFF PASS aitne_xts: 30 passed; not applicable: frozen, antenna, levels, record

Its figures are in ``runs/signoff.csv`` at commit ``8e82942``.

The release bars were applied by ``signoff run signoff/aitne_xts.toml --release -j 12 --out
build/signoff_release`` on commit ``8e82942`` (the record committed), on the same build folder::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  routing      6 of 6 items passed, 2982 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 196 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aitne_xts: 31 passed; not applicable: frozen, antenna, levels

Each run took about 50 minutes.

The project's own checks ran on the same final layout (``build/flow``), one by one, since ``make
check-final`` writes the views again first::

   15 passed, 1 open, 0 failed        (floorplan, final layout: the utilization is open)
   17 passed, 0 failed                (scan shift through every chain, 16,055 flops)
   14 passed, 0 failed                (four-state reset, RTL and final netlist)
   clock tree: 4 passed, 0 failed

The pending list holds one row of the project's own, the utilization (50.21% at floorplan against
52% within 0.5 points), with its cause.

Figures
-------

From the two ``--record`` runs (release 1.2: commit ``f13aa8a``, run 21) and the own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.2 (run 21)
     - release 1.2.1 (run 23)
   * - logic power (total less the SRAM macros)
     - at most 47.0 mW
     - 46.79 mW
     - 46.34 mW
   * - clock tree and gates / flip-flops / combinational cells
     - reported
     - 7.57 / 11.13 / 28.09 mW
     - 7.11 / 11.02 / 28.21 mW
   * - total / workload energy (SRAM share an estimate)
     - reported
     - 134.30 mW / 1,691.0 nJ
     - 133.89 mW / 1,685.8 nJ
   * - sector period / resume latency / power window
     - 775 cycles / 6 cycles / 11,900 ns
     - 772 / 5 / 12,591.5
     - 772 / 5 / 12,591.5
   * - setup, func, SS
     - 0
     - +7.6 ps
     - +4.8 ps (TT +105.5, FF +153.8)
   * - hold, SS / TT / FF, both modes
     - 0 (ECO stage's margin: 5 ps)
     - +23.1 / +12.8 / +5.0 ps
     - +22.9 / +11.4 / +3.6 ps
   * - port skew at SS, clk_core
     - 50 ps
     - 28.4 ps
     - 23.2 ps (clk_media 15.2 ps, limit 62.5)
   * - clock-pin slew at TT
     - 60 ps
     - 53.5 ps
     - 53.0 ps
   * - static IR drop, VDD / VSS
     - 3% each
     - 2.96% / not recorded
     - 2.95% (20.7 mV) / 2.69% (18.8 mV)
   * - clk_core routed at SS, insertion / skew (own check)
     - 320 / 70 ps
     - 305.8 / 52.3 ps
     - 313.8 / 60.8 ps
   * - clk_media routed at SS, insertion / skew (own check)
     - 300 / 100 ps
     - 98.4 / 23.3 ps
     - 96.5 / 20.1 ps
   * - synthesized cells / placed cell area
     - reported
     - 96,430 / 15,180 um2
     - 96,760 / 15,206.6 um2
   * - hold buffers (tree + global routing)
     - reported
     - 9,612
     - 10,002
   * - first detailed-routing iteration, 10 threads
     - 10,000
     - 27,571
     - 27,382
   * - utilization at floorplan
     - 52%
     - 50.20%
     - 50.21% (55.72% on the final layout)

The setup figure at SS is an output path, from the status unit's read pointer to status_data[46].
The worst hold at FF is a scan-shift path between two entries of the status unit.

Delivered views
---------------

Built by ``make views`` from run 23's final layout. The small views are committed in ``views/`` and
equal the ones built (the ``rebuilt`` check, 7 of 7). Size in bytes and SHA-256, as written to
``build/views/checksums.txt``::

   aitne_xts.gds 186990056 980f0c349e1e738c11c1060f2fee379b373d3147a3cf1be41630f7b303cb35e8
   aitne_xts.v 13411696 d604a51c82cd3e7ab72d416bbd8ab0657d2b65c32770523d779f05ecc3d39acb
   aitne_xts.spef 206550300 (the digest changes with the date line at every write)

Content checksums with the dates cleared (``make content-sums``), which a rebuild compares with by
``make content-sums CONTENT_SUMS=runs/23_content.sums``::

   netlist 13411696 d604a51c82cd3e7ab72d416bbd8ab0657d2b65c32770523d779f05ecc3d39acb
   spef 206550264 608488a28fe1c01f9c7f268d80ec70f8bf74663dcaa3846b45ef744ab62c971c
   gds 186990056 92a8b3cae2c4da95feae2084e8e2af43be6ea84530ccdfd4533c649dad9b8281

Against release 1.2's views: the LEF is byte-equal. The four Liberty views keep the same 489 pins, 6
buses and 761 timing arcs (765 in shift mode) with the same related pins and kinds, with an area of
26,348.7 um2 against 26,322.4 and the new layout's arc values. The SDC views are the same
constraints and name other reference flops for the port budgets (``u_ring.round_tweak[459]`` for
the clk_core ports, ``u_fifo.egress_data[110]`` for the clk_media ports).

What was not run
----------------

``make signoff`` from a clean checkout was not run as one command for this release: the flow ran
once as ``make views`` on a build folder that began empty, and the sign-off runs and own checks
above ran on that build. ``make release-1.2.1`` runs it.

Open at release
---------------

- Hold at FF is +3.6 ps, under the ECO stage's hold margin of 5 ps (release 1.2: +5.0). Its hold
  repair, which only moves cells one flavor slower, found no swap for the last two endpoints
  (the worst is a scan-shift path between two status-unit entries). The sign-off reads
  the same +3.6 ps, and its bar (0 ps after the 8 ps hold uncertainty) is met.
- Utilization at floorplan, 50.21% against 52% within 0.5 points (pending list).
- The first detailed-routing iteration, 27,382 against 10,000.
- One control mutant survives the locked testbench (key slot 21's generation gate stuck open). The
  extra bench ``tests/resume_slot_tb.sv`` catches it, but an extra bench does not count at a release.
- The DRC deck ran on 103 of the die's 512 windows. The other windows are unchecked.
