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

The final routed layout of run 13 (`runs/13_routing_4.rst`), made by `make picture`: cells in
green, SRAM macros in pale green, signal wires on M2 (red) to M4 (blue) and above. The empty
north-east corner is the fuse-bank keep-out.

## Status

The design is **signed off**: the last whole `signoff run` (run 13, `signoff run --record` on the
final layout) ended `SIGNOFF PASS` with 30 checks passed and nothing pending (`signoff/pending` is
empty). The own checks of the final layout (floorplan, scan shift, four-state reset and clock tree,
run one by one with the commands that `make check-final` calls) pass. Figures come from the runs named in the last column. Run 13 is the flow of
commit `2a34812` from global routing through detailed routing, the ECO stage of `0cf6103`, then the
GDS and views; synthesis to the clock tree are those of run 12 (flow of `a1b8a2b`), on the RTL of the
freeze `21cc135`. Its figures are committed at `f63e884`.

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

What is closed: everything that the requirements and the locked limits ask of the block. The
function (bench, coverage, mutants), the memory release, the constraints by mode, timing in both modes
at every corner on extracted parasitics, the electrical limits, the clock checks, static IR drop,
routing, DRC and LVS of the final layout, the logic checks on the final netlist, the hand-off views
(`make views`, the small views committed in `views/`), and the floorplan, scan, reset, SLVT and
clock-tree targets. Nothing is open in `signoff/pending`. Release 1.0 is made: the
release bars (`signoff run --release`) on the same layout ended `SIGNOFF PASS` with 31 checks passed
(`runs/release_1.0.rst`, with the sizes and checksums of the GDS, netlist and SPEF).

The RTL is frozen at commit `21cc135`, and the outline is fixed in the floorplan script. Coverage is
part of CI from the freeze on.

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
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty for func mode at SS, TT and FF and for shift mode at SS, netlist, SPEF, SDC for each mode and checksums (`doc/integration.rst`); the small ones are committed in `views/` |
| `python3 -m pytest model` | reference model and its known-answer tests |
| `make check-macros` | elaborates the RTL against the release's macros; fails on a withdrawn shape |
| `make synth floorplan macros pdn scan place cts grt route eco final gds` | the flow stage by stage; each stage saves `build/flow/STAGE.odb` and reruns only when its inputs change |
| `make check-floorplan` | utilization, SLVT share, keep-out, pin sides, macro orientation, chains and routing layers of the placed design |
| `make check-final` | the same on the final layout, scan shift through every chain of the final netlist, the four-state reset simulation and the clock-tree check |
| `make check-scan`, `make check-reset`, `make check-clock-tree` | scan shift (`SCAN_DB=`), four-state reset simulation (`RESET_NETLIST=`), clock insertion and skew |
| `make report` | worst paths, slack summary and threshold-voltage share of a stage |
| `make ir-study IR_VARIANT=...` | static IR-drop study of a grid variant on a placed database (a diagnosis, not sign-off) |
| `make picture` | the layout picture from the final database |
| `make units-picture` | the placement picture by unit, with a table of where each unit landed |
| `make ir-map` | the static IR-drop map from the last sign-off run's voltages |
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
| `views/` | the small hand-off views (LEF, Liberty, SDC), generated by `make views` and compared by the sign-off |
| `doc/` | specification, interface, integration notes, key-store map, review table |
| `runs/` | the run table and a record of each run that decided something |
