# Aitne-XTS

Aitne-XTS is one write-path slice of an SSD controller. It takes host sectors of 4,096 bytes with
interleaved T10 protection information on a 256-bit stream, checks the host guard and reference tag,
encrypts the data with XTS-AES-256 and sends the ciphertext with a new PI on a 128-bit stream to the
media write buffer, through an asynchronous FIFO into the media clock. One status word per sector goes
back to the command manager. The AES rounds run in a ring of five round stages, two cycles a round and
ten blocks in flight, and each stage reads its round keys from its own store of two 256x64 SRAMs. The
block is implemented flat in ASAP7 as the single level `aitne_xts`, for 1.0 GHz at the SS corner, on
the memory release that no longer ships the 256x128 SRAM.

![layout](doc/images/layout.png)

The final routed layout of release 1.2 (run 21, `runs/21_release_candidate.rst`, `make picture`): cells
in green, SRAM macros in pale green, signal wires on M2 (red) to M4 (blue) and above. The empty
north-east corner is the fuse-bank keep-out. Below is its placement by unit (`make units-picture`):
the key row in the order K0 K4 K1 K3 K2 along the south edge, the staging macros along the north
edge, and the ring's links between its columns on M4.

![release 1.2 placement by unit](doc/images/units.png)

## Status

Release 1.2 (`ea60d6b`) is the hand-off, and it has a defect: its status unit takes an offered status
word back once the media side has read more than 2,047 egress FIFO entries past the word's position,
and the block then hangs. Eight sector words waiting behind a held status_ready do it, and so do parked
parts, which keep flowing while status_ready is low. The locked testbench's backpressure run has both
cases; on release 1.2's RTL it fails ("status_valid fell before its word was taken").

- The mend is in `rtl/` (commit `353cb9e`): each of the status unit's eight entries keeps a released
  flag, set when the read count reaches its position and cleared at its next push, so a released word
  stays offered until it is taken. The egress credits, the RTL's other modular window, are bounded by
  the FIFO's 32 entries and are unchanged. `signoff run --only lock,design,bench,coverage,mutants,faults`
  passes on it (sector 772 cycles, resume latency 5), and `make ci` passes.
- Release 1.2.1 is the mended RTL laid out again from synthesis (run 23, `runs/23_status_release.rst`).
  Routed with 0 violations (27,382 at the first iteration, 1 h 43 min on 10 threads), setup +6.6
  ps and hold +3.6 ps at FF after the ECO stage (flow's own timing), views built with the LEF
  byte-equal to release 1.2's. The own checks of its final layout pass (floorplan 15 with the
  utilization open at 50.21%, scan 17, reset 14, clock tree 4: clk_core 313.8 / 60.8 ps at SS).
  A whole `signoff run` without record (started before the views were written, so `rebuilt` erred)
  passed 26 checks, with static IR drop 2.95% on VDD and 2.69% on VSS; its routing, faults and goals
  checks had not finished at the last commit. `--record`, `--release` and the committed views are
  open, so release 1.2.1 is not signed off.
- Since the RTL changed, `make views` and `make signoff` build and judge run 23's layout. `views/`
  still holds release 1.2's views until release 1.2.1 is signed off, so `rebuilt` fails on a new build
  until they are committed again. `make release-1.2` rebuilds release 1.2 from its commit.
- Release 1.3, status bit 6 (unchecked) as a metal-only ECO on release 1.2's spare cells, is deferred
  and not released. Its best layout missed setup at SS by 98.4 ps (run 22, attempt 2); attempt 4 was
  routed but not timed. Its stages (`flow/unchecked.mk`, `eco/unchecked.tcl`) name release 1.2's nets
  and run at commit `fd65738` (`make unchecked`); they are outside this tree's build and CI.
  `eco/unchecked.patch` applies to the current tree (`make -f Makefile -f flow/unchecked.mk
  unchecked-source`), and `signoff run signoff/aitne_xts_unchecked.toml --only
  design,bench,coverage,mutants,faults` passes on the patched copy with the mend.

Release 1.2 is signed off at commit `ea60d6b` (record `runs/release_1.2.rst`). It keeps release 1.1's
function, ports, pins, pin order and outline, and lays the block out again from synthesis, with the
application-tag escape in `rtl/` and `tb/` themselves. Release 1.1 (`e695c42`) and release 1.0
(`0b557b5`) stay buildable by `make release-1.1` and `make release-1.0`. `views/` holds release 1.2's
views; the LEF is byte-equal to release 1.1's, so no pin moved.

Release 1.2's goals are the locked limits with three more: logic power (`power_mw - macro_power_mw`)
at most 47.0 mW over the whole workload test, a sector period of at most 775 cycles, and a power
window of at least 11,900 ns. Figures below are from run 21 (flow of `927c3d7`). `signoff run --record`
ran on commit `f13aa8a` (`SIGNOFF PASS`, 30 passed; its figures are in `runs/signoff.csv` since
`2da0dbe`), and the own checks ran on the same layout.

| item | target | release 1.1 | run 19 | run 20 | run 21 (release 1.2) |
|---|---|---|---|---|---|
| `signoff run --record` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF FAIL`: goals | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 passed |
| logic power, mW | at most 47.0 | 52.57 | 47.51 | 46.76 | 46.79 |
| clock / flip-flop / combinational power, mW | reported | 7.92 / 17.40 / 27.25 | 8.29 / 11.14 / 28.08 | 7.57 / 11.11 / 28.08 | 7.57 / 11.13 / 28.09 |
| sector period, cycles / power window, ns | at most 775 / at least 11,900 | 772 / 12,591.5 | 772 / 12,591.5 | 772 / 12,591.5 | 772 / 12,591.5 |
| setup, func, SS | 0 | +6.3 ps | +4.3 ps | +6.2 ps | +7.6 ps |
| hold, SS / TT / FF, both modes | plan: at least 5 ps | +5.8 / +5.1 / +5.0 ps | +22.9 / +13.4 / +5.2 ps | +21.9 / +13.0 / +3.7 ps | +23.1 / +12.8 / +5.0 ps |
| clock-pin slew at TT | 60 ps | 43.4 ps | 54.8 ps | 55.3 ps | 53.5 ps |
| static IR drop, VDD | 3% | 2.87% | 2.97% | 2.96% | 2.96% |
| clk_core routed at SS, insertion / skew (own check) | 320 / 70 ps | 428.8 / 90.9 ps | 324.8 / 78.7 ps | 314.1 / 71.2 ps | 305.8 / 52.3 ps |
| clk_media routed at SS, insertion / skew (own check) | 300 / 100 ps | 175.2 / 51.0 ps | 97.9 / 9.1 ps | 97.6 / 22.6 ps | 98.4 / 23.3 ps |
| first detailed-routing iteration / whole route, 10 threads | 10,000 / reported | 37,185 / 2 h 41 min (1.0) | 27,622 / 36 min | 27,235 / 37.5 min | 27,571 / 36.9 min |
| hold buffers (tree + global routing) | reported | 8,482 | 9,821 | 9,783 | 9,612 |
| own checks: floorplan, scan shift, reset | pass | pass | pass (utilization open) | not run | 15 pass, utilization open; 17 of 17; 14 of 14 |

What release 1.2 changed, by item of its plan:

- Power (the specification, Logic power): clock gates on 25 idle register banks (commit `894cb7f`,
  the one RTL change for power), the gates cloned to their register clusters, power recovery by
  flavor in the ECO stage, and, from run 20, the clock tree sized for power as it is built: the trunk's
  BUFx24 as BUFx16f and the gates and register leaf buffers as LVT where slew and arrival allow
  (-0.75 mW on run 19's layout).
- Placement follows the ring's loop: ring links 41.8 to 83.6 um (limit 90), stages 21.4 to 22.7 um
  from their channels (limit 40), all 175 clk_media registers in the media area.
- Clock tree: gates at the leaves, a root buffer beside the pin, no flavor balancing after routing,
  early leaves slowed and late gate clones split as built.
- 1,079 spare cells in 83 clusters (166 scan flops on the chains) for metal-only ECOs.
- The six AND-OR/OR-AND masters with poor pin access are left out of synthesis.

What is open:

- The status word taken back after 2,047 entries read past it (above): mended in the RTL, while
  release 1.2.1's layout, sign-off and own checks are not finished.
- Utilization: 50.20% at floorplan against 52% within 0.5 points, listed in `signoff/pending` with
  its cause (the gates removed 1,068 um2 of enable multiplexers; the outline is kept for the chip).
- The first detailed-routing iteration has 27,571 violations against the plan's 10,000 (release 1.0:
  37,185). The M2 end-of-line group's cause was found and fixed (the six masters); padding beside the
  scan flops did not move the count. Routing ends with 0 violations in 37 minutes.
- One control mutant survives the locked testbench (key slot 21's generation gate stuck open). The
  extra bench `tests/resume_slot_tb.sv` catches it, but an extra bench does not count at a release.
- The DRC deck samples 103 of 512 windows.
- The held-wire ECO routing of release 1.1 did not keep M3 corner spacing against held shapes; it is
  no longer in the tree.

CI (`bash .ci/run`) passed on a clean clone of `d15534e` with an empty HOME: 5 steps, 63 min, run at
low priority beside the flow of run 23 (before: `4bf91b9`, about 24 min on an idle machine). The later
commits change documents, run records and the unchecked configuration's comments only.

Release 1.1's figures, from run 14's `signoff run --record` on commit `09f4239` (figures committed
at `a78a177`) and the own checks on the same layout. Where release 1.0 (run 13, `runs/release_1.0.rst`)
differs, its figure is given in brackets.

| target | limit | measured | run |
|---|---|---|---|
| sustained sector period, core cycles | 900 | 772 (by design 771 within a command, 774 for back-to-back one-sector commands) | run 14, bench `workload` |
| resume latency, core cycles | 6 | 5 | run 14, bench `split`, `split_third` |
| SRAM macros, none 256x128 | 15 planned | 14 fakeram_256x64, 1 fakeram7_64x256 | run 14 (`macros`, `faults`) |
| cells (planned 116,000, size check 1.5x) | 174,000 | 94,750 without buffers and ties (94,740) | run 14 (`size`) |
| die area | 49,050 um2 | 313.2 x 156.6 um = 49,047 um2 | run 14 (`goals`) |
| setup WNS, func, SS / TT / FF | 0 | +6.3 / +122.0 / +185.0 ps (+6.4 / +121.9 / +185.0) | run 14 (`slack`) |
| hold WNS, func, SS / TT / FF | 0 | +5.8 / +5.1 / +5.0 ps (+5.3 / +4.5 / +5.0) | run 14 (`slack`) |
| setup WNS, shift, SS / TT / FF | 0 | +524 / +659 / +739 ps | run 14 (`slack`) |
| hold WNS, shift, SS / TT / FF | 0 | +5.8 / +5.1 / +5.0 ps (+5.3 / +4.5 / +5.0) | run 14 (`slack`) |
| port skew at SS, clk_core / clk_media | 50 / 62.5 ps | 17.7 / 45.9 ps | run 14 (`clocks`) |
| clock-pin slew at TT | 60 ps | 43.4 ps, 0 of 15,901 pins over | run 14 (`clocks`) |
| slew at SS | 320 ps | 0 pins over, worst 243 ps | run 14 (`electrical`) |
| capacitance, fanout, port buffers | Liberty's | met | run 14 (`electrical`) |
| clock insertion at SS, clk_core / clk_media (own target) | 450 / 300 ps | 428.8 / 175.2 ps | run 14 (`make check-clock-tree`) |
| clock skew at SS / FF (own target) | 100 ps | clk_core 90.9 / 76.0 ps, clk_media 51.0 / 34.8 ps | run 14 (`make check-clock-tree`) |
| router markers, opens, shorts | 0 | 0, 0, 0 | run 14 (`routing`) |
| DRC (ASAP7: no rule beyond a stock block's) | 0 | 0 judged markers, 258 rules | run 14 (`drc`) |
| LVS (opens, shorts, ports, wells) | 0 | 0 | run 14 (`lvs`) |
| antennas | 0 | none (the kit has no antenna rules) | run 14 (`antenna`) |
| power, workload at TT, 3 mW per SRAM | reported | 140.3 mW (an estimate: the SRAM models are typical only) | run 14 (`power`) |
| static IR drop per rail | 3% | 2.87% VDD, 2.27% VSS | run 14 (`ir`) |
| utilization | 52% at floorplan | 52.06% (57.09% on the final layout, fill left out) | run 14 (`check_floorplan.py`) |
| keep-out, north-east, 1/5 x 1/4 | no cell, macro or wire below M5 in it | none inside | run 14 (`check_floorplan.py`) |
| pin sides | ingress west, egress east, status south | all on their sides | run 14 (`check_floorplan.py`) |
| signal layers | M1 to M7, M8 and M9 power only | no signal above M7, supply pins on M9 | run 14 (`routing`, `check_floorplan.py`) |
| SLVT share of cells | 32% | 4.0% of 112,981 cells (of 112,971) | run 14 (`check_floorplan.py`) |
| scan chains | 16 (15 core, 1 media) | 16, 173 to 1,049 flops, all 15,897 shift on the final netlist | run 14 (`make check-scan`) |
| control outputs known after reset | all | all, RTL and final netlist | run 14 (`make check-reset`) |
| crossings, equiv, rtl, structure, gatesim | pass | pass on the final netlist (rtl: 32 of 49,272 compare points rest on random cycles; gatesim also on the synthesized one) | run 14 |
| mutants caught, all / control | 85% / 70% | 100% (30 of 30) / 95% (19 of 20) | run 14 (`mutants`) |
| coverage, lines / branches | 90% / 90% | 100% / 100% (1,216 lines, 728 branches) | run 14 (`coverage`) |

What is closed: releases 1.0, 1.1 and 1.2, each with everything that the requirements and the
locked limits of its own commit ask of the block, but for the items listed as open above for release 1.2. Release 1.1's own open items are in its release
record (`runs/release_1.1.rst`): its `files.synth` was release 1.0's netlist with the escape cells,
its ECO routing held every other net's wiring as fixed shapes, which the router does not keep the M3
corner-to-corner rule against, and `make signoff` from a clean checkout was not run as one command.

The RTL was frozen at commit `21cc135` for release 1.0. Release 1.2's RTL is release 1.1's with the
escape and with the clock gates of commit `894cb7f`, the one change made for power, whose commit
names the power report's lines that it acts on. The outline is fixed in the floorplan script.

## Tools

The project needs the `signoff` command (the sign-off; only `SIGNOFF PASS` is signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), KLayout, Yosys with read_slang, Verilator,
Icarus Verilog, GNU make and Python 3 with pytest and cryptography (the model's cross-check).

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | model tests, `signoff run --only lock,design,bench,coverage,mutants,faults`, the flow through placement, `signoff run --early` on that placement and the floorplan check |
| `make signoff` | every result from a clean checkout: the flow to GDS, the hand-off views, the whole `signoff run` and the own checks of the final layout |
| `make synth floorplan macros pdn spares scan place cts grt route eco final gds` | the flow stage by stage; each stage saves `build/flow/STAGE.odb` and reruns only when its inputs change |
| `make views` | the hand-off views in `build/views` from the final layout: GDS, LEF, Liberty for func mode at SS, TT and FF and for shift mode at SS, netlist, SPEF, SDC for each mode and checksums (`doc/integration.rst`); the small ones are committed in `views/` |
| `make content-sums` | size and SHA-256 of the netlist, of the SPEF with its date line cleared and of the GDS with its header dates cleared, from `build/views`; `CONTENT_SUMS=file` compares them with a release's |
| `make release-1.0`, `make release-1.1`, `make release-1.2` | a release rebuilt from its own commit (see Releases) |
| `make -f Makefile -f flow/unchecked.mk unchecked-source` | the tree with `eco/unchecked.patch` (release 1.3's plan, the unchecked flag) in `build/unchecked/src`, for `signoff run signoff/aitne_xts_unchecked.toml --only design,bench,coverage,mutants,faults` |
| `python3 -m pytest model` | reference model and its known-answer tests |
| `make check-macros` | elaborates the RTL against the release's macros; fails on a withdrawn shape |
| `make check-floorplan` | utilization, SLVT share, keep-out, pin sides, macro orientation, ring loop, spare cells, chains and routing layers of the placed design; a miss listed in `signoff/pending` reads OPEN |
| `make check-final` | the same on the final layout, scan shift through every chain of the final netlist, the four-state reset simulation and the clock-tree check |
| `make check-scan`, `make check-reset`, `make check-clock-tree` | scan shift (`SCAN_DB=`), four-state reset simulation (`RESET_NETLIST=`), clock insertion and skew (`CLOCK_DIR=`) |
| `scripts/power_doc` | the logic power tables by kind, bank and unit from a power run (`POWER_ODB=`, `POWER_NETLIST=`, `POWER_RST=`) |
| `make report` | worst paths, slack summary and threshold-voltage share of a stage |
| `make ir-study IR_VARIANT=...` | static IR-drop study of a grid variant on a placed database (a diagnosis, not sign-off) |
| `make picture` | the layout picture from the final database |
| `make units-picture` | the placement picture by unit, with a table of where each unit landed |
| `make ir-map` | the static IR-drop map from the last sign-off run's voltages |

`build/` holds every generated file and is not committed. It can be a link to a cache folder.

## Releases

| release | commit | what changed | record |
|---|---|---|---|
| 1.0 | `0b557b5` | the first signed-off layout | `runs/release_1.0.rst` |
| 1.1 | `e695c42` | the application-tag escape, made as an ECO on release 1.0's layout | `runs/release_1.1.rst` |
| 1.2 | `ea60d6b` | laid out again from synthesis: logic power 46.79 mW (goal 47.0), the ring placed as a loop, a designed clock tree, spare cells | `runs/release_1.2.rst` |

`make release-1.0`, `make release-1.1` and `make release-1.2` rebuild a release from its own commit. Each unpacks the
commit with `git archive` into `build/releases/<release>/` and runs that commit's `make signoff`
there, so each release is judged by the limits and sign-off configuration of its own commit.
`RELEASE_TARGET=synth` runs synthesis only. A tree is unpacked again only when its files are not the
commit's, and its `build/` is kept then, so a stopped rebuild resumes. `make release-synth-check`
compares the synthesized netlists of releases 1.0 and 1.1, which share their RTL, by SHA-256, and with `build/base_1.0/synth.v` when
that earlier rebuild of release 1.0 is there. Yosys writes each source file's absolute path into the
netlist, so the digests are taken with those paths made relative to the tree; the plain digests
differ only there.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `models/` | the fakeram7_64x256 model that the kit lacks |
| `tb/` | the top-level testbench (locked) |
| `model/` | the Python reference model, the ring's cycle model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `tests/faults/` | planted faults for `signoff`'s faults check |
| `tests/resume_slot_tb.sv` | extra bench: parks and resumes on key slot 21 |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS settings and the own stages, floorplan to hand-off views |
| `scripts/` | own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `views/` | the small hand-off views (LEF, Liberty, SDC), generated by `make views` and compared by the sign-off |
| `doc/` | specification, interface, integration notes, key-store map, review table |
| `runs/` | the run table and a record of each run that decided something |
