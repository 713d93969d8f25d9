# Aitne-XTS

Aitne-XTS is one write-path slice of an SSD controller. It takes host sectors of 4,096 bytes with
interleaved T10 protection information on a 256-bit stream, checks the host guard and reference tag,
encrypts the data with XTS-AES-256 and sends the ciphertext with a new PI on a 128-bit stream to the
media write buffer, through an asynchronous FIFO into the media clock. One status word per sector goes
back to the command manager. The AES rounds run in a ring of five round stages, two cycles a round and
ten blocks in flight, and each stage reads its round keys from its own store of two 256x64 SRAMs. The
block is implemented flat in ASAP7 as the single level `aitne_xts`, for 1.0 GHz at the SS corner, on
the memory release that no longer ships the 256x128 SRAM.

![layout](doc/images/layout_run23.png)

The final routed layout of release 1.2.1 (run 23, `runs/23_status_release.rst`, `make picture`): cells
in green, SRAM macros in pale green, signal wires on M2 (red) to M4 (blue) and above. The empty
north-east corner is the fuse-bank keep-out. Below is its placement by unit (`make units-picture`):
the key row in the order K0 K4 K1 K3 K2 along the south edge, the staging macros along the north
edge, and the ring's links between its columns on M4.

![release 1.2.1 placement by unit](doc/images/units_run23.png)

## Status

Release 1.2.1 (`8e82942`, record `runs/release_1.2.1.rst`) is the hand-off. It is signed off:
`signoff run --record` on `1eb1b5e` and `signoff run --release` on `8e82942` both end in `SIGNOFF
PASS`, and the own checks of its final layout pass but for the utilization. Its status unit keeps a
released flag for each entry, so an offered status word stays offered until it is taken, however far
the media side reads past it. Ports, pins, pin order, outline and LEF are release 1.2's. `views/`
holds its small views.

The goals beyond the locked limits are logic power (`power_mw - macro_power_mw`) at most 47.0 mW over
the whole workload test, a sector period of at most 775 cycles and a power window of at least 11,900
ns. Figures below are from run 23: the flow of `353cb9e`, `signoff run --record` on commit `1eb1b5e`
(30 passed, figures in `runs/signoff.csv` at `8e82942`) and the own checks on the same layout.

| target | limit | measured | check |
|---|---|---|---|
| sustained sector period, core cycles | 900; goal 775 | 772 (by design 771 within a command, 774 for back-to-back one-sector commands) | bench `workload`, `goals` |
| resume latency, core cycles | 6 | 5 | bench `split`, `split_third` |
| logic power over the workload, TT | goal 47.0 mW | 46.34 mW (clock tree and gates 7.11, flip-flops 11.02, combinational 28.21) | `power`, `goals` |
| power window | goal 11,900 ns | 12,591.5 ns | `goals` |
| power, workload at TT, 3 mW per SRAM | reported | 133.9 mW, 1,685.8 nJ (an estimate: the SRAM models are typical only) | `power` |
| SRAM macros, none 256x128 | 15 planned | 14 fakeram_256x64, 1 fakeram7_64x256 | `macros`, `faults` |
| cells (planned 116,000, size check 1.5x) | 174,000 | 87,956 without buffers and ties | `size` |
| die area | 49,050 um2 | 313.2 x 156.6 um = 49,047 um2 | `goals` |
| setup WNS, func, SS / TT / FF | 0 | +4.8 / +105.5 / +153.8 ps | `slack` |
| hold WNS, func and shift, SS / TT / FF | 0 (ECO stage's margin: 5 ps) | +22.9 / +11.4 / +3.6 ps | `slack` |
| setup WNS, shift, SS / TT / FF | 0 | +438 / +626 / +735 ps | `slack` |
| port skew at SS, clk_core / clk_media | 50 / 62.5 ps | 23.2 / 15.2 ps | `clocks` |
| clock-pin slew at TT | 60 ps | 53.0 ps, 0 of 16,059 pins over | `clocks` |
| slew at SS | 320 ps | 0 pins over, worst 318.2 ps | `electrical` |
| capacitance, fanout, port buffers | Liberty's | met | `electrical` |
| clock insertion / skew at SS, clk_core (own target) | 320 / 70 ps | 313.8 / 60.8 ps (FF 221.3 / 48.3) | `make check-clock-tree` |
| clock insertion / skew at SS, clk_media (own target) | 300 / 100 ps | 96.5 / 20.1 ps (FF 58.1 / 10.4) | `make check-clock-tree` |
| router markers, opens, shorts | 0 | 0, 0, 0 | `routing` |
| first detailed-routing iteration, 10 threads | plan: 10,000 | 27,382 (0 at the end, 1 h 43 min) | flow log |
| DRC (ASAP7: no rule beyond a stock block's) | 0 | 0 judged markers, 258 rules, 103 of 512 windows | `drc` |
| LVS (opens, shorts, ports, wells) | 0 | 0 | `lvs` |
| antennas | 0 | none (the kit has no antenna rules) | `antenna` |
| static IR drop, VDD / VSS | 3% each | 2.95% (20.7 mV) / 2.69% (18.8 mV) | `ir` |
| utilization | 52% at floorplan | 50.21% (55.72% on the final layout), open | `check_floorplan.py` |
| keep-out, north-east, 1/5 x 1/4 | no cell, macro or wire below M5 in it | none inside | `check_floorplan.py` |
| pin sides | ingress west, egress east, status south | all on their sides | `check_floorplan.py` |
| signal layers | M1 to M7, M8 and M9 power only | no signal above M7, supply pins on M9 | `routing`, `check_floorplan.py` |
| SLVT share of cells | 32% | 0.9% of 107,790 cells | `check_floorplan.py` |
| ring loop | links at most 90 um | 41.7 to 84.5 um | `check_floorplan.py` |
| spare cells | reported | 1,079 (166 scan flops) | `check_floorplan.py` |
| scan chains | 16 (15 core, 1 media) | 16, 173 to 1,059 flops, all 16,055 shift on the final netlist | `make check-scan` |
| control outputs known after reset | all | all, RTL and final netlist | `make check-reset` |
| crossings, equiv, rtl, structure, gatesim | pass | pass on the final netlist (rtl: 32 of 49,359 compare points rest on random cycles; gatesim also on the synthesized one) | `signoff` |
| mutants caught, all / control | 85% / 70% | 100% (30 of 30) / 95% (19 of 20) | `mutants` |
| coverage, lines / branches | 90% / 90% | 100% / 100% (1,220 lines, 697 branches) | `coverage` |

What is closed: every locked limit and goal in the table, by `SIGNOFF PASS`, and the own targets
but for the utilization. What is open:

- Utilization: 50.21% at floorplan against 52% within 0.5 points, listed in `signoff/pending` with
  its cause (release 1.2's clock gates removed 1,068 um2 of enable multiplexers, and the outline is
  kept for the chip).
- Hold at FF is +3.6 ps, under the ECO stage's hold margin of 5 ps (release 1.2: +5.0). Its hold
  repair, which only moves cells one flavor slower, found no swap for the last two endpoints
  (the worst is a scan-shift path between two status-unit entries). The sign-off reads
  the same +3.6 ps, and its bar (0 ps after the 8 ps hold uncertainty) is met.
- The first detailed-routing iteration has 27,382 violations against the plan's 10,000. Routing
  ends with 0 violations.
- One control mutant survives the locked testbench (key slot 21's generation gate stuck open). The
  extra bench `tests/resume_slot_tb.sv` catches it, but an extra bench does not count at a release.
- A fault that throws away the look-ahead tweak block loaded for the next command changes timing
  only: the next command's first block waits for a tweak block of its own. The locked testbench's
  workload period rises from 772 to 786 cycles, which its own bound of 900 passes and only the
  sign-off goal of 775 catches, in a whole run that CI does not make. The extra bench
  `tests/command_boundary_tb.sv` holds back-to-back one-sector commands to the specification's 774
  cycles a sector (773.75 on `436d254`) and fails on that fault (806.67), and the faults check plants
  it (`tests/faults/head_tweak_discard.patch`). As an extra bench it does not count at a release.
- The DRC deck samples 103 of 512 windows. The other windows are unchecked.
- Release 1.3, status bit 6 (unchecked) as a metal-only ECO on release 1.2's spare cells, is deferred.
  Its best layout missed setup at SS by 98.4 ps (run 22). Its stages (`flow/unchecked.mk`,
  `eco/unchecked.tcl`) name release 1.2's nets and run at commit `fd65738` (`make unchecked`), outside
  this tree's build and CI. `eco/unchecked.patch` applies to the current tree (`make -f Makefile -f
  flow/unchecked.mk unchecked-source`), and `signoff run signoff/aitne_xts_unchecked.toml --only
  design,bench,coverage,mutants,faults` passes on the patched copy.
- `make signoff` from a clean checkout has not been run as one command for release 1.2.1 (the flow,
  the sign-off runs and the own checks ran one after another on one build folder).

CI (`bash .ci/run`) passed on a clean clone of `95ddc31` with an empty HOME: 5 steps, 31 min. The
later commits change documents only.

The RTL was frozen at commit `21cc135` for release 1.0. Release 1.2.1's RTL is release 1.1's with the
application-tag escape, the clock gates of commit `894cb7f` (the one change made for power) and the
status unit's released flags of commit `353cb9e`. The outline is fixed in the floorplan script.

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
| `make release-1.0` to `make release-1.2.1` | a release rebuilt from its own commit (see Releases) |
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
| 1.2 | `ea60d6b` | laid out again from synthesis: logic power 46.79 mW (goal 47.0), the ring placed as a loop, a designed clock tree, spare cells. Defect: its status unit takes an offered status word back once the media side has read more than 2,047 egress FIFO entries past it, and the block hangs | `runs/release_1.2.rst` |
| 1.2.1 | `8e82942` | the status unit's released flags, laid out again from synthesis (run 23): logic power 46.34 mW, LEF unchanged; the hand-off | `runs/release_1.2.1.rst` |

`make release-1.0`, `make release-1.1`, `make release-1.2` and `make release-1.2.1` rebuild a release from its own commit. Each unpacks the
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
| `tests/command_boundary_tb.sv` | extra bench: sector period of back-to-back one-sector commands |
| `tests/port_harness.svh` | the extra benches' ports, clocks, DMA driver, status checker and reset |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS settings and the own stages, floorplan to hand-off views |
| `scripts/` | own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `views/` | the small hand-off views (LEF, Liberty, SDC), generated by `make views` and compared by the sign-off |
| `doc/` | specification, interface, integration notes, key-store map, review table |
| `runs/` | the run table and a record of each run that decided something |
