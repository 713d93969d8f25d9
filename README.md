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

The final routed layout of release 1.0 (run 13, `runs/13_routing_4.rst`), made by `make picture`:
cells in green, SRAM macros in pale green, signal wires on M2 (red) to M4 (blue) and above. The empty
north-east corner is the fuse-bank keep-out. Release 1.1's picture (`make eco-picture`) follows its
ECO layout.

## Status

Release 1.0 is signed off and handed off. Release 1.1 is **not signed off yet**.

Release 1.1 changes one function: a sector whose PI carries the application tag 0xFFFF (the escape
value of Type 1 protection) is not checked and reports neither code 1 nor code 2 (the interface
specification, Status). It is made as an ECO on release 1.0's routed layout. The RTL and testbench
change is `eco/escape.patch`, applied by `make eco-source` to a copy of `rtl/` and `tb/`, which stay as
release 1.0 built them, so that `make gds` rebuilds release 1.0's layout from the committed files. The
ECO stage (`eco/escape.tcl`, `eco/escape_timing.tcl`) finds the points of the change by query, adds
the escape as ten standard cells next to the guard checker's registers, routes the new and changed
nets and repairs timing by flavor swaps of data cells. The sign-off configuration judges the ECO
layout, with a `[frozen]` table on the base's final database.

State of release 1.1 at this commit (run 14, `runs/14_escape_eco.rst`):

| item | state |
|---|---|
| function on the patched RTL (`signoff run --only lock,design,bench,coverage,mutants,faults`) | pass: bench 16 of 16 with the escape test after `errors` and the random runs' escaped sectors, coverage 3 of 3, mutants 2 of 2 (one control survivor, as in release 1.0), faults 3 of 3 including `escape_middle_bit` and `escape_fffe` |
| model tests (`python3 -m pytest model`) | 31 passed, 7 of them on the escape |
| release 1.0 rebuilt from the committed files (`make gds`, 4 h 8 min) and compared by content (`make base-check`) | equal: netlist SHA-256 equal, SPEF and GDS equal once their written dates are set to the release's (00:53:45 and 00:51:52) |
| flow on the 1.1 netlist through placement, early sign-off and floorplan check (CI) | pass (`signoff run --early`: 5 checks; floorplan check 14 of 14) |
| ECO stage, detailed routing of the escape nets | not finished: two runs stopped on DRT-1231 at untouched pins; the fourth, with the fill out during routing and those pins' nets rerouted, passed those points and was stopped unfinished in its second iteration (872 violations after the first, 772 at 70% of the second) |
| ECO timing, final database, GDS, views, `signoff run --record`, `--release` | not run |
| trial checks of the escape logic on a trial ECO of the base's placement | `equiv` 6 of 6 against `files.synth`, `rtl` against the patched RTL passed (32 CRC points rest on random cycles) |

CI (`bash .ci/run`) passed on a clean clone of `0465d29` with an empty HOME in 32.5 min (6 steps).

The figures below are those of release 1.0 (run 13). Run 13 is the flow of commit `2a34812` from
global routing through detailed routing, the ECO stage of `0cf6103`, then the GDS and views; synthesis
to the clock tree are those of run 12 (flow of `a1b8a2b`), on the RTL of the freeze `21cc135`. Its
figures are committed at `f63e884`. Its last whole `signoff run --record` ended `SIGNOFF PASS` with 30
checks passed, and the release bars (`signoff run --release`) on the same layout ended `SIGNOFF PASS`
with 31 (`runs/release_1.0.rst`).

| target | limit | measured | run |
|---|---|---|---|
| sustained sector period, core cycles | 900 | 772 (771 by design) | run 13, bench `workload` |
| resume latency, core cycles | 6 | 5 | run 13, bench `split`, `split_third` |
| SRAM macros, none 256x128 | 15 planned | 14 fakeram_256x64, 1 fakeram7_64x256 | run 13 (`macros`, `faults`) |
| cells (planned 116,000, size check 1.5x) | 174,000 | 94,740 without buffers and ties | run 13 (`size`) |
| die area | 49,050 um2 | 313.2 x 156.6 um = 49,047 um2 | run 13 (`goals`) |
| setup WNS, func, SS / TT / FF | 0 | +6.4 / +121.9 / +185.0 ps | run 13 (`slack`) |
| hold WNS, func, SS / TT / FF | 0 | +5.3 / +4.5 / +5.0 ps | run 13 (`slack`) |
| setup WNS, shift, SS / TT / FF | 0 | +524 / +659 / +739 ps | run 13 (`slack`) |
| hold WNS, shift, SS / TT / FF | 0 | +5.3 / +4.5 / +5.0 ps | run 13 (`slack`) |
| port skew at SS, clk_core / clk_media | 50 / 62.5 ps | 17.7 / 45.9 ps | run 13 (`clocks`) |
| clock-pin slew at TT | 60 ps | 43.4 ps, 0 of 15,901 pins over | run 13 (`clocks`) |
| slew at SS | 320 ps | 0 pins over, worst 243 ps (run 12: 87 over, 380 ps) | run 13 (`electrical`) |
| capacitance, fanout, port buffers | Liberty's | met | run 13 (`electrical`) |
| clock insertion at SS, clk_core / clk_media (own target) | 450 / 300 ps | 428.8 / 175.2 ps | run 13 (`make check-clock-tree`) |
| clock skew at SS / FF (own target) | 100 ps | clk_core 90.9 / 76.0 ps (run 12: 114.3 at SS), clk_media 51.0 / 34.8 ps | run 13 (`make check-clock-tree`) |
| router markers, opens, shorts | 0 | 0, 0, 0 | run 13 (`routing`) |
| DRC (ASAP7: no rule beyond a stock block's) | 0 | 0 judged markers, 258 rules | run 13 (`drc`) |
| LVS (opens, shorts, ports, wells) | 0 | 0 | run 13 (`lvs`) |
| antennas | 0 | none (the kit has no antenna rules) | run 13 (`antenna`) |
| power, workload at TT, 3 mW per SRAM | reported | 140.3 mW (an estimate: the SRAM models are typical only) | run 13 (`power`) |
| static IR drop per rail | 3% | 2.87% VDD, 2.27% VSS | run 13 (`ir`) |
| utilization | 52% at floorplan | 52.06% (57.09% on the final layout, fill left out) | run 13 (`check_floorplan.py`) |
| keep-out, north-east, 1/5 x 1/4 | no cell, macro or wire below M5 in it | none inside | run 13 (`check_floorplan.py`) |
| pin sides | ingress west, egress east, status south | all on their sides | run 13 (`check_floorplan.py`) |
| signal layers | M1 to M7, M8 and M9 power only | no signal above M7, supply pins on M9 | run 13 (`routing`, `check_floorplan.py`) |
| SLVT share of cells | 32% | 4.0% of 112,971 cells | run 13 (`check_floorplan.py`) |
| scan chains | 16 (15 core, 1 media) | 16, 173 to 1,049 flops, all 15,897 shift on the final netlist | run 13 (`make check-scan`) |
| control outputs known after reset | all | all, RTL and final netlist | run 13 (`make check-reset`) |
| crossings, equiv, rtl, structure, gatesim | pass | pass on the final netlist (gatesim also on the synthesized one) | run 13 |
| mutants caught, all / control | 85% / 70% | 100% (30 of 30) / 95% (19 of 20) | run 13 (`mutants`) |
| coverage, lines / branches | 90% / 90% | 100% / 100% (1,216 lines, 728 branches) | run 13 (`coverage`) |

What is closed: release 1.0, with everything that the requirements and the locked limits ask of the
block, and for release 1.1 the function on the patched RTL (`signoff run --only
lock,design,bench,coverage,mutants,faults` passed, the two planted faults on the escape compare caught),
the model's escape tests, and the flow on the 1.1 netlist through placement with its early sign-off.

What is open:

- Release 1.1's layout: the ECO stage's detailed routing (whether it converges, and its time), then its timing repair at SS, TT and FF,
  the final database, GDS and views, the `frozen` figures, `signoff run --record` and `--release` on
  the ECO layout, the own checks of the final layout, and `runs/release_1.1.rst`. `views/` still
  holds release 1.0's small views.
- Findings from the review of release 1.0, kept because each needs a new placement (review rows L1 to
  L4): ring stages 1 and 4 are placed 60 to 80 um from their key pairs and the egress assembler 90 um
  west of the plan, so the placement does not follow the plan's loop; clk_core's tree has 429 ps of
  insertion and 91 ps of skew at SS, balanced after routing by VT swaps of whole branches rather than
  by the tree itself; detailed routing takes 2 h 45 min from 37,185 first-iteration violations, most
  of them M2 end-of-line; the base has no spare cells, so no metal-only ECO is possible on it.
- One control mutant survives (the K1 generation's reset value, argued equivalent in the
  specification).
- The 1.1 RTL synthesized on its own (`make eco-synth`) is not the sign-off netlist: equiv against it
  left the CRC registers' XOR trees undecided, and the flow on it stopped at placement with a media
  synchronizer flop 8 um outside the media area (`runs/14_escape_eco.rst`). `files.synth` is release
  1.0's synthesized netlist with the escape cells (`make eco-netlist`).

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
| `make escape-route`, `make escape` | the ECO stage on the base's final database: placement and routing of the escape cells, then extraction, timing repair, the final database and GDS (`build/eco`) |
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

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog of release 1.0, one module per file |
| `eco/` | release 1.1: the RTL and testbench patch, the ECO stage's scripts and release 1.0's checksums |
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
