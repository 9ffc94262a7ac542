# rcd: read-channel detector

`rcd` is the read-channel detector of a disk drive controller SoC. It takes
two 6-bit ADC samples per clock from the analog front end, equalizes them
with a 14-tap two-way parallel FIR, recovers the sample timing with a
Mueller-Muller loop, detects the recorded bits with a 16-state radix-4
Viterbi detector and four SRAM banks of path memory, descrambles them and
delivers two bits per clock to the sector formatter. Firmware programs it
over an AXI4-Lite slave. The block is hardened flat in ASAP7 at 850 MHz with
four `fakeram_32x46` SRAMs, and as a 1.0 GHz speed grade of the same
function. The grade's current layout is revision C, `rcd_1g_c`, in an
outline of 155.25 x 31.05 um, 15% smaller than that of the earlier layouts.
The ADC and phase-code pins are on the west (left) edge, the NRZ, AXI and
scan outputs on the east edge.

![Routed layout of revision C of the 1.0 GHz grade, 155.25 x 31.05 um, units coloured](doc/rcd_1g_c_layout.png)

The picture shows the routed layout of revision C from run r38 at commit
`07b7425` (`make revc-picture`), with each unit in its own colour, the four
SRAMs outlined on the core's lower edge, their clock gates ringed in red
and the timing loop (cyan) at the north-west corner beside the phase-code
pins.

## Status

Release 1.6 is revision C of the 1.0 GHz grade (Specification, section
17): the release 1.5 function of revision B laid out anew at 65% start
utilization in an outline of the same shape and pin sides, with the die at
4,820.5 um2 against revision B's 5,695.3 um2 and the limit of 4,850 um2.
Its sign-off with `--record` (r38, commit `07b7425`) gave `SIGNOFF PASS`
with 29 checks, at 23.07 mW on the workload at SS against the limit of
24.0 mW. The release run r39 from a clean checkout of the candidate
`3766a14` gave `SIGNOFF PASS` with `--release` on all six layouts, with
every step passing and the six DEFs byte for byte as released. Nothing is
open in `signoff/pending`. The equivalence checker did not decide the
release 1.5 RTL against 1.4 (r38), so the bound bank clock check stands in
for that proof. CI holds revision C to its own sign-off configuration
through placement (r40). No source, constraint or layout script of a
released layout has changed since release 1.6.

The figures below come from r15 at `32212f7` (release 1.0) and r38 at
`07b7425` (revision C). The Release notes give the history of each release
with what was run and what was not (sections 1 to 7), and the figures of
every layout (section 9).

## Targets and results

Every target of the requirements is listed below. Power and drop are at
SS. The grade's limits are those of the 850 MHz grade, with its clock, its
SRAM power for the drop (1.42 mW) and a power limit of 28.0 mW, and
revision C's limits are the grade's with a power limit of 24.0 mW and the
die at most 4,850 um2. The SRAM figures rest on a typical-only Liberty model and the specification's
allowance for each SRAM, so power, IR drop and every timing path through an
SRAM are estimates.

| Target | Limit | Release 1.0, 850 MHz (r15, `32212f7`) | Current revision: revision C, release 1.6 (r38, `07b7425`) |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 at 1,176 ps (1,000 ps for the grade) | +0.066 ns | +0.068 ns |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +0.018 ns SS, +0.012 ns FF | +0.013 ns SS, +0.007 ns FF |
| Scan shift mode at 100 MHz | slack >= 0 | setup +6.33 ns, hold +0.012 ns | setup +6.47 ns, hold +0.007 ns |
| Throughput | 2 bits per clock | 2.000 | 2.000 (2.0 Gb/s) |
| Sample to phase code | at most 12 clocks | 7 | 7 |
| Sample to decoded bit | constant, at most 144 clocks | 140, spread 0 | 140, spread 0 |
| Sync mark with the previous read's bits | found at the read's own mark | found early (known limitation) | found at its own mark, and `STATUS.sync_found` tells whether it was found |
| Cells | about 48,000 (estimate) | 17,689 synthesized, 21,331 placed | 18,266 synthesized, 20,439 placed |
| Outline | 5:1, 54% start utilization, die at most 5,695.4 um2 (4,850 um2 for revision C) | 168.75 x 33.75 um, 53.45% at start | 155.25 x 31.05 um, 4,820.5 um2, 65.15% at start |
| Signal pins | none on the long edges | 31 west, 119 east | 31 west, 119 east, in the order and layers of 1.0 |
| Layers | signals M1 to M7, M8 and M9 power | as required | as required |
| Static IR drop | at most 3% per rail | 1.23% VDD, 1.39% VSS | 1.65% VDD, 1.57% VSS |
| Power on the workload at SS | 28.0 mW for the grade, 24.0 mW for revisions B and C | 21.69 mW | 23.07 mW |
| SLVT share | at most 25% of cells | 0% | 0% (LVT 22.6%) |
| Stage balance | within 150 ps of the slowest | 35.3 ps spread | 113.9 ps spread |
| Register fanout after placement | at most 16 sinks | 16 | 15 |
| Full scan, 8 chains | every flop shifts | 406 to 500 flops a chain | 415 to 521 flops a chain |
| No control output unknown after reset | none | none from cycle 4 | none from cycle 4 |
| DRC and LVS | clean | 0 markers beyond stock, LVS pass | 0 markers beyond stock, LVS pass |
| Port-register clock spread | 5% of the period from the mean (58.8 ps, 50 ps for the grade) | 13.4 ps | 20.3 ps |
| Final netlist equal to the RTL | proved | sign-off `equiv` and `rtl`, the team's check | the same, against the 1.5 RTL |
| Coverage | 90% of lines and branches | 99.6%, 99.4% | 99.6%, 99.4% |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Spare cells | about 1% of the placed cell area | 384 cells, 32.7 um2 (1.03%) | 366 cells with 39 scan flops, 43.1 um2, all free, fixed and RVT |

## Releases

Each release ran `make release` from a clean checkout of the release
candidate given below, with the earlier layouts built and signed off beside
it. Its tag is on the commit that adds the release's documents.

| Release | Level | Tag | Commit | Release run | Verdict |
|---|---|---|---|---|---|
| 1.0 | `rcd` | `v1.0` | `0bf07c8` | r17 | every step passed |
| 1.1 | `rcd_eco` | `v1.1` | `e0d5837` | r21 | every step passed |
| 1.2 | `rcd_1g` | `v1.2` | `be855a1` | r24 | every step passed |
| 1.3 | `rcd_1g_eco` | `v1.3` | `812f10b` | r27 | every step passed |
| 1.4 | `rcd_1g_b` | `v1.4` | `f865b95` | r31 | every step passed except revision B's sign-off with `--release`, which the open power goal failed |
| 1.5 | `rcd_1g_b` | `v1.5` | `7d8a31a` | r35 | every step passed except `make revb-rtl-diff`, which was mended in `ad4de05` and passed alone there (`make release` was not run again) |
| 1.6 | `rcd_1g_c` | `v1.6` | `3766a14` | r39 | every step passed |

## Building and testing

The test command is `make test`. It runs every testbench run on the RTL in
Verilator and in the four-state simulator. CI runs `.ci/run`, which passed
in 605 s on `cacd4a5` (r40). It runs the lock, design and bench checks of
every level, and places 1.0 and revision C with coverage, mutants, the
proof at global placement and the early sign-off, each against the level's
own configuration. The main build targets are listed below, and all of
them in the Release notes, section 10. `build/` may be a link to a folder
elsewhere.

| Target | Does |
|---|---|
| `make synth` | synthesis of release 1.0 at SS, with the cell count in `build/rcd/synth/area.txt` |
| `make final` | the 1.0 layout through routing and the repair stage to GDS |
| `make views` | GDS, LEF, netlist, SPEF, SS and FF Liberty and SDC of 1.0 in `build/rcd/views` |
| `make checks` | the project's own checks on the 1.0 layout |
| `make signoff` | every released layout from a clean checkout, with its views, whole sign-off and own checks |
| `make release` | every result of every released layout from a clean checkout, with the sign-offs under the release bars and the earlier layouts' DEFs against their released hashes |
| `make eco-TARGET`, `make grade-TARGET`, `make metal-TARGET`, `make revb-TARGET`, `make revc-TARGET` | the target for release 1.1, the 1.0 GHz grade, release 1.3, revision B or revision C, such as `make revb-final` |

The project needs the `signoff` command, Verilator, OpenROAD (pictures and
timing models), KLayout (the GDS merge), Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. A layout is signed off only when it
gives `SIGNOFF PASS`. Synthesis, place and route, four-state simulation and
equivalence use the team's tools, which `tools/README.rst` lists with their
versions and the steps they run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file |
| `eco/` | the release 1.1, 1.3, 1.4 and 1.5 patches (revision C takes the 1.5 sources), the bench targets and mutants of revision B, the change list and layout scripts of the 1.1 change, the spare map and metal-only layout scripts of the 1.3 correction, the mutants of both |
| `tb/`, `tests/cases/` | the testbench, its SRAM and clock-gate models, and the generated cases |
| `model/` | the cycle-exact reference model and the case generator |
| `constraints/` | SDC of the `func` and `shift` modes, and the grade's `func` mode |
| `flow/` | one script per layout stage, the views, the settings and pin files of the grade and its revisions, and the targets that run the 1.1 and 1.3 layouts' views and checks |
| `scripts/` | the own checks, the views comparison, the timing excerpt and the power table |
| `tests/` | the bank clock check bound into the path memory and its unit bench; under `tests/faults/`, bad inputs that sign-off plants to see each own check fail |
| `signoff/` | the sign-off configurations of 1.0, of the 1.1 change, of the 1.0 GHz grade, of its 1.3 correction, of revision B and of revision C (`rcd_1g_c`), the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | the table of runs and a record of each that decided something |
| `tools/` | everything that names the team's tools |
