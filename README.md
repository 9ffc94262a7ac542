# rcd: read-channel detector

`rcd` is the read-channel detector of a disk drive controller SoC. It takes
two 6-bit ADC samples per clock from the analog front end, equalizes them
with a 14-tap two-way parallel FIR, recovers the sample timing with a
Mueller-Muller loop, detects the recorded bits with a 16-state radix-4
Viterbi detector and four SRAM banks of path memory, descrambles them and
delivers two bits per clock to the sector formatter. Firmware programs it
over an AXI4-Lite slave. The block is hardened flat in ASAP7 at 850 MHz with
four `fakeram_32x46` SRAMs, and as a 1.0 GHz speed grade of the same
function in the same outline and pins, whose current layout is revision B,
`rcd_1g_b`.

![Routed layout of revision B of the 1.0 GHz grade, 168.75 x 33.75 um, units coloured](doc/rcd_1g_b_layout.png)

The picture is the placement of the routed layout of revision B (release
1.5, run r34, commit `7d8a31a`), drawn by `make revb-picture` with each
unit in its own colour, the four SRAMs outlined, their four clock gates
ringed in red and the supply straps left out. The timing loop (cyan) sits
in its region at the north-west corner, beside the phase-code pins. The ADC and phase-code pins are on the west
(left) edge, the NRZ, AXI and scan outputs on the east edge. The 850 MHz
layout of release 1.1 (run r20, commit `37f3bdd`) is drawn the same way in
`doc/rcd_layout.png` by `make eco-picture`, and the grade of release 1.2
(run r23, commit `2acbe6b`) in `doc/rcd_1g_layout.png` by `make
grade-picture`, with the loop at the east end. Release 1.3 keeps every cell
of the 1.2 grade where that picture shows it, and only changes wires.

## Status

Release 1.5 is revision B of the 1.0 GHz grade with its power recovered
(Specification, section 16). Each path memory bank is clocked through a
clock gate of its own, which stays closed in the bank's held phase and in
a core reset, because the SRAM model charges its clock power on every edge
whatever its chip enable is (`eco/rcd_1_5.patch`, RTL only). Level,
outline, pins, function and registers are those of release 1.4, and
`ID[7:0]` still reads 4. The power plan was drawn from a breakdown of the
1.4 layout (`make power-breakdown`, r32) and trial layouts of each change
alone (r33), and reviewed before the layout (7 findings, `doc/design_review.rst`,
section 9); passing the write word to the writing bank alone saved a third
of the spread between layouts and was not taken. Its sign-off with
`--record` (r34, commit `7d8a31a`) gave `SIGNOFF PASS` with 29 checks:
power 23.17 mW at SS on the workload against revision B's limit of 24.0
mW (25.86 mW in 1.4), setup +69.1 ps and hold +5.3 ps. The 1.4 layout of
revision B, which never passed the release bars, is superseded. The AXI
outputs change later and the `axi_clk` window moved (Integration notes,
section 13).

Release 1.5 (tag `v1.5`) ran `make release` from a clean checkout of the
release candidate, commit `7d8a31a` (run r35, 178 minutes): the five
sign-offs with `--release` gave `SIGNOFF PASS` with nothing open (30, 30,
29, 30 and 30 checks), revision B's at 23.17 mW, and the five layouts'
DEFs came out byte for byte as released, revision B's as in r34. One step
failed, the proof of the 1.4 RTL against 1.3 (`make revb-rtl-diff`), which
had taken the 1.4 RTL from the 1.5 sources; commit `ad4de05` gives it its
own copy of the 1.4 sources, and it passed from a clean checkout of that
commit, on which `make release` was not run again. CI passed on both
commits. Nothing is open in `signoff/pending`.

Release 1.4 was revision B of the 1.0 GHz grade (Specification, section
15): the release 1.3 function laid out anew in the grade's outline and
pins, with the same abstract, and `ID[7:0]` at 4. Its plan places the
timing loop beside the phase-code pins (9.2 um from them, against 157.8 um
in the grade), sets `axi_clk` 28 ps after `clk` at FF so that the
configuration paths need no hold buffers, hangs the SRAM clock pins one
level higher, keeps the 366 spare cells fixed and untouched, and holds the
SRAM inputs to 8 ps. The routed repair added 22 hold buffers (359 in the
grade) and 307 remain in all (1,528). The plan was reviewed before its
layout (12 findings, `doc/design_review.rst`, section 8). Its sign-off
with `--record` (r30, commit `f865b95`) passed 28 checks, with setup +71.8
ps and hold +3.1 ps, and left one item open: the goal of the grade's
25.67 mW, which revision B misses at 25.85 mW after 15 layouts of the
plan (then in `signoff/pending`, release notes section 2.6). With that row open
its sign-off cannot pass with `--release`. The AXI port timing moved with
the later `axi_clk` (Integration notes, section 12.3).

Revision B's limits hold its power to 24.0 mW at SS on the workload
(`signoff/rcd_1g_b.limits.toml`), in place of that goal and its row in
`signoff/pending`.

Release 1.4 (tag `v1.4`) ran `make release` from a clean checkout of the
release candidate, commit `f865b95` (run r31, 171 minutes): the 1.0, 1.1,
1.0 GHz and 1.3 sign-offs with `--release` gave `SIGNOFF PASS` with nothing
open, the five layouts' DEFs came out byte for byte (1.0 to 1.3 as
released, revision B as in r30), and every step passed except revision B's
sign-off with `--release` (SIGNOFF FAIL, 29 checks passed), which the open
power goal fails. CI passed on the documents commit `4bee750`.

Release 1.3 corrects the 1.0 GHz grade of release 1.2 in its metal and via
layers alone (Specification, section 14). It adds `STATUS[2]`
`sync_found`, set when the sync-mark search finds its mark, and reads 3 in
`ID[7:0]`, the revision (Interface, section 4). Seven spare cells of the
grade's routed database, one of them a spare scan flop, are rewired on M2
to M7 from the map `eco/rcd_1_3.map`. No cell is added, removed, moved or
resized, and only the 22 changed nets are routed again. Its sources are
the 1.0 tree with `eco/rcd_1_1.patch` and `eco/rcd_1_3.patch` applied in
turn. The plan was reviewed before the database was touched (16 findings,
`doc/design_review.rst`, section 7). The earlier releases are unchanged:
release 1.0 is the frozen 850 MHz layout, release 1.1 (`SYNC.skip`) an
engineering change on it, and release 1.2 the 1.0 GHz grade `rcd_1g` laid
out anew from the 1.1 sources (Specification, sections 12 and 13). All
four are built and signed off side by side.

Release 1.3 (tag `v1.3`) passed `make release` from a clean checkout of
the release candidate, commit `812f10b` (run r27): the four whole
sign-offs with `--release` gave `SIGNOFF PASS` with nothing open (30, 30,
29 and 30 checks), and every other step passed on the four layouts. The
1.0, 1.1, 1.0 GHz and 1.3 layouts of that run are the files of r18, r20,
r23 and r26. CI passed on the same commit. Release 1.2 (tag `v1.2`, run r24
at `be855a1`), release 1.1 (tag `v1.1`, run r21 at `e0d5837`) and release
1.0 (tag `v1.0`, run r17 at `0bf07c8`) are unchanged.

| Item | 1.0 (`signoff/rcd.toml`) | 1.1 (`signoff/rcd_eco.toml`) | 1.0 GHz grade (`signoff/rcd_1g.toml`) | 1.3 correction (`signoff/rcd_1g_eco.toml`) | Revision B, 1.5 (`signoff/rcd_1g_b.toml`) |
|---|---|---|---|---|---|
| Sign-off | PASS with `--release`, r17, r21, r24, r27 | PASS with `--release`, r21, r24, r27 | PASS with `--record`, r23; PASS with `--release`, r24, r27 | PASS with `--record`, r26 at `16ff095`; PASS with `--release`, r27 | PASS with `--record`, r34 at `7d8a31a`; PASS with `--release`, r35 |
| Own checks | all pass | all pass on the changed layout | all pass on its layout | all pass on the corrected layout | all pass, with the plan's checks of clocks (SRAM clock slew too), loop region, spares and hold buffers, and the bank clock check in the bench |
| Equivalence, the team's check | routed netlist proved | changed netlist against the patched RTL | routed netlist against the release 1.1 RTL | corrected netlist against the release 1.3 RTL, and the spare map on the 1.2 netlist before the edit | routed netlist against the release 1.5 RTL; the 1.5 RTL against 1.4 undecided (bound bank clock check instead) |
| Views against the sign-off | within 0.6 ps | within 0.6 ps | within 0.6 ps | within 0.6 ps | within 0.6 ps |
| Abstract | | equal to 1.0 | equal to 1.1 | equal to the grade's | equal to the grade's |
| Frozen against the layout it corrects | | placement, clock tree, ports and pins | | base layers, M1 outside the changed nets, M8, M9, V7, V8, clock tree, ports and pins | |
| Open items | none in `signoff/pending` | none | none | none | none |

The release notes (`doc/release.rst`) list what was run and what was not,
with the known limitations of each release.

## Targets and results

Every target of the requirements is listed below with the measured figures
of the five layouts. Release 1.0 figures come from r15 at commit
`32212f7`, release 1.1 figures from r20 at `37f3bdd`, the grade's from r23
at `2acbe6b`, the correction's from r26 at `16ff095` and revision B's from
r34 at `7d8a31a`; the release runs reproduced each earlier layout byte for
byte.
Power and drop are at SS. The grade's limits are those of the 850 MHz
grade, with its clock, its SRAM power for the drop (1.42 mW) and a power
limit of 28.0 mW, and revision B's limits are the grade's with a power
limit of 24.0 mW.

| Target | Limit | 1.0 | 1.1 | 1.0 GHz grade | 1.3 correction | Revision B (1.5) |
|---|---|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 at 1,176 ps (1,000 ps for the grade) | +0.066 ns | +0.066 ns | +0.059 ns | +0.059 ns | +0.069 ns |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +0.018 ns SS, +0.012 ns FF | +0.013 ns SS, +0.011 ns FF | +0.046 ns SS, +0.012 ns FF | +0.046 ns SS, +0.012 ns FF | +0.013 ns SS, +0.005 ns FF |
| Scan shift mode at 100 MHz | slack >= 0 | setup +6.33 ns, hold +0.012 ns | setup +6.33 ns, hold +0.011 ns | setup +6.52 ns, hold +0.012 ns | setup +6.52 ns, hold +0.012 ns | setup +6.48 ns, hold +0.005 ns |
| Throughput | 2 bits per clock | 2.000 | 2.000 | 2.000 (2.0 Gb/s) | 2.000 (2.0 Gb/s) | 2.000 (2.0 Gb/s) |
| Sample to phase code | at most 12 clocks | 7 | 7 | 7 | 7 | 7 |
| Sample to decoded bit | constant, at most 144 clocks | 140, spread 0 | 140, spread 0 | 140, spread 0 | 140, spread 0 | 140, spread 0 |
| Sync mark with the previous read's bits | found at the read's own mark | found early (known limitation) | found at its own mark | as 1.1 | as 1.1, and `STATUS.sync_found` tells whether it was found | as 1.3 |
| Cells | about 48,000 (estimate) | 17,689 synthesized, 21,331 placed | 17,740 synthesized, 21,377 placed | 18,309 synthesized, 21,520 placed | 18,218 synthesized from the 1.3 RTL, the grade's 21,520 placed | 18,266 synthesized, 20,631 placed |
| Outline | 5:1, 54% start utilization, die at most 5,695.4 um2 | 168.75 x 33.75 um, 53.45% at start | the same outline | the same outline, 54.82% at start | the grade's outline and cells, none added, moved or resized | the grade's outline, 54.75% at start |
| Signal pins | none on the long edges | 31 west, 119 east | the same pins and order | the same pins as 1.1 | the same pins as 1.1 | the same pins as 1.1 |
| Layers | signals M1 to M7, M8 and M9 power | as required | as required | as required | as required, changes on M2 to M7 and V1 to V6 only | as required |
| Static IR drop | at most 3% per rail | 1.23% VDD, 1.39% VSS | 1.39% (worst rail) | 1.47% VDD, 1.59% VSS | 1.47% VDD, 1.59% VSS | 1.24% VDD, 1.30% VSS |
| Power on the workload at SS | 28.0 mW for the grade, 24.0 mW for revision B | 21.69 mW | 21.70 mW | 25.67 mW | 25.67 mW | 23.17 mW (25.86 mW in 1.4) |
| SLVT share | at most 25% of cells | 0% | 0% | 0% (LVT 19.1%) | 0% (LVT 19.1%) | 0% (LVT 26.4%) |
| Stage balance | within 150 ps of the slowest | 35.3 ps spread | 30.0 ps spread | 27.6 ps spread | 27.6 ps spread | 101.1 ps spread |
| Register fanout after placement | at most 16 sinks | 16 | 16 | 16 | 16 | 16 |
| Full scan, 8 chains | every flop shifts | 406 to 500 flops a chain | 407 to 509 flops a chain | 411 to 519 flops a chain | 411 to 519 flops a chain, the flag's flop shifting in chain 4 | 415 to 521 flops a chain |
| No control output unknown after reset | none | none from cycle 4 | none from cycle 4 | none from cycle 4 | none from cycle 4 | none from cycle 4 |
| DRC and LVS | clean | 0 markers beyond stock, LVS pass | the same | the same | the same | the same |
| Port-register clock spread | 5% of the period from the mean (58.8 ps, 50 ps for the grade) | 13.4 ps | 15.6 ps | 18.8 ps | 18.9 ps | 24.9 ps |
| Final netlist equal to the RTL | proved | sign-off `equiv` and `rtl`, the team's check | the same, against the patched RTL | the same, against the release 1.1 RTL | the same, against the 1.3 RTL, with the spare flop named as its register | the same, against the 1.5 RTL |
| Coverage | 90% of lines and branches | 99.6%, 99.4% | 99.6%, 99.4% | 99.6%, 99.4% | 99.6%, 99.4% | 99.6%, 99.4% |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20; the change's own 17 of 17 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20; the correction's own 23 of 23 | 30 of 30, 19 of 20; the 1.4 change's own 11 of 11, the 1.5 change's 12 of 12, the bank clock check's 4 of 4 |
| Spare cells | about 1% of the placed cell area | 384 cells, 32.7 um2 (1.03%) | 39 of the 320 spare gates used by the change | 366 cells with 39 scan flops, 43.1 um2 (1.3%) | 7 of the 366 spare cells used, 1 of them a flop | 366 cells with 39 scan flops, 43.1 um2, all free, fixed and RVT |

The worst setup paths are in the detector loop in all four layouts. The
worst hold endpoint at FF is the SRAM write data in 1.0, an AXI write-data
port path in 1.1 and a scan input of the equalizer in the grade and its
correction, beside the SRAM write data (+12.1 ps). The correction's new
logic keeps +188.6 ps of setup and +49.5 ps of hold at the flag register,
and +59.6 ps of hold from `clk` into the read data, above the grade's
margin of 42 ps between the clocks (r26). In revision B of release 1.5 the
worst setup path runs from the configuration copies into the branch
metrics (+69.1 ps; the detector loop in 1.4, +71.8 ps) and the worst hold
is at an AXI write-data input (+5.3 ps at FF, +3.1 ps at SS in 1.4), because `axi_clk` arrives
after `clk`; the paths between the clocks keep 45.0 and 37.8 ps of hold at
FF against their margins of 42 and 30 ps (r34). The SRAM figures rest on a typical-only
Liberty model and the specification's allowance for each SRAM, so power,
IR drop and every timing path through an SRAM are estimates.

## Building and testing

The test command is `make test`. It runs every testbench run on the RTL in
Verilator and in the four-state simulator. The other targets are:

| Target | Does |
|---|---|
| `make synth` | synthesis at SS, with the cell count in `build/rcd/synth/area.txt` |
| `make place`, `make final` | the 1.0 layout flow to placement (with the spare cells), or through routing and the repair stage to GDS |
| `make views` | GDS, LEF, netlist, SPEF, SS and FF Liberty and SDC of 1.0 in `build/rcd/views` |
| `make compare-views`, `make check-views-sdc` | the views read back against the sign-off, and the hand-off SDC against the project's constraints |
| `make signoff` | the five layouts (1.0, the 1.1 change, the 1.0 GHz grade, its 1.3 correction and its revision B) from a clean checkout, their views, the five whole sign-offs and the own checks on each (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | every result of the five from a clean checkout: the benches, the changes' mutants, the sign-offs with the release bars, the own checks, the proofs, the views and SDC comparisons, the abstract comparisons, the timing excerpts, the power tables, the port timing and the earlier layouts' DEFs against their released hashes (`make check-layout-hashes`) |
| `make checks check-floorplan` | the project's own checks on the 1.0 layout |
| `make timing-excerpt` | worst paths, path groups and clock trees of the last whole 1.0 sign-off |
| `make equiv-synth`, `make equiv-gpl`, `make equiv-place`, `make equiv-route` | the 1.0 netlists against the RTL, those with register copies through the netlist before the copies |
| `make eco-src`, `make eco-test` | the 1.0 sources with `eco/rcd_1_1.patch` applied in `build/rcd_eco/src`, and their bench in both simulators |
| `make eco-final` | release 1.1 on the routed 1.0 layout: synthesis of the copy, the change list, the changed layout with its report `build/rcd_eco/eco_report.txt`, its DEF, GDS and netlist |
| `make eco-signoff` | the change, its views, its whole sign-off and the own checks on its layout |
| `make eco-equiv`, `make eco-mutants` | the changed netlist against the patched RTL, and the mutants of every changed RTL line against the patched bench |
| `make eco-views`, `make eco-compare-views`, `make eco-check-views-sdc`, `make eco-checks` | the views, their comparisons and the own checks of the changed layout, which they only read |
| `make eco-compare-lef` | the abstract of 1.1 against that of 1.0, in outline, pins and supply pins |
| `make eco-timing-excerpt`, `make eco-changed-paths` | the timing excerpt of the change's sign-off, and the worst slacks of the changed logic in both sign-offs |
| `make eco-selftest` | the change list between the 1.0 layout and its own synthesis, which must be empty |
| `make picture`, `make eco-picture` | the layout picture `doc/rcd_layout.png` of 1.0 or of 1.1 |
| `make grade-final`, `make grade-views` | the 1.0 GHz grade's layout from the release 1.1 sources in `build/rcd_1g`, and its views |
| `make grade-signoff` | the grade's layout, views, whole sign-off and the own checks on its layout |
| `make grade-TARGET` | any target above for the grade (`make GRADE=1g TARGET`), such as `grade-test`, `grade-checks`, `grade-equiv-route`, `grade-compare-views`, `grade-timing-excerpt`, `grade-picture` (`doc/rcd_1g_layout.png`) |
| `make grade-compare-lef` | the grade's abstract against that of 1.1 |
| `make metal-src`, `make metal-test`, `make metal-mutants` | the release 1.3 sources (both patches) in `build/rcd_13/src`, their bench in both simulators at the grade's clock, and the mutants of every changed RTL line |
| `make metal-map-check` | the spare map `eco/rcd_1_3.map` applied to the grade's routed 1.2 netlist and proved equal to the 1.3 RTL, before the database is touched |
| `make metal-final`, `make metal-timing` | release 1.3 on the grade's routed database in `build/rcd_1g_eco`: the map applied, only the changed nets routed with every other wire held, the checks of the correction and its report `metal_report.txt`, the final DEF, netlist and GDS; and the changed logic's slacks against 1.2 |
| `make metal-signoff` | the correction, its views, its whole sign-off and the own checks on its layout |
| `make metal-equiv`, `make metal-views`, `make metal-compare-views`, `make metal-check-views-sdc`, `make metal-checks`, `make metal-compare-lef` | the corrected netlist against the 1.3 RTL, the views, their comparisons, the own checks, and the abstract against the grade's |
| `make metal-timing-excerpt`, `make metal-changed-paths`, `make metal-power-table` | the timing excerpt of the correction's sign-off, the worst slacks of the changed logic in the 1.2 and 1.3 sign-offs, and the power table |
| `make eco-power-table`, `make grade-power-table` | the workload power of 1.1 or of the grade at SS, TT and FF, with leakage by threshold flavour |
| `make grade-vt-units` | the threshold flavours of the grade's routed netlist by unit |
| `make pin-placement` | the grade's pin file `flow/rcd_pins.txt`, from the routed 1.0 layout |
| `make revb-src`, `make revb-test`, `make revb-test-old`, `make revb-mutants`, `make revb-rtl-diff` | the release 1.5 sources (four patches) in `build/rcd_15/src`, their bench in both simulators with the bank clock check bound in, the bench on the 1.3 RTL (fails only in the ID reads), the mutants of the 1.4 change, and the 1.4 RTL against the 1.3 RTL |
| `make revb-mutants-1-5`, `make revb-bank-check-mutants` | the mutants of every RTL line that release 1.5 changed, and the four mutants that the bank clock check must stop with its own message |
| `make power-breakdown`, `make revb-power-breakdown` | sign-off's power run by class and by unit for any level, two runs side by side, failing unless the classes add up to sign-off's total |
| `make revb-final`, `make revb-signoff` | revision B's layout in `build/rcd_1g_b`, and its views, whole sign-off and own checks, with the plan's checks of the clock offset and margins, the loop region, the spares and the hold buffers |
| `make revb-TARGET` | any target above for revision B (`make GRADE=1g_b TARGET`), such as `revb-equiv-route`, `revb-compare-views`, `revb-compare-lef`, `revb-port-timing`, `revb-power-table`, `revb-picture` (`doc/rcd_1g_b_layout.png`) |
| `make clock-offset`, `make hold-classes`, `make loop-distance` | clock arrivals and the paths between the clocks against a shift of either tree, hold buffers by class, and the timing loop's distance from its pins, for any level |

`build/` may be a link to a folder elsewhere. CI runs `.ci/run`.

The project needs the `signoff` command, Verilator, OpenROAD (pictures and
timing models), KLayout (the GDS merge), Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Synthesis, place and route,
four-state simulation and equivalence use the team's tools, which
`tools/README.rst` lists with their versions and the steps they run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file |
| `eco/` | the release 1.1, 1.3, 1.4 and 1.5 patches, the bench targets and mutants of revision B, the change list and layout scripts of the 1.1 change, the spare map and metal-only layout scripts of the 1.3 correction, the mutants of both |
| `tb/`, `tests/cases/` | the testbench, its SRAM and clock-gate models, and the generated cases |
| `model/` | the cycle-exact reference model and the case generator |
| `constraints/` | SDC of the `func` and `shift` modes, and the grade's `func` mode |
| `flow/` | one script per layout stage, the views, the grade's settings and pin file, and the targets that run the 1.1 and 1.3 layouts' views and checks |
| `scripts/` | the own checks, the views comparison, the timing excerpt and the power table |
| `tests/` | the bank clock check bound into the path memory and its unit bench; under `tests/faults/`, bad inputs that sign-off plants to see each own check fail |
| `signoff/` | the sign-off configurations of 1.0, of the 1.1 change, of the 1.0 GHz grade, of its 1.3 correction and of revision B, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | the table of runs and a record of each that decided something |
| `tools/` | everything that names the team's tools |
