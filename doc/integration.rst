=====================================
Aitne-XTS integration notes
=====================================

``aitne_xts`` is delivered as a flat hard block for ASAP7. It takes host sectors on a 256-bit ingress
stream in clk_core, encrypts them with XTS-AES-256 and sends them on a 128-bit egress stream in
clk_media, with one status word per sector back in clk_core. The functions of the ports, the packet
formats and the status codes are given in the interface specification. This document gives what is
needed to place, connect, time and test the block.

Views
=====

``make views`` writes the views into ``build/views`` from the final layout of release 1.2.1 (run 23;
sizes and checksums of the large views in the release record, ``runs/release_1.2.1.rst``). ``make
release-1.2``, ``make release-1.1`` and ``make release-1.0`` rebuild the earlier releases from their
own commits. The small views are also committed in ``views/``, and the sign-off compares them with
those just built. The figures in the sections below are release 1.0's (run 13) unless a section says
otherwise. What releases 1.1, 1.2 and 1.2.1 change is listed at the end, under Changes from release
1.0, Changes from release 1.1 and Changes from release 1.2.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - aitne_xts.gds
     - layout, standard cells as instances of the kit's cell GDS, the SRAM macros as the kit's
       abstracts (fakeram)
   * - aitne_xts.lef
     - abstract: outline, signal pins on their edges, supply straps on M9, obstructions over the
       outline on every layer, and the fuse-bank keep-out as its own obstruction on M1 to M4
   * - aitne_xts_slow.lib, aitne_xts_typical.lib, aitne_xts_fast.lib
     - func-mode timing models at SS, TT and FF, each written in a session with that corner's
       libraries alone, from the func SDC without its driving cell
   * - aitne_xts_shift_slow.lib
     - shift-mode timing model at SS, for timing scan at the chip level
   * - aitne_xts.v
     - scan-inserted netlist of the final layout, without fill and tap cells
   * - aitne_xts.spef
     - parasitics of the final layout. The ASAP7 platform has a single extraction rule set, so one
       extraction serves every corner
   * - aitne_xts_func.sdc, aitne_xts_shift.sdc
     - the block's constraints for each mode, as read on the final layout
   * - checksums.txt
     - size and SHA-256 of the GDS, netlist and SPEF

The SRAM macros have a typical view only, so every Liberty corner uses the same SRAM timing, with the
doubled derate of the block's SDC. Figures that depend on the SRAM models are estimates.


Outline and keep-out
====================

The die is 313.2 um by 156.6 um (49,047 um2), with the core 1.08 um inside it on every side. The
north-east corner, 62.64 um wide and 39.15 um high (x from 250.56 um, y from 117.45 um), is kept free
for the chip's fuse bank. It holds no cell, macro or pin, and no wire below M5. The LEF obstructs every
layer from M1 to M9 over the whole outline, because the block's grid (M7 to M9) and its own M5 and M6
wiring cross the keep-out, and it states the keep-out again as an obstruction on M1 to M4. The chip
must not route over the block, and must keep its own M1 to M4 routing out of the keep-out.


Pins
====

Signal pins are on M4 (west and east edges) and M5 (south and north edges). Positions are along the
edge, from the die's south-west corner, as placed by the floorplan stage.

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 17 17

   * - edge
     - pins
     - layer
     - from (um)
     - to (um)
   * - west
     - ingress_valid, ingress_ready, ingress_first, ingress_last, ingress_data[255:0]
     - M4
     - 65.9
     - 90.8
   * - east
     - clk_media, rst_media_n, egress_valid, egress_ready, egress_first, egress_last,
       egress_sector_first, egress_sector_last, egress_tag[5:0], egress_data[127:0]
     - M4
     - 66.3
     - 79.8
   * - south
     - clk_core, rst_core_n, status_valid, status_ready, status_data[47:0]
     - M5
     - 96.7
     - 101.6
   * - north
     - scan_en, scan_in[15:0], scan_out[15:0]
     - M5
     - 153.8
     - 156.8


Power
=====

The supply pins are the M9 straps of the block's grid, 2.0 um wide and 10.8 um apart for each rail,
running north to south over the whole core. VDD straps are centred at x = 10.48 um + n x 10.8 um
(n = 0 to 27) and VSS straps at x = 5.08 um + n x 10.8 um (n = 0 to 28). M8 and M9 carry power only.

The static IR-drop figure assumes one bump for each rail every 43.2 um in x (every fourth strap of the
rail) and 50.3 um in y, fed at the M9 strap under it: VDD at x = 10.48 um + k x 43.2 um (k = 0 to 6) and
at x = 302.08 um, VSS at x = 26.68 um + k x 43.2 um (k = 0 to 6), each at y = 28.0, 78.3 and 128.6 um.
With ideal sources there, the sign-off's IR check (TT, workload activity, 3 mW per SRAM macro)
gives the block's own drop below. The requirements allow 3% per rail in all, drops adding, so the
chip's drop from its supply to these bumps must stay within the rest.

.. list-table:: Static IR drop of the block and the chip's share
   :header-rows: 1
   :widths: 40 30 30

   * - layout
     - block's drop, VDD / VSS
     - chip's share, VDD / VSS
   * - release 1.2.1 (run 23's sign-off)
     - 2.95% (20.7 mV) / 2.69% (18.8 mV)
     - 0.05% (0.3 mV) / 0.31% (2.2 mV)

A chip whose bumps lie farther apart or off the straps must give the block's grid feed points at
least as dense as these.


Timing
======

Both clocks are propagated through the block's own trees. Input and output delays in the SDC count from
the mean clock arrival at the block's registers (``at_mean_arrival``), so the budgets below are the
share of the period outside the block, measured from the clock edge at the registers.

.. list-table:: Port budgets by mode (external delay, ns)
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - ports
     - clock
     - func, max
     - shift, max
     - min
   * - ingress_valid, ingress_first, ingress_last, ingress_data, ingress_ready
     - clk_core
     - 0.45
     - 5.0
     - 0
   * - status_ready, status_valid, status_data
     - clk_core
     - 0.55
     - 5.0
     - 0
   * - egress_ready, egress_valid, egress_first, egress_last, egress_sector_first,
       egress_sector_last, egress_tag, egress_data
     - clk_media
     - 0.50
     - 5.0
     - 0
   * - scan_en, scan_in[14:0], scan_out[14:0]
     - clk_core
     - 0.50
     - 5.0
     - 0
   * - scan_in[15], scan_out[15]
     - clk_media
     - 0.625
     - 5.0
     - 0

Inputs are driven by BUFx4_ASAP7_75t_R and outputs see 5 fF. The timing models carry the block's own
clock insertion delay.

.. list-table:: Clock trees of run 13 (extracted parasitics, ``make check-clock-tree``)
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - clk_core
     - clk_media
   * - insertion at SS, mean / latest
     - 363.6 / 428.8 ps
     - 129.2 / 175.2 ps
   * - skew at SS / FF
     - 90.9 / 76.0 ps
     - 51.0 / 34.8 ps

The chip's tree should reach clk_core and clk_media so that the block's registers are clocked with the
chip's registers that talk to them, allowing for the insertion delays above.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - port
     - period
     - notes
   * - clk_core
     - 1.000 ns or slower
     - functional clock, 10 ns in scan test
   * - clk_media
     - 1.250 ns or slower
     - asynchronous to clk_core, 10 ns in scan test
   * - rst_core_n, rst_media_n
     - async
     - active low, at least 2.5 ns long (one core period plus one media period plus 0.25 ns), either
       one resets both domains

The clocks cross inside the block only through the egress FIFO's Gray pointers and the media reset
state, each through a two-flop synchronizer. The reset ports clear the two reset synchronizers
asynchronously and are bounded by a maximum delay of 1 ns with no hold check, so the chip may drive
them from any clock or none. The 2.5 ns minimum is derived for the functional periods (one core and one
media period, 2.25 ns, with a margin) in the specification's section on the minimum reset length.
Either clock may run slower than its rated period, at any ratio to the other; a reset then lasts at
least one core period plus one media period plus 0.25 ns.


Scan
====

Scan test runs at 100 MHz on both clocks, with scan_en high for shift. Each chain starts at scan_in[i]
and ends at scan_out[i]. The scan flops (SDFHx*) have only an inverted output, so a chain inverts when
its length is odd. The reset synchronizers are on no chain.

.. list-table:: Chains of run 13 (``make check-scan`` on the final netlist)
   :header-rows: 1
   :widths: 25 20 25 30

   * - chains
     - clock
     - flops each
     - scan_out after k shifts
   * - 0 to 2, 4 to 6, 8 to 10, 12, 13
     - clk_core
     - 1,048
     - true
   * - 3, 7, 11, 14
     - clk_core
     - 1,049
     - inverted
   * - 15
     - clk_media
     - 173
     - inverted

scan_en must be low in functional mode. It also enables every integrated clock gate (ICG test enable),
so that all flops shift. It reaches its 15,993 scan-enable pins through a port buffer and a buffer
tree built at placement and repaired again at global routing; shift-mode setup at SS is met with 524 ps
to spare, and no scan-enable pin is over the slew limit (run 13).


What the DMA and the media write buffer must do
===============================================

The interface specification gives the packets and the port rules. The points below are those that
the neighbouring blocks most often get wrong.

- After either reset the block discards ingress beats until one with ingress_first, so the DMA must
  start again with a packet header. Keys and namespace entries are unloaded by every reset and must be
  loaded again before the first write command.
- An offered ingress beat must stay on the port unchanged until it is taken. ingress_ready is low
  during reset and until both domains are out of it.
- Every egress beat carries its command tag (egress_tag) and the part markers (egress_first,
  egress_last, egress_sector_first, egress_sector_last). A sector split across commands arrives as
  several parts in command order, and only the last part carries the PI beat. The media write buffer
  must assemble a sector from its parts and drop a part cut short by a reset (a part without its
  egress_last).
- egress_valid falls as soon as either reset input falls, so a beat offered at that edge is not taken.
- The status word gives the tag, the code and the drive LBA. Sectors with codes 1 to 5 are still sent
  on egress, with the new guard inverted. Codes 6 to 8 come as status-only words, with a drive LBA of
  0 and no egress beats. One word is sent for each sector, after the media side has taken its PI beat.


Key store
=========

The 32 key slots live in the ten key macros of the round ring, two per stage. Their memory map is given
in the key-store memory map document. Keys are written only through configuration packets on the
ingress port, and no test or debug path reads them out.


Changes from release 1.0
========================

Release 1.1 changes one status behaviour. A sector whose PI carries the application tag 0xFFFF is not
checked, so it reports neither code 1 (guard error) nor code 2 (reference tag error), and its new guard
is inverted only when code 3, 4 or 5 applies. Every other sector is checked as before, and the ports,
packet formats, status word and ordering are unchanged. The outcomes where the escape meets a split,
resumed or truncated sector and the key faults are given in the interface specification (Status,
Ordering and contention). A host that never writes the tag 0xFFFF sees no difference.

The change is an ECO on release 1.0's routed layout (``runs/14_escape_eco.rst``). Ten standard cells
are added next to the guard checker's registers, and the ports, pin shapes and order, outline, the
place of every release 1.0 cell and the clock trees are to be kept, which the sign-off's ``frozen``
check judges.

The ECO held every other cell, wire and clock-tree cell of release 1.0 (the sign-off's ``frozen``
check: 10 cells added, 14 resized by a flavor swap, none moved or removed, 28 nets rerouted, and no
change to ports, pins, pin order, outline, placement or clock trees). The views of release 1.1
(``make views`` on its final layout, run 14) compare with release 1.0's as follows:

.. list-table:: Views of release 1.1 against release 1.0
   :header-rows: 1
   :widths: 32 68

   * - view
     - change
   * - aitne_xts.lef
     - unchanged, byte for byte
   * - aitne_xts_func.sdc, aitne_xts_shift.sdc
     - the constraints are unchanged; the written copies name another reference flop for the port
       budgets, the one that the mean-arrival rule picks on the new extraction
   * - aitne_xts_slow.lib, aitne_xts_typical.lib, aitne_xts_fast.lib, aitne_xts_shift_slow.lib
     - area 27,005.2 to 27,006.2 um2 (the ten cells), and some arc values in the last digits;
       pins, arcs and their kinds are unchanged
   * - aitne_xts.v
     - ten new cells (``eco_escape_*``) and their nets, 14 cells of another threshold-voltage flavor
   * - aitne_xts.spef, aitne_xts.gds
     - the new cells and the 28 rerouted nets; new checksums in the release record

The clock-tree figures (insertion, skew, port skew) are release 1.0's, since no tree cell changed,
and the timing figures differ by under 1 ps at the ports.


Changes from release 1.1
========================

Release 1.2 keeps release 1.1's function, ports, pins, pin order and outline, and lays the block out
again from synthesis (``runs/21_release_candidate.rst``). The RTL adds clock gates on 25 register
banks whose enable is low most of the workload; the testbench, the status codes and the packet formats
are unchanged.

Power, over the whole workload test at TT, from the sign-off's power check (the SRAM macros' share is
an estimate in both releases):

.. list-table:: Power of release 1.2 against release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (run 14)
     - release 1.2 (run 21)
   * - logic power (total less the SRAM macros)
     - 52.57 mW
     - 46.79 mW
   * - clock tree and gates / flip-flops / combinational cells
     - 7.92 / 17.40 / 27.25 mW
     - 7.57 / 11.13 / 28.09 mW
   * - SRAM macros
     - 87.72 mW
     - 87.51 mW
   * - total / workload energy
     - 140.29 mW / 1,766.5 nJ
     - 134.30 mW / 1,691.0 nJ
   * - static IR drop, VDD
     - 2.87%
     - 2.96%

Timing: setup +7.6 ps at SS in func mode (release 1.1: +6.3) and hold +23.1 / +12.8 / +5.0 ps at SS /
TT / FF in both modes (+5.8 / +5.1 / +5.0). clk_core's routed tree is 253.5 to 305.8 ps at SS, with a
skew of 52.3 ps (release 1.1: 428.8 ps and 90.9 ps). clk_media's is 75.1 to 98.4 ps (175.2 ps and
51.0 ps). The port skew is 28.4 ps on clk_core (17.7 ps), and the worst clock-pin slew is 53.5 ps at
TT (43.4 ps). The shorter tree moves the block's clock latency, and with it the port budgets that the
SDC counts from the mean clock arrival.

.. list-table:: Views of release 1.2 against release 1.1
   :header-rows: 1
   :widths: 32 68

   * - view
     - change
   * - aitne_xts.lef
     - unchanged, byte for byte: no pin moved
   * - aitne_xts_func.sdc, aitne_xts_shift.sdc
     - the constraints are unchanged; the written copies name other reference flops for the port
       budgets (``u_fifo.gen_entry[19].storage[56]`` for the ingress ports), the ones that the
       mean-arrival rule picks on the new layout
   * - aitne_xts_slow.lib, aitne_xts_typical.lib, aitne_xts_fast.lib, aitne_xts_shift_slow.lib
     - area 27,006.2 to 26,322.4 um2; the same 489 pins, 6 buses and 761 timing arcs with the same
       related pins and kinds; the arc values are the new layout's
   * - aitne_xts.v
     - a new netlist: resynthesized from the RTL with the clock gates, 1,079 spare cells, a new
       clock tree and new repair buffers
   * - aitne_xts.spef, aitne_xts.gds
     - the new layout; checksums in the release record

Spare cells: 83 clusters of 13 cells (two SDFHx1 on the scan chains, NAND2, NOR2, INV, BUF, AOI22,
OAI22, AO22 and a tie cell) are spread over the core for a later metal-only change. The
specification (Spare cells) says how such a change uses them. Chip integration sees them only as
cells in the netlist and the GDS.


Changes from release 1.2
========================

Release 1.2.1 mends the status unit and lays the block out again from synthesis
(``runs/23_status_release.rst``). In release 1.2 an offered status word was taken back once the media
side had read more than 2,047 egress FIFO entries past the word's position, and the block then hung.
Eight sector words waiting behind a held status_ready did it, and so did parked parts, which keep
flowing while status_ready is low. Each of the status unit's eight entries now keeps a released
flag, set when the read count reaches the entry's position and cleared at its next push, so a
released word stays offered until it is taken. A word is first offered in the same cycle as before.
Ports, pins, pin order, outline, the packet formats and the status codes are unchanged.

.. list-table:: Release 1.2.1 against release 1.2 (sign-off record runs)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (run 21)
     - release 1.2.1 (run 23)
   * - logic power (total less the SRAM macros)
     - 46.79 mW
     - 46.34 mW
   * - total / workload energy
     - 134.30 mW / 1,691.0 nJ
     - 133.89 mW / 1,685.8 nJ
   * - setup at SS, func
     - +7.6 ps
     - +4.8 ps (output path to status_data)
   * - hold at SS / TT / FF, both modes
     - +23.1 / +12.8 / +5.0 ps
     - +22.9 / +11.4 / +3.6 ps
   * - clk_core routed at SS, insertion / skew
     - 305.8 / 52.3 ps
     - 313.8 / 60.8 ps
   * - clk_core port skew at SS
     - 28.4 ps
     - 23.2 ps
   * - clock-pin slew at TT
     - 53.5 ps
     - 53.0 ps

The new tree moves the block's clock latency a little, and with it the port budgets that the SDC
counts from the mean clock arrival.

.. list-table:: Views of release 1.2.1 against release 1.2
   :header-rows: 1
   :widths: 32 68

   * - view
     - change
   * - aitne_xts.lef
     - unchanged, byte for byte: no pin moved
   * - aitne_xts_func.sdc, aitne_xts_shift.sdc
     - the constraints are unchanged; the written copies name other reference flops for the port
       budgets (``u_ring.round_tweak[459]`` for the clk_core ports, ``u_fifo.egress_data[110]``
       for the clk_media ports)
   * - aitne_xts_slow.lib, aitne_xts_typical.lib, aitne_xts_fast.lib, aitne_xts_shift_slow.lib
     - area 26,322.4 to 26,348.7 um2; the same 489 pins, 6 buses and 761 timing arcs (765 in shift
       mode) with the same related pins and kinds; the arc values are the new layout's
   * - aitne_xts.v
     - a new netlist: resynthesized with the released flags, new placement, clock tree and repair
       buffers, and the same 1,079 spare cells
   * - aitne_xts.spef, aitne_xts.gds
     - the new layout; checksums in the release record
