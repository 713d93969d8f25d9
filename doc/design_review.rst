=====================
Design review
=====================

The plan was reviewed against the customer's requirements before design work began, by reviewers who
had no part in it and worked concrete cases through it. Each row gives the failing case that was shown,
its severity, the fix that was made in the design or the reason for none, and the testbench run or run
record that covers it. R0 was found while the plan was written and changed it before the review. R1 to
R15 come from the review. S1 to S4 were found by a second reading of the plan and adopted in the design.
Every fix except R9 is in the specification. The testbench runs named in rows R0 to S4 pass on the RTL
of release 1.0. The four-state reset simulation (``make check-reset``) passes its 14 checks on the RTL
and on the final netlist of run 11, and again on that of run 13.

C1 is the change of function of release 1.1, made as an ECO on the layout of release 1.0, and its row
names the testbench runs and planted faults that cover it. L1 to L4 come from the review of release 1.0
and are taken up by release 1.2's new placement. P1 to P5 come from the review of the release 1.2 plan
(architecture, "Release 1.2: power recovery on a new placement"), and each changed the plan or the
limits. Rows marked open are not yet closed by a signed-off layout of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R0
     - At four stages each block needs 15 key reads on one read per stage a cycle. A sector then takes at
       least 964 cycles, and 1,028 with each key stored once. The 900-cycle limit is missed.
     - serious
     - Five stages, within the accepted three to five. Ten key macros, 771 cycles a sector.
     - workload (sector_cycles 772)
   * - R1
     - A namespace write for entry 2 is parsed while a command on namespace 2 still has two sectors in
       the data path. Units that read the table later give those sectors the new key slot and offset.
     - serious
     - The entry is resolved once at the command header and carried in the command queue. No later
       unit reads the table.
     - namespace
   * - R2
     - The park was written in two parts, the ciphertext CRC about 170 cycles after the rest, into a
       macro without a write mask, and the second write cleared the running tweak. A continuation right
       behind its first part met an unwritten park and waited 7 to 38 cycles against the limit of 6.
     - serious
     - The context word is written once, at the load of the part's last block, with every field final.
       The egress assembler keeps the ciphertext CRCs in its own table by tag. The park register
       serves a resume of the last parked tag, and a resume never waits for the macro write.
     - split, split_third (resume_latency_cycles 5)
   * - R3
     - Credits were counted per block, but a sector needs 257 egress entries for 256 blocks. With
       egress_ready low, a beat is lost at a sector end, or the count drifts by one entry every two
       sectors.
     - serious
     - The PI has a beat of its own, and a sector takes 257 entries. A data block takes one credit and
       a sector's last block two.
     - backpressure
   * - R4
     - A sector parked under key slot 3 resumes after slot 3 was reloaded or its namespace moved, and
       is finished under another key. The tweak look-ahead can also pass a waiting key packet.
     - serious
     - The park holds the key slot, drive LBA and K1 generation. A changed generation finishes the
       sector with code 4. The look-ahead never passes a key packet, and the drain before a key write
       includes tweak blocks.
     - key
   * - R5
     - A media reset alone clears the egress FIFO while the core keeps accepting, so the media side
       sees a torn sector under a good PI and the status says written. The discarded entries never
       return their credits.
     - serious
     - Either reset resets both domains. ingress_ready stays low until both are out of reset. Status
       is sent only after the sector's PI beat has been read, and every egress beat carries part
       markers.
     - reset_core, reset_media, reset_both
   * - R6
     - Nothing marked a continuation, so a reused tag with a stale park is taken as one and every later
       PI position shifts. Parked flags kept in the macro are random after power-up. A short key packet
       takes the next header as a round key.
     - serious
     - Continuation bit in the header. Parked flags in flops with reset. Codes 6 and 7 for a
       continuation without a park and a new command over a park. ingress_last is checked against the
       header, and configuration is applied only after the check.
     - errors; four-state reset simulation (run 11)
   * - R7
     - A half-round budget of 850 ps does not fit. With about 120 ps clock to QN, 34 ps setup, 30 ps
       uncertainty and 5% derate, about 770 ps is left, and a key add, an S-box and a mux in one half
       round fail.
     - serious
     - Budget of 770 ps. The sub register follows the S-boxes, MixColumns with its bypass, AddRoundKey
       and the load mux share the second half, and k0 is added at injection.
     - placement 2 record (setup at SS with scan flops)
   * - R8
     - Two rows of key macros leave a band of 51 um for the ring, which its logic would fill to about
       84%.
     - serious
     - All ten key macros in one row along the south edge, with a band of about 90 um above it at
       about 60% density.
     - placement picture by unit of run 12 (specification, Floorplan); no density map is made
   * - R9
     - The sign-off cell setting of 116,000 with a size ratio of 1.5 lets up to 174,000 cells pass.
     - serious, not adopted
     - Kept. The setting is a ceiling at twice the estimate, because synthesis settings alone move the
       count by half. The measured count is reported against the estimate of 58,000.
     - first synthesis record (105,542 cells)
   * - R10
     - A FIFO that covers only the ring and exit (about 13 entries) holds the ring to about 830 cycles a
       sector, because credits return about 42 cycles after the load.
     - minor
     - 32 entries, derived from the credit loop.
     - workload
   * - R11
     - The customer's relation gives 720 cycles at five stages. It counts 14 stage times, and no
       store-once layout reaches it.
     - minor
     - The specification gives 771 cycles and the reason.
     - workload
   * - R12
     - rst_core_n falls just before an edge at which ingress_ready is still high from its flop, and a
       beat is taken while the parser is reset.
     - minor
     - ingress_ready is gated by the synchronized core reset.
     - reset_core, reset_both (beat offered in the reset cycle)
   * - R13
     - A failed host guard has no effect on the output. Bad data is written under a good PI.
     - minor
     - The new guard of a failing sector is inverted, and its status word names the fault.
     - errors
   * - R14
     - A key slot that was never loaded, or was half written when a reset came, is used without notice.
     - minor
     - Loaded flag per key slot and schedule, and K1 generation, in flops with reset. A sector on a
       slot that is not loaded is written with its new guard inverted and code 3.
     - key, reset_core, reset_media
   * - R15
     - The resume-latency goal read one value from one run. A slow resume earlier in
       the run, or in another run, was hidden.
     - minor
     - Each run prints its worst resume once, and the goal holds the largest over all runs.
     - split, split_third (resume_latency_cycles 5)
   * - S1
     - A sector split across commands reaches egress in several parts, possibly with other commands'
       parts between them. Egress beats marked only a sector's first and last beat, so the media
       write buffer could not match a part to its sector.
     - serious
     - Every egress beat carries the command tag, the part markers (egress_first, egress_last) and the
       sector markers.
     - split, split_third (resume_latency_cycles 5)
   * - S2
     - A media reset in the middle of a write packet resets the parser, which then expects a header and
       can take the next plaintext beat for one.
     - serious
     - Header beats carry ingress_first. After either reset the parser discards beats until one with
       ingress_first.
     - reset_media, reset_core
   * - S3
     - A media reset during a key load stops the write halfway. The core's loaded flag stays set, and a
       schedule mixed from old and new round keys is used as loaded.
     - serious
     - Either reset clears every loaded flag, the K1 generations, the namespace table and the parked
       flags, and keys are loaded again. Key data is applied only after the packet's ingress_last
       check, from the staging buffer, once the ring is drained.
     - reset_media (reset during a key load), key
   * - S4
     - A write packet that ends early cannot be dropped, because its first blocks are already in the
       ring and on their way to egress.
     - serious
     - The open sector is filled with zero bytes and finished with an inverted guard and code 5, and
       the command's remaining sectors are cancelled. A late ingress_last discards only the surplus
       beats (code 8).
     - errors
   * - C1
     - A host writes sectors whose PI carries the application tag 0xFFFF, the escape value of Type 1
       protection (SBC-3, Section 4.22), and expects them not to be checked. Release 1.0 checks them,
       so an escaped sector with a wrong guard or reference tag reports code 1 or 2 and is written
       with its new guard inverted.
     - serious
     - The guard checker ORs the test of the application tag against 0xFFFF into the guard-ok and
       reference-tag-ok results of the end record, and an escaped sector raises neither code. The last
       part's PI decides, a truncated sector's zero-filled PI is never escaped, and codes 3 to 5 apply
       as before.
     - escape, random; planted faults escape_middle_bit and escape_fffe
   * - L1
     - Ring stages 1 and 4 are placed 60 to 80 um from their key pairs, and the egress assembler 90 um
       west of its planned position. The placement does not follow the plan's loop.
     - minor
     - Release 1.2 orders the key pairs K0 K4 K1 K3 K2 and holds each stage's registers above its own
       pair during placement. Run 16: every stage 22 to 23 um from its pair's channel, ring links 41.9
       to 84.7 um. The egress assembler lies north of the ring exit, west of the keep-out.
     - floorplan check (ring loop) and units table of run 16 (specification, Floorplan)
   * - L2
     - clk_core's tree has 429 ps of insertion and 91 ps of skew at SS only after routing. As built it
       reads 112.7 ps of skew, and the ECO stage balances it by VT swaps of whole branches.
     - minor, closed
     - Release 1.2's tree has its gates at the leaves, a BUFx16f trunk in SLVT, gates and register
       leaves in LVT where slew and arrival allow, and a root buffer beside the pin. The ECO stage no
       longer balances it. Routed, own check at SS: run 16 306.5 ps and 64.8 ps (its clock-pin slew
       failed sign-off), run 18 320.6 and 63.0 ps, run 19 324.8 and 78.7 ps, run 20 314.1 and 71.2 ps,
       and run 21 (release 1.2) 305.8 and 52.3 ps, with the clock-pin slew at 53.5 ps at TT.
     - runs 16 and 18 to 21 records; own clock-tree check on the final layout
   * - L3
     - Detailed routing takes 2 h 45 min from 37,185 violations at its first iteration, of which M2
       end-of-line (14,475) is the largest group.
     - minor, open
     - Release 1.2's detailed routing runs to 0 violations in 44 min (run 16), 38 min (run 17) and
       35.5 min (run 18) on 10 threads. Its first iteration has 34,488, 26,805 and 27,058 violations,
       over the target of 10,000: the six AND-OR/OR-AND masters that carried most of the M2
       end-of-line group are left out (run 17); the rest of that group lies on OA211x2, AO21x1 and
       OA22x2, and most Recheck markers on the scan flops. Run 19: 27,622 and 36 min; one site of
       padding beside every scan flop gave 27,517 at the first iteration, so that is not the cause.
       Release 1.2 (run 21): 27,571 at the first iteration, 0 after 36 min 53 s.
     - run 16 to 21 records (detailed routing)
   * - L4
     - The base layers of release 1.0 hold no spare cells, so no metal-only ECO is possible on its
       layout.
     - serious
     - Release 1.2 places 83 clusters of 13 spare cells (1,079 cells, 166 of them scan flops on the
       chains) before placement. The C1 change of release 1.1 added cells to the base layers.
     - floorplan check (spare cells), own scan check, equiv, structure and rtl on run 16's placement
   * - P1
     - The power goal bounds the mean power over the workload run. A slower block spreads the same
       energy over a longer run and passes with no energy saved, and a window over idle time lowers
       the mean the same way.
     - serious
     - The limits fix the power run (the whole workload test from 0 ns) and add goals on the sector
       period (at most 775 cycles) and on the window (at least 11,900 ns).
     - goals in the recorded run; run 15 (release 1.1: 772 cycles, 12,591.5 ns); run 21 (release
       1.2): 772 cycles, 12,591.5 ns, logic power 46.79 mW, 1,691.0 nJ against 1,766.5
   * - P2
     - A rebuild of release 1.0 or 1.1 at its own commit beside the new lock fails lock and goals.
     - serious
     - ``make release-1.0`` and ``make release-1.1`` unpack each release commit into a folder of its
       own with no lock beside it and run its own ``make signoff``, judged by its own limits.
     - both tried through synthesis in run 15 (netlists equal by SHA-256 with source paths made
       relative)
   * - P3
     - Stages above their own key pairs on release 1.0's key row put stages 3 and 4 in the media area
       and make the ring a line whose link from stage 4 to stage 0 is about 166 um.
     - serious
     - The ring as a loop, each stage's registers within 40 um of its pair's channel and every link
       at most 90 um, with the pairs in the order K0 K4 K1 K3 K2 and the row clear of the media area.
     - floorplan check (ring loop), units table and picture of run 16; on run 21's final layout links
       41.8 to 83.6 um and stages 21.4 to 22.7 um from their channels
   * - P4
     - Spare scan flops off the chains fail the floorplan and scan checks, and spare non-scan flops
       make the block less than full scan once an ECO uses them.
     - serious
     - The spare flops are SDFH on their strip's chain with D tied, clocked from the free-running
       clk_core tree.
     - own scan check (17 of 17), equiv, structure and rtl on run 16's placement and on run 21's
       final layout
   * - P5
     - The outline is kept, and the starting utilization must stay at 52% within 0.5 points, while
       spare cells and power changes move the cell area.
     - serious, open
     - The outline stays. Release 1.2 starts at 49.80% to 50.20% (run 21: 50.20%): 1,068 um2 less cell area than the 1.1 RTL
       (the gated banks' enable multiplexers) and 144 um2 of spare cells. Listed in the pending list.
     - floorplan check (utilization)
   * - Q1
     - Status-only words are pushed with the stale application tag at the record queue's head, so an
       unqualified escape test sets bit 6 in a code 6, 7 or 8 word after escaped sectors.
     - serious
     - Bit 6 is a sector word's with the application tag 0xFFFF (qualified by write_pi).
     - ECO bench, escape run (code 6, 7 and 8 words after eight escaped sectors; the unqualified form
       fails it, run 22)
   * - Q2
     - The read multiplexer's taps load read_pointer, which drives the block's tightest status paths.
     - serious, open
     - Every loaded path's slack is reported against release 1.2's; a spare buffer at a tap that costs
       slack.
     - ECO timing report (run 22: read_pointer[0] +26.8 to -4.6 ps, not yet buffered)
   * - Q3
     - Incremental routing moves neighbours and clock trunks, which frozen does not compare.
     - serious, open
     - Only the change's nets are routed, every other net held; the own clock-tree check on the ECO
       layout.
     - run 22 (held wiring, 93 nets routed); the M3 corner-spacing finding is still seen, and the clock
       check and frozen figures are not run yet
   * - Q4
     - equiv against a flat resynthesis of the patched RTL remaps far cones and leaves points undecided.
     - serious, open
     - files.synth is release 1.2's netlist with the same scripted edit; rtl against the patched RTL.
     - make unchecked-netlist; equiv not yet passed (run 22)
   * - Q5
     - The DRC deck samples a fifth of the windows, so most changed windows go unchecked.
     - serious, open
     - Every changed window is named (scripts/mask_diff) and its coverage by draws recorded
       (scripts/drc_windows).
     - run 22: 100 changed windows named, no draw run yet
