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

The final routed layout of release 1.1 (run 14, `runs/14_escape_eco.rst`), made by `make
eco-picture`: cells in green, SRAM macros in pale green, signal wires on M2 (red) to M4 (blue) and
above. The empty north-east corner is the fuse-bank keep-out. It is release 1.0's layout (run 13)
with the escape ECO; the window below shows the ten escape cells and their nets, highlighted, with
the other nets' wires hidden.

![escape ECO](doc/images/escape_eco.png)

## Status

Release 1.0 and release 1.1 are signed off. Release 1.1 is the current hand-off.

Release 1.1 changes one function: a sector whose PI carries the application tag 0xFFFF (the escape
value of Type 1 protection) is not checked and reports neither code 1 nor code 2 (the interface
specification, Status). It is made as an ECO on release 1.0's routed layout. The RTL and testbench
change is `eco/escape.patch`, applied by `make eco-source` to a copy of `rtl/` and `tb/`, which stay as
release 1.0 built them, so that `make gds` rebuilds release 1.0's layout from the committed files. The
ECO stage (`eco/escape.tcl`, `eco/escape_timing.tcl`) finds the points of the change by query, adds
the escape as ten standard cells next to the guard checker's registers, routes the 28 new and changed
nets with every other net's wiring held as fixed shapes, and repairs hold by flavor swaps of data
cells. The sign-off configuration judges the ECO layout, with a `[frozen]` table on the base's final
database.

State of release 1.1 at this commit (run 14, `runs/14_escape_eco.rst`; release record
`runs/release_1.1.rst`):

| item | state |
|---|---|
| `signoff run --record` on the ECO layout (commit `09f4239`, figures at `a78a177`) | `SIGNOFF PASS`, 31 checks passed (antenna, levels and record not applicable) |
| `signoff run --release` on the same layout | `SIGNOFF PASS`, 32 checks passed, `record` 17 of 17 against the recorded figures (commit `a78a177`) |
| `frozen` (start: release 1.0's final database) | ports, pins, pin order, outline, placement and clock trees unchanged; 10 cells added, 0 removed, 14 resized, 0 moved, 28 nets rerouted |
| release 1.0 rebuilt from the committed files (`make gds`, 4 h 8 min) and compared by content (`make base-check`) | equal: netlist SHA-256 equal, SPEF and GDS equal once their written dates are set to the release's (00:53:45 and 00:51:52) |
| ECO stage (`make escape-route`, `make escape`) | about 3 min to route (detailed routing 89 s, 0 violations after five iterations), then extraction, timing and GDS; hold swaps of 14 cells, no setup repair |
| own checks of the final layout (floorplan, scan shift, reset, clock tree) | pass: 14, 17, 14 and 4 of each; clock-tree figures equal release 1.0's |
| model tests (`python3 -m pytest model`) | 31 passed, 7 of them on the escape |
| flow on the 1.1 netlist through placement, early sign-off and floorplan check (CI) | pass (`signoff run --early`: 5 checks; floorplan check 14 of 14) |

CI (`bash .ci/run`) passed on a clean clone of `19b7eb7` with an empty HOME in 24.2 min (6 steps); later
commits change only the records and this README.

The figures below are release 1.1's, from run 14's `signoff run --record` on commit `09f4239`
(figures committed at `a78a177`) and the own checks on the same layout. Where release 1.0 (run 13,
`runs/release_1.0.rst`) differs, its figure is given in brackets.

| target | limit | measured | run |
|---|---|---|---|
| sustained sector period, core cycles | 900 | 772 (771 by design) | run 14, bench `workload` |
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

What is closed: release 1.0 and release 1.1, each with everything that the requirements and the
locked limits ask of the block, and for release 1.1 the ECO's requirements (the layout of release
1.0 kept, the change added as a scripted stage, judged by `frozen`), except the choice of
`files.synth` below.

What is open:

- `files.synth` is not the 1.1 RTL synthesized on its own: equiv against that netlist left the CRC
  registers' XOR trees undecided, and the flow on it stopped at placement with a media synchronizer
  flop 8 um outside the media area (`runs/14_escape_eco.rst`). `files.synth` is release 1.0's
  synthesized netlist with the escape cells (`make eco-netlist`); `rtl` compares the ECO layout with
  the 1.1 RTL, with 32 CRC compare points on random cycles.
- The ECO's routing holds every unchanged net as fixed shapes, and the router does not keep the M3
  corner-to-corner rule against them: the first ECO layout had seven such markers, kept out since by
  blockages from sign-off's routing markers (`eco/escape_blockages.txt`). Another ECO on this layout
  needs the same round.
- The DRC deck runs on 103 of the die's 512 windows, as sign-off draws them (release 1.0 likewise).
  Two more draws on release 1.1's GDS (`signoff run --only drc --seed 2` and `--seed 3`, own
  folders) passed too; the windows that no draw reached were not checked by the deck.
- `make signoff` from a clean checkout (release 1.0's flow for about four hours, then the ECO) was
  not run as one command; its parts were run in order from the committed files.
- Findings from the review of release 1.0, kept because each needs a new placement (review rows L1 to
  L4): ring stages 1 and 4 are placed 60 to 80 um from their key pairs and the egress assembler 90 um
  west of the plan, so the placement does not follow the plan's loop; clk_core's tree has 429 ps of
  insertion and 91 ps of skew at SS, balanced after routing by VT swaps of whole branches rather than
  by the tree itself; detailed routing takes 2 h 45 min from 37,185 first-iteration violations, most
  of them M2 end-of-line; the base has no spare cells, so no metal-only ECO is possible on it.
- One control mutant survives (the K1 generation's reset value, argued equivalent in the
  specification).

The RTL of release 1.0 is frozen at commit `21cc135` and stays in `rtl/`; release 1.1's RTL is that
with `eco/escape.patch`. The outline is fixed in the floorplan script. Coverage is part of CI.

## Tools

The project needs the `signoff` command (the sign-off; only `SIGNOFF PASS` is signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), KLayout, Yosys with read_slang, Verilator,
Icarus Verilog, GNU make and Python 3 with pytest and cryptography (the model's cross-check).

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | model tests, the patched copy (`make eco-source`), `signoff run --only lock,design,bench,coverage,mutants,faults` on it, the flow on the 1.1 netlist through placement, `signoff run --early` on that placement and the floorplan check |
| `make signoff` | every result from a clean checkout: release 1.0's flow to GDS, the base comparison, the escape ECO, release 1.1's hand-off views, the whole `signoff run` and the own checks of the final layout |
| `make views` | release 1.1's hand-off views in `build/views` from the ECO layout: GDS, LEF, Liberty for func mode at SS, TT and FF and for shift mode at SS, netlist, SPEF, SDC for each mode and checksums (`doc/integration.rst`); the small ones are committed in `views/` |
| `make views-1.0` | release 1.0's views, from the rebuilt base, in `build/views_1.0` |
| `make gds` | release 1.0's layout, rebuilt from the committed files (`build/flow`) |
| `make base-check` | compares the rebuilt base with release 1.0: netlist and SPEF by SHA-256, the GDS with its dates cleared (`scripts/compare_base`, `eco/release_1.0.sums`) |
| `make escape-route`, `make escape` | the ECO stage on the base's final database: placement of the escape cells, routing of the 28 new and changed nets with every other net held (`eco/escape_blockages.txt` for the router's blind spot), then extraction, timing repair, the final database and GDS (`build/eco`) |
| `make eco-picture` | release 1.1's layout picture and the window on the escape cells (`doc/images/`) |
| `make eco-source`, `make eco-netlist`, `make eco-flow`, `make eco-synth` | the patched RTL and testbench in `build/eco/src`, release 1.0's synthesized netlist with the escape cells (sign-off's `files.synth`), the whole flow on that netlist (`ECO_FLOW_STAGE=`, placement by default), and the 1.1 RTL synthesized on its own |
| `python3 -m pytest model` | reference model and its known-answer tests |
| `make check-macros` | elaborates the RTL against the release's macros; fails on a withdrawn shape |
| `make synth floorplan macros pdn scan place cts grt route eco final gds` | release 1.0's flow stage by stage; each stage saves `build/flow/STAGE.odb` and reruns only when its inputs change (with `OUT=` and `SYNTH_DB=` the same stages on another netlist) |
| `make check-floorplan` | utilization, SLVT share, keep-out, pin sides, macro orientation, chains and routing layers of the placed design |
| `make check-final` | the same on the final layout, scan shift through every chain of the final netlist, the four-state reset simulation and the clock-tree check |
| `make check-scan`, `make check-reset`, `make check-clock-tree` | scan shift (`SCAN_DB=`), four-state reset simulation (`RESET_NETLIST=`), clock insertion and skew |
| `make report` | worst paths, slack summary and threshold-voltage share of a stage |
| `make ir-study IR_VARIANT=...` | static IR-drop study of a grid variant on a placed database (a diagnosis, not sign-off) |
| `make picture` | the layout picture from the final database |
| `make units-picture` | the placement picture by unit, with a table of where each unit landed |
| `make ir-map` | the static IR-drop map from the last sign-off run's voltages |
| `signoff run signoff/aitne_xts.toml --only bench --out build/signoff_bench` | the testbench on the 1.1 RTL (after `make eco-source`) |

`build/` holds every generated file and is not committed. It can be a link to a cache folder.

## Releases

| release | commit | what changed | record |
|---|---|---|---|
| 1.0 | `0b557b5` | the first signed-off layout | `runs/release_1.0.rst` |
| 1.1 | `e695c42` | the application-tag escape, made as an ECO on release 1.0's layout | `runs/release_1.1.rst` |

`make release-1.0` and `make release-1.1` rebuild a release from its own commit. Each unpacks the
commit with `git archive` into `build/releases/<release>/` and runs that commit's `make signoff`
there, so each release is judged by the limits and sign-off configuration of its own commit.
`RELEASE_TARGET=synth` runs synthesis only. A tree is unpacked again only when its files are not the
commit's, and its `build/` is kept then, so a stopped rebuild resumes. `make release-synth-check`
compares the two releases' synthesized netlists by SHA-256, and with `build/base_1.0/synth.v` when
that earlier rebuild of release 1.0 is there. Yosys writes each source file's absolute path into the
netlist, so the digests are taken with those paths made relative to the tree; the plain digests
differ only there.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog of release 1.0, one module per file |
| `eco/` | release 1.1: the RTL and testbench patch, the ECO stage's scripts, its routing blockages and release 1.0's checksums |
| `models/` | the fakeram7_64x256 model that the kit lacks |
| `tb/` | the top-level testbench of release 1.0 (release 1.1's is patched by `eco/escape.patch`) |
| `model/` | the Python reference model, the ring's cycle model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `tests/faults/` | planted faults for `signoff`'s faults check |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS settings and the own stages, floorplan to hand-off views |
| `scripts/` | own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `views/` | the small hand-off views (LEF, Liberty, SDC), generated by `make views` and compared by the sign-off |
| `doc/` | specification, interface, integration notes, key-store map, review table |
| `runs/` | the run table and a record of each run that decided something |
