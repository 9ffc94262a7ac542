# rcd: read-channel detector

`rcd` is the read-channel detector of a disk drive controller SoC. It takes
two 6-bit ADC samples per clock from the analog front end, equalizes them
with a 14-tap two-way parallel FIR, recovers the sample timing with a
Mueller-Muller loop, detects the recorded bits with a 16-state radix-4
Viterbi detector and four SRAM banks of path memory, descrambles them and
delivers two bits per clock to the sector formatter. Firmware programs it
over an AXI4-Lite slave. The block is hardened flat in ASAP7 at 850 MHz with
four `fakeram_32x46` SRAMs.

![Routed layout, 168.75 x 33.75 um, units coloured](doc/rcd_layout.png)

The picture is the placement of the routed layout of run r15 (commit
`32212f7`), drawn by `make picture` with each unit in its own colour, the
four SRAMs outlined and the supply straps left out. The ADC and phase-code
pins are on the west (left) edge, the NRZ, AXI and scan outputs on the east
edge.

## Status

The block is signed off. `make signoff` from a clean checkout of commit
`32212f7` (run r15) built the layout from synthesis to GDS, wrote the
hand-off views and gave `SIGNOFF PASS` with 29 checks passed, and recorded
its figures. The project's own checks all passed on the same layout, and
each of them failed inside the sign-off on the bad input that it plants.
Release 1.0 (tag `v1.0`) passed `make release` from a clean checkout of
the release candidate, commit `0bf07c8` (run r17): the whole sign-off with
`--release` gave `SIGNOFF PASS` with 30 checks and nothing open, and every
other step passed on the same layout as r15. CI passed on the same commit.
The release notes (`doc/release.rst`) list what was run and what was not.

| Item | State |
|---|---|
| Sign-off (`signoff run signoff/rcd.toml`) | PASS with `--release`, r17 at `0bf07c8`; PASS with `--record`, r15 at `32212f7` |
| Own checks (`make checks check-floorplan`) | all pass, r15 and r17 |
| Faults of the own checks inside sign-off | 8 of 8 caught, r15 and r17 |
| Equivalence of the routed netlist (`make equiv-route`) | proved, r15 and r17 |
| Views against the sign-off (`make compare-views`) | within 0.6 ps, r15 and r17 |
| RTL freeze | `978e113` (second freeze). First freeze `901d63b` |
| Outline | die 168.75 x 33.75 um (5,695.3 um2), held by the locked limits |
| Open items | none in `signoff/pending` |

Three changes to the layout came after the second freeze's sign-off:

* The four SRAM clock buffers had all hung on one register feed net, which
  raised the `clk` skew from 20.7 to 30.5 ps. Each SRAM group now hangs
  below a copy of the feed buffer (r13).
* 32 groups of spare gates, 1% of the cell area, are placed by region of
  the data flow for metal-only corrections. They hold no flops, because
  every flop of the block is a scan flop in the chains (r14).
* A stage after routing repairs timing and slew on the extracted wires and
  reroutes incrementally. It found nothing to repair in r15 (r14).

## Targets and results

Every target of the requirements is listed below with the measured figure
and the run that gave it. Runs are described in `runs/`. All figures come
from r15 at commit `32212f7`, power and drop from its run at SS, and the
release run r17 at `0bf07c8` reproduced them on the same layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 | +0.066 ns (func SS) | r15 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +0.012 ns (worst, FF), +0.018 ns at SS | r15 |
| Scan shift mode at 100 MHz | slack >= 0 | setup +6.33 ns, hold +0.012 ns | r15 |
| Throughput | 2 bits per clock | 2.000 | r15, bench `workload` |
| Sample to phase code | at most 12 clocks | 7 | r15, bench `workload` |
| Sample to decoded bit | constant, at most 144 clocks | 140, spread 0 | r15, bench `workload` |
| Main tap at index 6 and 8 | at most 144 clocks | 143 and 144 | r15, bench `main_tap6`, `main_tap8` |
| Cells | about 48,000 (estimate) | 17,689 synthesized (Specification, section 11.1), 21,331 placed with 384 spares | r15 |
| Outline | 5:1, 54% start utilization, die at most 5,695.4 um2 | 168.75 x 33.75 um die, 53.45% at start, 66.1% routed | r15 |
| Signal pins | none on the long edges | 31 west, 119 east | r15 floorplan check |
| Layers | signals M1 to M7, M8 and M9 power | as required | r15 routing check |
| Static IR drop | at most 3% per rail | 1.23% VDD, 1.39% VSS (SS) | r15 |
| SLVT share | at most 25% of cells | 0% | r15 `slvt-share` |
| Stage balance | within 150 ps of the slowest | 35.3 ps spread | r15 `stage-balance` |
| Register fanout after placement | at most 16 sinks | 16 | r15 `fanout` |
| Full scan, 8 chains | every flop shifts | 406 to 500 flops a chain | r15 `scan-shift` |
| No control output unknown after reset | none | none from cycle 4 | r15 `xcheck` |
| DRC and LVS | clean | 0 markers beyond stock, LVS pass | r15 |
| Port-register clock spread | 5% of the period from the mean (58.8 ps for `clk`) | 13.4 ps | r15 |
| Final netlist equal to the RTL | proved | sign-off `equiv` and `rtl` pass; the team's check proves it through the netlist before the copies | r15 |
| Coverage | 90% of lines and branches | 99.6%, 99.4% | r15 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | r15 |
| Spare cells | about 1% of the placed cell area | 384 cells, 32.7 um2 (1.03%) | r15 |

The worst setup paths are in the detector loop, and the worst hold
endpoints are the path memory's SRAM write data at FF and the AXI write
data at SS (r15, section 3). Power on the workload run is 21.7 mW at SS
(r15), of which 14.5 mW is the four SRAMs. The SRAM figures rest on a
typical-only Liberty model and 1.2 mW for each SRAM, so power, IR drop and
every timing path through an SRAM are estimates.

## Building and testing

The test command is `make test`. It runs every testbench run on the RTL in
Verilator and in the four-state simulator. The other targets are:

| Target | Does |
|---|---|
| `make synth` | synthesis at SS, with the cell count in `build/rcd/synth/area.txt` |
| `make place`, `make final` | the layout flow to placement (with the spare cells), or through routing and the ECO stage to GDS |
| `make views` | GDS, LEF, netlist, SPEF, SS and FF Liberty and SDC in `build/rcd/views` |
| `make compare-views` | the views read back and compared with the sign-off of the same layout |
| `make check-views-sdc` | the hand-off SDC read alone and its port slacks compared with those of the project's constraints |
| `make picture` | the layout picture `doc/rcd_layout.png` from the final layout |
| `make signoff` | the layout from a clean checkout, the views, the whole sign-off and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make timing-excerpt` | worst paths, path groups and clock trees of the last whole sign-off, for its run record |
| `make release` | every result from a clean checkout: the testbench, the sign-off with the release bars, the own checks, the proof of the routed netlist, the views comparison, the hand-off SDC check and the timing excerpt |
| `make checks check-floorplan` | the project's own checks on the current layout |
| `make eco-views`, `make eco-compare-views`, `make eco-check-views-sdc`, `make eco-checks` | the views, their comparisons and the own checks of the ECO layout in `build/rcd_eco`, which they only read |
| `make eco-compare-lef` | the ECO layout's abstract against the 1.0 one, in outline, pins and supply pins |
| `make equiv-synth`, `make equiv-gpl` | the synthesized netlist, or the one at the end of global placement, against the RTL |
| `make equiv-place`, `make equiv-route` | the placed or routed netlist, with its register copies, against the netlist before the copies, after that netlist against the RTL |
| `make eco-final`, `make eco-equiv` | release 1.1 on the routed 1.0 layout: the patched copy in `build/rcd_eco/src`, its synthesis, the change list, the changed layout with its report `build/rcd_eco/eco_report.txt`, its DEF, GDS and netlist, and their proof against the patched RTL |
| `make eco-selftest` | the change list between the 1.0 layout and its own synthesis, which must be empty |

`build/` may be a link to a folder elsewhere. CI runs `.ci/run`.

The project needs the `signoff` command, Verilator, OpenROAD (pictures and
timing models), KLayout (the GDS merge), Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Synthesis, place and route,
four-state simulation and equivalence use the team's tools, which
`tools/README.rst` lists with their versions and the steps they run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | the testbench, its SRAM and clock-gate models, and the generated cases |
| `model/` | the cycle-exact reference model and the case generator |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | one script per layout stage, and the views |
| `scripts/` | the own checks, the views comparison and the timing excerpt |
| `tests/faults/` | bad inputs that sign-off plants to see each own check fail |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | the table of runs and a record of each that decided something |
| `tools/` | everything that names the team's tools |
