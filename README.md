# rcd: read-channel detector

`rcd` is the read-channel detector of a disk drive controller SoC. It takes
two 6-bit ADC samples per clock from the analog front end, equalizes them
with a 14-tap two-way parallel FIR, recovers the sample timing with a
Mueller-Muller loop, detects the recorded bits with a 16-state radix-4
Viterbi detector and four SRAM banks of path memory, descrambles them and
delivers two bits per clock to the sector formatter. Firmware programs it
over an AXI4-Lite slave. The block is hardened flat in ASAP7 at 850 MHz with
four `fakeram_32x46` SRAMs.

![Routed layout of release 1.1, 168.75 x 33.75 um, units coloured](doc/rcd_layout.png)

The picture is the placement of the routed layout of release 1.1 (run r20,
commit `37f3bdd`), drawn by `make eco-picture` with each unit in its own
colour, the four SRAMs outlined and the supply straps left out. The cells
of the 1.1 change are grey, among the other logic. The ADC and phase-code
pins are on the west (left) edge, the NRZ, AXI and scan outputs on the east
edge.

## Status

Release 1.1 adds the register field `SYNC.skip`, which keeps the previous
read's bits out of the sync-mark search (Specification, section 7.2). It is
an engineering change on the routed database of release 1.0: the 1.0 RTL,
constraints and flow scripts are unchanged, `eco/rcd_1_1.patch` holds the
RTL, model, cases and testbench of 1.1, and `eco/` the scripts that make the
change in the layout. Both releases are built and signed off side by side.

Release 1.1 (tag `v1.1`) passed `make release` from a clean checkout of
the release candidate, commit `e0d5837` (run r21): both whole sign-offs
with `--release` gave `SIGNOFF PASS` with 30 checks and nothing open, and
every other step passed on both layouts. The 1.0 layout of that run is the
same file as that of r15, and the 1.1 layout the same as that of r20. CI
passed on the same commit. Release 1.0 (tag `v1.0`, run r17) is unchanged.
Nothing is open in `signoff/pending`.

| Item | Release 1.0 (`signoff/rcd.toml`) | Release 1.1 (`signoff/rcd_eco.toml`) |
|---|---|---|
| Sign-off | PASS, r18 at `76da504`; PASS with `--release`, r17 and r21 | PASS with `--record`, r20 at `37f3bdd`; PASS with `--release`, r21 |
| Own checks | all pass, r18 and r21 | all pass on the changed layout, r20 and r21 |
| Equivalence, the team's check | routed netlist proved (`make equiv-route`) | changed netlist proved against the patched RTL (`make eco-equiv`) |
| Views against the sign-off | within 0.6 ps | within 0.6 ps; abstract equal to 1.0 in outline, pins and supply pins |
| Hand-off SDC | stand-alone, port slacks equal to the project's constraints | the same |
| Frozen against 1.0 | | ports, pins, pin order, outline, placement and clock tree kept, with 13 new sinks and 52 removed gates listed |
| Open items | none in `signoff/pending` | none in `signoff/pending` |

The design review of the change (`doc/design_review.rst`, section 5) found
nine faults in its plan, which were fixed before the RTL patch. The bench
parts of 1.1 were written from the changed specification first and fail
on the 1.0 RTL (r18). The change took 39 spare gates, added 64 gates, 13
scan flops, 5 port buffers and 16 repair buffers, and removed 52 gates; no
1.0 cell moved or changed size (r20). The release notes
(`doc/release.rst`) list what was run and what was not.

## Targets and results

Every target of the requirements is listed below with the measured figures
of both releases. Release 1.0 figures come from r15 at commit `32212f7`,
which r18 reproduced on the same layout at `76da504`. Release 1.1 figures
come from r20 at `37f3bdd`. Power and drop are at SS.

| Target | Limit | 1.0 | 1.1 | Run |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 | +0.066 ns | +0.066 ns | r15, r20 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +0.018 ns SS, +0.012 ns FF | +0.013 ns SS, +0.011 ns FF | r15, r20 |
| Scan shift mode at 100 MHz | slack >= 0 | setup +6.33 ns, hold +0.012 ns | setup +6.33 ns, hold +0.011 ns | r15, r20 |
| Throughput | 2 bits per clock | 2.000 | 2.000 | bench `workload` |
| Sample to phase code | at most 12 clocks | 7 | 7 | bench `workload` |
| Sample to decoded bit | constant, at most 144 clocks | 140, spread 0 | 140, spread 0 | bench `workload` |
| Main tap at index 6 and 8 | at most 144 clocks | 143 and 144 | 143 and 144 | bench `main_tap6`, `main_tap8` |
| Sync mark with the previous read's bits | found at the read's own mark | found early (known limitation) | found at its own mark, main taps 6, 7, 8 to 2, and 13 | bench `sync_skip`, r18 |
| Cells | about 48,000 (estimate) | 17,689 synthesized, 21,331 placed | 17,740 synthesized, 21,377 placed | r15, r20 |
| Outline | 5:1, 54% start utilization, die at most 5,695.4 um2 | 168.75 x 33.75 um, 53.45% at start, 66.1% routed | the same outline, 66.3% routed | r15, r20 |
| Signal pins | none on the long edges | 31 west, 119 east | the same pins and order | floorplan check, `eco-compare-lef` |
| Layers | signals M1 to M7, M8 and M9 power | as required | as required | routing check |
| Static IR drop | at most 3% per rail | 1.23% VDD, 1.39% VSS | 1.39% (worst rail) | r15, r20 |
| SLVT share | at most 25% of cells | 0% | 0% | `slvt-share` |
| Stage balance | within 150 ps of the slowest | 35.3 ps spread (32.6 ps on the repair stage's new parasitics, r21) | 30.0 ps spread | `stage-balance` |
| Register fanout after placement | at most 16 sinks | 16 | 16 | `fanout` |
| Full scan, 8 chains | every flop shifts | 406 to 500 flops a chain | 407 to 509 flops a chain | `scan-shift` |
| No control output unknown after reset | none | none from cycle 4 | none from cycle 4 | `xcheck` |
| DRC and LVS | clean | 0 markers beyond stock, LVS pass | the same | r15, r20 |
| Port-register clock spread | 5% of the period from the mean (58.8 ps for `clk`) | 13.4 ps | 15.6 ps | r15, r20 |
| Final netlist equal to the RTL | proved | sign-off `equiv` and `rtl`, the team's check | the same, against the patched RTL | r15, r20 |
| Coverage | 90% of lines and branches | 99.6%, 99.4% | 99.6%, 99.4% | r15, r20 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20; the change's own 17 of 17 | r15, r20 |
| Spare cells | about 1% of the placed cell area | 384 cells, 32.7 um2 (1.03%) | 39 of the 320 spare gates used by the change | r15, r20 |

The worst setup paths are in the detector loop in both releases. The worst
hold endpoint at FF is the SRAM write data in 1.0 and an AXI write-data
port path in 1.1, whose clock leaf took the new flops (r20). Power on the
workload run is 21.7 mW at SS, of which 14.5 mW is the four SRAMs. The SRAM
figures rest on a typical-only Liberty model and 1.2 mW for each SRAM, so
power, IR drop and every timing path through an SRAM are estimates.

## Building and testing

The test command is `make test`. It runs every testbench run on the RTL in
Verilator and in the four-state simulator. The other targets are:

| Target | Does |
|---|---|
| `make synth` | synthesis at SS, with the cell count in `build/rcd/synth/area.txt` |
| `make place`, `make final` | the 1.0 layout flow to placement (with the spare cells), or through routing and the repair stage to GDS |
| `make views` | GDS, LEF, netlist, SPEF, SS and FF Liberty and SDC of 1.0 in `build/rcd/views` |
| `make compare-views`, `make check-views-sdc` | the views read back against the sign-off, and the hand-off SDC against the project's constraints |
| `make signoff` | both layouts from a clean checkout, their views, both whole sign-offs and the own checks on both (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | every result of both releases from a clean checkout: both benches, the change's mutants, both sign-offs with the release bars, the own checks, both proofs, the views and SDC comparisons, the abstract comparison and the timing excerpts |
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
| `eco/` | the release 1.1 patch, the change list and layout scripts of the change, its mutants |
| `tb/`, `tests/cases/` | the testbench, its SRAM and clock-gate models, and the generated cases |
| `model/` | the cycle-exact reference model and the case generator |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | one script per layout stage, and the views |
| `scripts/` | the own checks, the views comparison and the timing excerpt |
| `tests/faults/` | bad inputs that sign-off plants to see each own check fail |
| `signoff/` | the sign-off configurations of 1.0 and of the 1.1 change, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | the table of runs and a record of each that decided something |
| `tools/` | everything that names the team's tools |
