# rcd: read-channel detector

`rcd` is the read-channel detector of a disk drive controller SoC. It takes
two 6-bit ADC samples per clock from the analog front end, equalizes them
with a 14-tap two-way parallel FIR, recovers the sample timing with a
Mueller-Muller loop, detects the recorded bits with a 16-state radix-4
Viterbi detector and four SRAM banks of path memory, descrambles them and
delivers two bits per clock to the sector formatter. Firmware programs it
over an AXI4-Lite slave. The block is hardened flat in ASAP7 at 850 MHz with
four `fakeram_32x46` SRAMs.

![Routed layout, 168.75 x 33.75 um](doc/rcd_layout.png)

The picture is the routed layout of run r10 (commit `3a50ffd`), drawn by
`make picture` with the supply straps left out. The ADC and phase-code pins
are on the west (left) edge, the NRZ, AXI and scan outputs on the east edge.

## Status

The block is signed off. `make signoff` from a clean checkout of commit
`ccc6708` (run r12) built the layout from synthesis to GDS, wrote the
hand-off views and gave `SIGNOFF PASS` with 29 checks passed, and the
project's own checks all passed on the same layout. Its figures equal those
of r10 (commit `3a50ffd`), which recorded them and which the table below
cites. Two bench parts added afterwards passed the sign-off's bench,
coverage, mutant and gate-level checks on the same layout (r12). The team's equivalence check proves the routed
netlist equal to the RTL through the netlist before the register copies
(r11), for every power-up in which each copy holds its original's value.
The block is one flat level, so sign-off's own timing is the flat timing and
there is no separate flat-timing step.

A second reading of the plan gave five cases (R11 to R15 in the Design
Review, section 3). Three of them changed the architecture: a
programmable sync-mark search ahead of the descrambler, a restart tag that
travels with its pair, and read starts in the detector and the tracebacks.
The RTL was frozen again after those changes, and the outline derived from
the new area.

| Item | State |
|---|---|
| Sign-off (`signoff run signoff/rcd.toml`) | PASS, r12 at `ccc6708` (r10 at `3a50ffd`) |
| Own checks (`make checks check-floorplan`) | all pass, r10 and r12 |
| Equivalence of the routed netlist (`make equiv-route`) | proved, r11 and r12 |
| RTL freeze | `978e113`: 17,693 cells, 2,541 um2 of cells, die 168.75 x 33.75 um (5,695.3 um2). First freeze `901d63b` |
| Open items | none in `signoff/pending` |

## Targets and results

Every target of the requirements is listed below with the measured figure
and the run that gave it. Runs are described in `runs/`. All figures come
from r10 at commit `3a50ffd`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 | +0.059 ns (func SS) | r10 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +0.009 ns (worst, FF) | r10 |
| Scan shift mode at 100 MHz | slack >= 0 | setup +6.32 ns, hold +0.009 ns | r10 |
| Throughput | 2 bits per clock | 2.000 | r10, bench `workload` |
| Sample to phase code | at most 12 clocks | 7 | r10, bench `workload` |
| Sample to decoded bit | constant, at most 144 clocks | 140, spread 0 | r10, bench `workload` |
| Main tap at index 6 and 8 | at most 144 clocks | 143 and 144 | r10, bench `main_tap6`, `main_tap8` |
| Cells | about 48,000 (estimate) | 17,689 synthesized, 21,113 placed | r10 (Specification, section 11) |
| Outline | 5:1, 54% start utilization | 168.75 x 33.75 um die, 53.45% at start, 65.7% routed | r10 |
| Signal pins | none on the long edges | 31 west, 119 east | r10 floorplan check |
| Layers | signals M1 to M7, M8 and M9 power | as required | r10 routing check |
| Static IR drop | at most 3% per rail | 1.00% VDD, 1.13% VSS | r10 |
| SLVT share | at most 25% of cells | 0% | r10 `slvt-share` |
| Stage balance | within 150 ps of the slowest | 73.2 ps spread | r10 `stage-balance` |
| Register fanout after placement | at most 16 sinks | 16 | r10 `fanout` |
| Full scan, 8 chains | every flop shifts | 406 to 500 flops a chain | r10 `scan-shift` |
| No control output unknown after reset | none | none from cycle 4 | r10 `xcheck` |
| DRC and LVS | clean | 0 markers beyond stock, LVS pass | r10 |
| Port-register clock spread | 30 ps of the mean | 22.9 ps | r10 |
| Final netlist equal to the RTL | proved | sign-off `equiv` and `rtl` pass; the team's check proves it through the netlist before the copies | r10, r11 |
| Coverage | 90% of lines and branches | 99.6%, 99.4% | r10 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | r10 |

Power on the workload run is 23.5 mW at SS (r10, `3a50ffd`), of which 14.5 mW is the four
SRAMs. The SRAM figures rest on a typical-only Liberty model and 1.2 mW for
each SRAM, so power, IR drop and every timing path through an SRAM are
estimates.

## Building and testing

The test command is `make test`. It runs every testbench run on the RTL in
Verilator and in the four-state simulator. The other targets are:

| Target | Does |
|---|---|
| `make synth` | synthesis at SS, with the cell count in `build/rcd/synth/area.txt` |
| `make place`, `make final` | the layout flow to placement, or to GDS |
| `make views` | GDS, LEF, netlist, SPEF, SS and FF Liberty and SDC in `build/rcd/views` |
| `make signoff` | the layout from a clean checkout, the views, the whole sign-off and the own checks |
| `make checks check-floorplan` | the project's own checks on the current layout |
| `make equiv-synth`, `make equiv-gpl` | the synthesized netlist, or the one at the end of global placement, against the RTL |
| `make equiv-place`, `make equiv-route` | the placed or routed netlist, with its register copies, against the netlist before the copies, after that netlist against the RTL |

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
| `scripts/` | the own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each that decided something |
| `tools/` | everything that names the team's tools |
