# Aitne-XTS

Aitne-XTS is one write-path slice of an SSD controller. It takes host sectors of 4,096 bytes with
interleaved T10 protection information on a 256-bit stream, checks the host guard and reference tag,
encrypts the data with XTS-AES-256 and sends the ciphertext with a new PI on a 128-bit stream to the
media write buffer, through an asynchronous FIFO into the media clock. One status word per sector goes
back to the command manager. The AES rounds run in a ring of five round stages, two cycles a round and
ten blocks in flight, and each stage reads its round keys from its own store of two 256x64 SRAMs. The
block is implemented flat in ASAP7 as the single level `aitne_xts`, for 1.0 GHz at the SS corner, on
the memory release that no longer ships the 256x128 SRAM.

![layout](doc/images/placed.png)

The picture is still the placed database of placement 3 (`runs/07_placement_3.rst`): cells in grey,
macros in green, and the empty north-east corner is the fuse-bank keep-out. The routed layout has no
saved database yet.

## Status

The design is **not signed off**, and the whole `signoff run` has not been made. The flow of commit
`874f9cc` (RTL of the freeze, `21cc135`) reached clock trees and global routing with timing met, and its
first detailed routing ended with no router marker after 2 h 44 min, but that database was lost to a
failing check in the stage script before it was written (`runs/09_routing_1.rst`, fixed in `cc5ec26`).
ECO, fill, GDS, the hand-off views and every sign-off group that reads the routed layout are therefore
still to run. The figures below come from the runs named in the last column (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| sustained sector period, core cycles | 900 | 772 (771 by design) | bench `workload` |
| resume latency, core cycles | 6 | 5 | bench `split`, `split_third` |
| SRAM macros, none 256x128 | 15 planned | 14 fakeram_256x64, 1 fakeram7_64x256 | `make check-macros` |
| cells (planned ceiling 116,000, size check 1.5x) | 174,000 | 105,971 after synthesis (placement-3 netlist) | run 10 (`signoff --only size`) |
| setup WNS, func, SS, clk_core | 0 | +0.2 ps at global route (estimated parasitics) | run 8 |
| setup WNS, func, SS, clk_media | 0 | +118.9 ps at global route | run 8 |
| hold WNS, FF and SS | 0 | +6.6 ps (FF), +19.2 ps (SS) at global route | run 8 |
| setup and hold, shift mode, extracted parasitics | 0 | not run (no routed database) |  |
| clock insertion at SS, clk_core / clk_media (own target) | 450 / 300 ps | 444 / 274 ps, placement estimate | run 10 (`make check-clock-tree`) |
| clock skew at SS and FF (own target) | 100 ps | 90 ps clk_core, 67 ps clk_media, placement estimate | run 10 |
| global-route overflow | 0 | 0 | run 8 |
| router markers after detailed routing | 0 | 0 (database lost) | run 9 |
| utilization at floorplan | 52% | 52.06% (56.5% after global route) | run 10 (`check_floorplan.py`) |
| outline | 2:1 | 313.2 x 156.6 um (49,047 um2) | floorplan |
| keep-out, north-east, 1/5 x 1/4 | no cell, macro or wire below M5 | none inside | run 10 |
| pin sides | ingress west, egress east, status south | all on their sides | run 10 |
| signal layers | M1 to M7, M8 and M9 power only | no signal above M7, supply pins on M9 | run 10 (global route; routed wires not checked) |
| SLVT share of cells | 32% | 3.7% | run 10 |
| scan chains | 16 (15 core, 1 media) | 16, 173 to 1,049 flops, all 15,897 shift | run 10 (`make check-scan` on the global-route database) |
| control outputs known after reset | all | all, RTL and global-route netlist | `make check-reset`, run 10 |
| crossings, equiv, rtl, structure, gatesim | pass | pass on the placement-3 netlist (gatesim also on the synthesized one) | run 10 |
| constraints (sdc, constrained, exceptions), both modes | pass | pass | run 10 (`signoff --early`) |
| mutants caught, all / control | 85% / 70% | 100% / 95% | `signoff --only mutants`, run 7 |
| coverage, lines / branches | 90% / 90% | 100% / 100% | `signoff --only coverage` on commit `315a145` |
| static IR drop per rail | 3% | not run (no routed layout) |  |
| power | reported | not run (no final netlist) |  |
| DRC, LVS, antennas | clean | not run (no GDS) |  |

Open items, each with its figure, are listed in `signoff/pending`.

What is closed: the function (bench, coverage, mutants), the memory release, the constraints by mode
held to the locked limits, the clock trees and global routing with timing met on estimated parasitics,
the crossing, scan and power-source entries of the sign-off configuration, and the floorplan, scan and
SLVT targets. What is open: a routed database (the next run starts with `make signoff`, detailed
routing on 10 threads), ECO, fill, GDS, the hand-off views, and the whole sign-off on the final layout,
including timing with extracted parasitics in both modes, clock checks, power, IR drop, DRC and LVS.

The RTL is frozen at commit `21cc135` (die 313.2 x 156.6 um, 49,047 um2, from the 52% utilization of
the first synthesis). Coverage is part of CI from the freeze on.

## Tools

The project needs the `signoff` command (the sign-off; only `SIGNOFF PASS` is signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), KLayout, Yosys with read_slang, Verilator,
Icarus Verilog, GNU make and Python 3 with pytest and cryptography (the model's cross-check).

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | model tests, `signoff run --only lock,design,bench,coverage,mutants,faults`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make signoff` | every result from a clean checkout: the flow to GDS, the hand-off views, the whole `signoff run` and the own checks of the final layout |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty for SS and FF, netlist, SPEF, SDC for each mode (`doc/integration.rst`) |
| `python3 -m pytest model` | reference model and its known-answer tests |
| `make check-macros` | elaborates the RTL against the release's macros; fails on a withdrawn shape |
| `make synth floorplan macros pdn scan place cts grt route eco final gds` | the flow stage by stage; each stage saves `build/flow/STAGE.odb` and reruns only when its inputs change |
| `make check-floorplan` | utilization, SLVT share, keep-out, pin sides, macro orientation, chains and routing layers of the placed design |
| `make check-final` | the same on the final layout, scan shift through every chain of the final netlist, the four-state reset simulation and the clock-tree check |
| `make check-scan`, `make check-reset`, `make check-clock-tree` | scan shift (`SCAN_DB=`), four-state reset simulation (`RESET_NETLIST=`), clock insertion and skew |
| `make report` | worst paths, slack summary and threshold-voltage share of a stage |
| `make picture` | the layout picture from the final database |
| `signoff run signoff/aitne_xts.toml --only bench --out build/signoff_bench` | the testbench on the RTL |

`build/` holds every generated file and is not committed. It can be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `models/` | the fakeram7_64x256 model that the kit lacks |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model, the ring's cycle model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `tests/faults/` | planted faults for `signoff`'s faults check |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS settings and the own stages, floorplan to hand-off views |
| `scripts/` | own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, key-store map, review table |
| `runs/` | the run table and a record of each run that decided something |
