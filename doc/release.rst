.. ==========================================================================
.. release.rst: release notes of rcd 1.6 down to 1.0
.. ==========================================================================

==========================================
rcd Read-Channel Detector: Release Notes
==========================================

1. Release 1.6
==============

Release 1.6 is revision C of the 1.0 GHz grade, ``rcd_1g_c``
(Specification, section 17): the release 1.5 function of revision B laid
out anew in a smaller outline of the same shape and pin sides. Function,
registers and ports are those of release 1.5, and ``ID[7:0]`` still reads
4 (Interface, section 4). The die falls from 5,695.3 to 4,820.5 um2, within
revision C's limit of 4,850 um2, at 65% start utilization against 55%.
Releases 1.0 to 1.3 and revision B of release 1.5 are unchanged and are
built and signed off beside it.

The sources of 1.6 are those of revision B with no further patch (``make
revb-src``). The layout is built by ``make revc-final`` into
``build/rcd_1g_c`` with the settings of ``flow/rcd_1g_c.mk``, and signed
off by ``signoff/rcd_1g_c.toml``, which includes revision C's limits
(``signoff/rcd_1g_c.limits.toml``). The plan was drawn from revision B's
netlist laid out in the new outline with revision B's settings (r36) and a
trial of the plan (r37), and was reviewed before the first full layout (10
findings, Design Review, section 10). The sign-off of that layout with
``--record`` (r38, commit ``07b7425``) gave SIGNOFF PASS with 29 checks.

1.1 What changed
----------------

Release 1.6 is compared with revision B of release 1.5 below.

==================================  =====================  =====================
Item                                Release 1.5 (r34)      Release 1.6 (r38)
==================================  =====================  =====================
Die                                 168.75 x 33.75 um      155.25 x 31.05 um
Die area                            5,695.3 um2            4,820.5 um2
Start utilization                   54.75%                 65.15%
SRAM cluster                        centred                on the core's lower edge
Power at SS on the workload         23.17 mW               23.07 mW
Static drop, worst rail             1.30%                  1.65%
Worst setup at SS                   +69.1 ps               +68.2 ps
Worst hold at FF                    +5.3 ps                +6.5 ps
SRAM clock arrivals, SS             within 16.6 ps         within 1.7 ps
SRAM clock slew, SS                 64.8 to 70.4 ps        63.6 to 65.3 ps
Hold buffers, routed repair         26                     65
Hold buffers in all                 426                    317
Timing loop to phase code pins      9.4 um                 9.2 um
``axi_clk`` - ``clk``, SS and FF    +58.6, +30.3 ps        +56.0, +26.9 ps
``axi_clk`` window at ports         -37.8 to +45.0 ps      -34.3 to +46.4 ps
Stage balance spread                101.1 ps               113.9 ps
==================================  =====================  =====================

Three settings make the difference. The SRAM cluster sits on the core's
lower edge, because centred in the lower core it cut every row. The four
SRAM clock gates hang on one feed net, because in release 1.5 one gate hung
a buffer deeper than the others. The ``axi_clk`` offset is set to 22 ps at
FF in place of 28 ps, because routing adds about 7 ps to it in this
outline. The pins keep the grade's names, edges, layers and order, 2.688 um
lower against the die's lower edge, so the SoC must give revision C a
place of its own (Integration notes, section 14).

1.2 Power table
---------------

The power of release 1.6 on the workload is given below at the three
installed corners, from ``make revc-power-table``, with release 1.5 from
section 2.2. The method and the SRAM estimate are those of section 5.2.

========  ======  =====  =====  =====  ==============  =====  =========  =========
Release   Corner  (V)    (C)    Total  SRAMs (mW)      Logic  RVT leak.  LVT leak.
                                (mW)                   (mW)   (uW)       (uW)
========  ======  =====  =====  =====  ==============  =====  =========  =========
1.5       SS      0.63   100    23.17  14.29           8.89   24.23      58.92
1.6       SS      0.63   100    23.07  14.29           8.79   24.77      50.69
1.6       TT      0.70   25     25.24  14.29           10.96  1.83       5.14
1.6       FF      0.77   0      28.58  14.29           14.29  1.49       2.77
========  ======  =====  =====  =====  ==============  =====  =========  =========

The logic draws 0.10 mW less than in 1.5, mostly in the clock tree
buffers (1.17 against 1.22 mW, ``make power-breakdown``), because the
smaller core has shorter clock wires. The SRAM classes are equal.

1.3 Hand-off views
------------------

``make revc-views`` writes the views of release 1.6 into
``build/rcd_1g_c/views``, with the files of section 6.2. They agree with
the sign-off within 0.6 ps (``make revc-compare-views``), and the hand-off
constraints give every port's worst slack within 0.01 ps of the project's
constraints (``make revc-check-views-sdc``). The abstract differs from the
grade's in its outline, its pin positions and its obstructions alone, and
keeps the grade's pin names, directions, layers, sides and order (``make
revc-compare-lef``). The Integration notes, section 14, give what changed
for the SoC.

1.4 Verification
----------------

The 1.5 testbench, cases, model and bound bank clock check apply to the
sources unchanged (``make revb-test``). Sign-off's coverage reached 99.6% of
lines and 99.4% of branches, with 30 of 30 and 19 of 20 of its mutants
caught, and the routed netlist was proved equal to the synthesized one and
passed the 1.5 testbench in gate-level simulation. The floorplan and scan
check runs in CI on revision C's placed layout (``make revc-ci-flow``),
with the cluster held to the core's lower edge. ``make revc-check-clocks``
bounds the spread of the SRAM clock arrivals at 6 ps at SS, and a planted
fault that puts two buffers before one SRAM gate makes it fail (48.0 ps).

The equivalence checker was run once on the final 1.5 RTL against the 1.4
RTL with the SRAM's behavioural model, as release 1.5 left open (r38). Both
its runs ended inconclusive, the synthesized 1.5 RTL with the model
against the 1.5 RTL after 541 s and against the 1.4 RTL after 896 s. That
proof is not claimed, and the bound bank clock check of release 1.5 stands
in for it.

1.5 Release run
---------------

``make release`` was run from a clean checkout of the release candidate,
commit ``3766a14``, with an empty build folder (run r39). It built the six
layouts, ran the six whole sign-offs with ``--release`` and every other
step in 198 minutes, and every step passed. The six sign-offs gave SIGNOFF
PASS with nothing open (30, 30, 29, 30, 30 and 30 checks), revision C's at
4,820.5 um2 and 23.07 mW, and the six DEFs came out byte for byte as
released, revision C's as in r38 (``make check-layout-hashes``). This is
the first whole release run on sources with the mended RTL difference step
of release 1.5, which passed (``make revb-rtl-diff``). The other steps
passed too: the benches of every level in both simulators with the bank
clock check, the 1.4 bench failing on the 1.3 RTL in its ID reads alone,
the mutants of the 1.1, 1.3, 1.4 and 1.5 changes and of the bank check,
revision B's power breakdown, the proofs of every routed netlist, the
views within 0.6 ps, the hand-off SDC within 0.01 ps, the abstracts
(revision C's against the grade's in names, directions, layers, sides and
order), and the plan's checks of clocks, loop region, spares and hold
buffers for revisions B and C. CI passed on ``c79487a`` and ``29c8750``.
The tag ``v1.6`` is on the commit that adds the release's documents.

1.6 Known limitations
---------------------

The limitations below are known at release 1.6.

* Revision C does not fit revision B's place on an SoC floorplan. Its pins
  lie 2.688 um lower against its lower edge and its east edge 13.5 um
  further west (Integration notes, section 14.1).
* ``rst_n`` needs 20.0 ps of setup at SS, 63.0 ps more than in 1.5, so the
  SoC must time its reset release again (Integration notes, section 14.4).
* The chains are stitched on revision C's placement, so test patterns must
  be generated from the 1.6 netlist.
* The stage balance spread rose to 113.9 ps, within its 150 ps, and its
  slowest path starts at a copy of the reference levels.
* The SRAM figures rest on the typical-only Liberty model and the fixed
  allowance, so power, drop and the SRAM clock and hold figures are
  estimates.
* The limitations of release 1.5 (section 2.6) hold for release 1.6.

1.7 Open items
--------------

``signoff/pending`` holds no row. The proof of the 1.5 RTL against 1.4
stays undecided (section 1.4).

2. Release 1.5
==============

Release 1.5 is revision B of the 1.0 GHz grade, ``rcd_1g_b``, with its
power recovered (Specification, section 16). Level, outline, pins,
function and registers are those of release 1.4, and ``ID[7:0]`` still
reads 4 (Interface, section 4). Each path memory bank is now clocked
through a clock gate of its own, which stays closed in the bank's held
phase and in a core reset, because the SRAM model charges its clock power
on every edge whatever its chip enable is. Power at SS on the workload
falls from 25.86 to 23.17 mW, within revision B's limit of 24.0 mW. The
1.4 layout of revision B, which never passed the release bars, is
superseded. Releases 1.0 to 1.3 are unchanged and are built and signed off
beside it.

The sources of 1.5 are the 1.0 tree with ``eco/rcd_1_1.patch``,
``eco/rcd_1_3.patch``, ``eco/rcd_1_4.patch`` and ``eco/rcd_1_5.patch``
applied in turn (``make revb-src``). The layout is built by ``make
revb-final`` into ``build/rcd_1g_b`` with the settings of
``flow/rcd_1g_b.mk``, and signed off by ``signoff/rcd_1g_b.toml``, which
includes revision B's limits (``signoff/rcd_1g_b.limits.toml``). These
hold its power to 24.0 mW at SS on the workload, in place of the grade's
goal of 25.67 mW and its row in ``signoff/pending`` (section 3.6). The
change is in the RTL alone (``eco/rcd_1_5.patch``).

The power plan was drawn from a breakdown of the 1.4 layout (``make
power-breakdown``, r32) and from trial layouts of each change alone (r33),
and was reviewed before the layout (7 findings, Design Review, section 9).
Passing the write word to the writing bank alone saved a third of the
spread between layouts and was not taken. The sign-off of the layout with
``--record`` (r34, commit ``7d8a31a``) gave SIGNOFF PASS with 29 checks.

2.1 What changed
----------------

Release 1.5 is compared with the 1.4 layout of revision B below.

==================================  =====================  =====================
Item                                Release 1.4 (r30)      Release 1.5 (r34)
==================================  =====================  =====================
Power at SS on the workload         25.86 mW               23.17 mW
SRAM clock pins, edges a second     2 x 10^9               1.49 to 1.50 x 10^9
SRAM clock - ``clk``, SS            -10 to +18 ps          +5.7 to +21.5 ps
SRAM clock slew, SS                 44 to 62 ps            64.8 to 70.4 ps
Worst setup at SS                   +71.8 ps               +69.1 ps
Worst hold                          +3.1 ps (SS)           +5.3 ps (FF)
Hold buffers, routed repair         22                     26
Hold buffers in all                 307                    426
Timing loop to phase code pins      9.2 um                 9.4 um
``axi_clk`` - ``clk``, SS and FF    +55.3, +28.7 ps        +58.6, +30.3 ps
``axi_clk`` window at ports         -33.6 to +49.8 ps      -37.8 to +45.0 ps
Static drop, worst rail             1.58%                  1.30%
Scan chains 0 to 6                  413 or 414 flops       415 flops
Abstract                            equal to the grade's   equal to the grade's
==================================  =====================  =====================

The worst hold of both layouts lies at an AXI input, and every input now
needs less hold than with the 1.4 models. The latest AXI output changes
up to 32.7 ps later at SS, and the upper end of the ``axi_clk`` window is
4.8 ps lower, so the SoC must time its AXI ports again with the 1.5
models (Integration notes, section 13).

2.2 Power table
---------------

The power of revision B on the testbench's workload is given below at the
three installed corners, from ``make revb-power-table``, with the figures
of the grade and of release 1.4 from section 3.2. The method and the SRAM
estimate are those of section 5.2, so the SRAM column and the totals are
estimates.

==========  ======  ======  =====  ======  =============  ======  =========  =========
Layout      Corner  Supply  Temp.  Total   SRAMs          Logic   RVT leak.  LVT leak.
                    (V)     (C)    (mW)    (mW)           (mW)    (uW)       (uW)
==========  ======  ======  =====  ======  =============  ======  =========  =========
Grade       SS      0.63    100    25.68   16.99          8.69    27.14      45.49
Grade       TT      0.70    25     27.85   16.99          10.86   2.00       4.61
Grade       FF      0.77    0      31.15   16.99          14.16   1.60       2.48
1.4         SS      0.63    100    25.86   16.99          8.86    24.88      53.26
1.4         TT      0.70    25     28.04   17.00          11.04   1.84       5.40
1.4         FF      0.77    0      31.40   17.00          14.41   1.49       2.90
1.5         SS      0.63    100    23.17   14.29          8.89    24.23      58.92
1.5         TT      0.70    25     25.34   14.29          11.05   1.79       5.97
1.5         FF      0.77    0      28.71   14.29          14.42   1.44       3.22
==========  ======  ======  =====  ======  =============  ======  =========  =========

The SRAMs draw 2.70 to 2.71 mW less at every corner and the logic 0.01 to
0.03 mW more. The four SRAM gates add 0.03 mW to the clock gates at SS. ``make
power-breakdown`` gives the classes of sign-off's power run at SS: the
SRAM clock pins 8.06 mW (10.76 in 1.4), the fixed SRAM allowance 5.68 mW,
the clock tree 1.22 mW and the clock gates 0.17 mW.

2.3 Hand-off views
------------------

``make revb-views`` writes the views of release 1.5 into
``build/rcd_1g_b/views``, with the files of section 6.2. They agree with
the sign-off within 0.6 ps (``make revb-compare-views``), the hand-off
constraints give every port's worst slack within 0.01 ps of the project's
constraints (``make revb-check-views-sdc``), and the abstract equals the
grade's (``make revb-compare-lef``). The Integration notes, section 13,
give what changed for the SoC.

2.4 Verification
----------------

The 1.4 testbench, cases and model pass on the 1.5 RTL unchanged, in both
simulators. A check bound into the path memory in every run of ``make
revb-test`` stops the run when a bank takes a clock edge that its chip
enable or its role in the rotation does not call for, or misses one that
they do. It was seen to fail on a mutant that leaves a bank's clock running
and on one that stops it in a write cycle, and on two that keep the chip
enable high in the held phase or in a core reset, which the 1.4 testbench
alone passes (``make revb-bank-check-mutants``, 4 of 4). The 12 mutants
of the changed lines are all caught (``make revb-mutants-1-5``), and
sign-off's coverage reached 99.6% of lines and 99.4% of branches, with 30
of 30 and 19 of 20 of its mutants caught. The equivalence checker did not
decide the release 1.5 RTL against 1.4 with the SRAM's behavioural model in
place of the black box: three runs on the first form of the patch, which
also gated the write data, ended inconclusive, and none was run on the
final patch (r34). That proof is not claimed. Sign-off proves the routed
netlist equal to the synthesized one, and the routed netlist passes the
1.4 testbench in gate-level simulation.

2.5 Release run
---------------

``make release`` was run from a clean checkout of the release candidate,
commit ``7d8a31a``, with an empty build folder, at 8 threads (run r35). It
built the five layouts, ran the five whole sign-offs with ``--release`` and
every other step in 178 minutes. The five sign-offs gave SIGNOFF PASS with
nothing open (30, 30, 29, 30 and 30 checks), revision B's at 23.17 mW, and
the five DEFs came out byte for byte as released, revision B's as in r34
(``make check-layout-hashes``). One step failed: ``make revb-rtl-diff``,
the proof of the 1.4 RTL against 1.3, which took the 1.4 RTL from the 1.5
source copy with its bank clock gates. Commit ``ad4de05`` gives that step
a copy of the 1.4 sources of its own, and the step then passed from a
clean checkout. ``make release`` was not run again on that commit. Every
other step passed: the benches of all five in both simulators, with the
bank clock check, the 1.4 bench failing on the 1.3 RTL in its ID reads
alone, the mutants of the 1.1, 1.3, 1.4 and 1.5 changes and of the bank
check, revision B's power breakdown, the proofs of every routed netlist,
the views within 0.6 ps, the hand-off SDC within 0.01 ps, the abstracts,
and revision B's checks of clocks, loop region, spares and hold buffers.
CI passed on ``7d8a31a`` and on ``ad4de05``. The tag ``v1.5`` is on the
commit that adds the release's documents.

2.6 Known limitations
---------------------

The limitations below are known at release 1.5.

* The saving rests on the SRAM's abstract Liberty model, which charges
  1.345 pJ on every clock edge, and on the fixed SRAM allowance of the
  limits, so the SRAM figures and the totals are estimates.
* No proof compares the SRAM contents of the 1.5 and 1.4 RTL. The bound
  check and the testbench compare every port and every bank clock edge.
* The AXI outputs change later and the ``axi_clk`` window's upper end is
  lower than in release 1.4 (section 2.1).
* The chains hold 415 flops in chains 0 to 6 and 521 in chain 7, so test
  patterns must be generated again from the 1.5 netlist.
* The limitations of release 1.4 (section 3.5) hold for release 1.5.

2.7 Open items
--------------

``signoff/pending`` holds no row. The release run's one failed step was
mended and run again alone (section 2.5).

3. Release 1.4
==============

Release 1.4 is revision B of the 1.0 GHz grade, ``rcd_1g_b`` (Specification,
section 15): a new layout of the release 1.3 function in the grade's
outline, pins and power grid, with the same abstract, so that it drops
into the grade's place. ``STATUS[2]`` ``sync_found`` is now in the base
layers, the full spare pool is free again, and ``ID[7:0]`` reads 4
(Interface, section 4). The layout places the timing loop beside its phase
code pins, sets the offset between the two clock trees and the SRAM clock
by plan, and needs far fewer hold buffers. Releases 1.0 to 1.3 are
unchanged and are built and signed off beside it.

The sources of 1.4 are the 1.0 tree with ``eco/rcd_1_1.patch``,
``eco/rcd_1_3.patch`` and ``eco/rcd_1_4.patch`` applied in turn (``make
revb-src``). The layout is built by ``make revb-final`` into
``build/rcd_1g_b`` with the settings of ``flow/rcd_1g_b.mk``, and signed off
by ``signoff/rcd_1g_b.toml``.

The plan sets ``axi_clk`` 28 ps after ``clk`` at FF so that the
configuration paths need no hold buffers, hangs the SRAM clock pins one
level higher, keeps the 366 spare cells fixed and untouched, and holds the
SRAM inputs to 8 ps. It was reviewed before its layout (12 findings,
Design Review, section 8). The sign-off of the layout with ``--record``
(r30, commit ``f865b95``) passed 28 checks and left the power goal open
(section 3.6).

3.1 What changed
----------------

Revision B is compared with the grade of release 1.2 below.

==================================  ====================  =====================
Item                                Release 1.2 (r23)     Release 1.4 (r30)
==================================  ====================  =====================
``STATUS[2]``, ``ID``               zero, ``0x52430E02``  ``sync_found``,
                                                          ``0x52430E04``
Timing loop to phase code pins      157.8 um              9.2 um
``axi_clk`` - ``clk``, SS and FF    +31.7, +16.4 ps       +55.3, +28.7 ps
SRAM clock - ``clk``, SS            -10 to +41 ps         -10 to +18 ps
Hold buffers, routed repair         359                   22
Hold buffers in all                 1,528                 307
Spare cells free                    366                   366, none moved or
                                                          resized
Worst setup at SS                   +58.8 ps              +71.8 ps
Worst hold                          +12.0 ps              +3.1 ps
Power at SS on the workload         25.67 mW              25.85 mW
Static drop, worst rail             1.59%                 1.58%
``axi_clk`` window at ports         -37.0 to +53.0 ps     -33.6 to +49.8 ps
Register copies at most             16 sinks              15 sinks
Abstract                            equal to 1.1's        equal to the grade's
==================================  ====================  =====================

The AXI inputs need 33 ps more hold at FF than with the grade's models,
and the AXI outputs change up to 52 ps later at SS, because ``axi_clk`` now
arrives after ``clk`` by plan (Integration notes, section 12.3). The SoC
must time its AXI ports again with revision B's models.

3.2 Power table
---------------

The power of revision B on the testbench's workload is given below at the
three installed corners, from ``make revb-power-table``, with the grade's
figures of section 5.2 beside it. The method and the SRAM estimate are
those of section 5.2.

==========  ======  ======  =====  ======  =============  ======  =========  =========
Layout      Corner  Supply  Temp.  Total   SRAMs          Logic   RVT leak.  LVT leak.
                    (V)     (C)    (mW)    (mW)           (mW)    (uW)       (uW)
==========  ======  ======  =====  ======  =============  ======  =========  =========
Grade       SS      0.63    100    25.68   16.99          8.69    27.14      45.49
Grade       TT      0.70    25     27.85   16.99          10.86   2.00       4.61
Grade       FF      0.77    0      31.15   16.99          14.16   1.60       2.48
Revision B  SS      0.63    100    25.86   16.99          8.86    24.88      53.26
Revision B  TT      0.70    25     28.04   17.00          11.04   1.84       5.40
Revision B  FF      0.77    0      31.40   17.00          14.41   1.49       2.90
==========  ======  ======  =====  ======  =============  ======  =========  =========

Revision B has no SLVT cell. It draws 0.18 mW more than the grade at SS and
misses the goal of the grade's 25.67 mW, which stays open (section 3.6).
The limit of 28.0 mW is met.

3.3 Hand-off views
------------------

``make revb-views`` writes the views of release 1.4 into
``build/rcd_1g_b/views``, with the files of section 6.2. They agree with
revision B's sign-off within 0.6 ps (``make revb-compare-views``), the
hand-off constraints give every port's worst slack within 0.01 ps of the
project's constraints (``make revb-check-views-sdc``), and the abstract
equals the grade's (``make revb-compare-lef``). The Integration notes,
section 12, give the clocks, the ``axi_clk`` window, the port timing, scan,
spares, power and drop.

3.4 Release run
---------------

``make release`` was run from a clean checkout of the release candidate,
commit ``f865b95``, with an empty build folder, at 8 threads (run r31). It
built the five layouts, ran the five whole sign-offs with ``--release`` and
every other step in 171 minutes. The sign-offs of 1.0, 1.1, the grade and
1.3 gave SIGNOFF PASS with nothing open (30, 30, 29 and 30 checks), and
their DEFs came out byte for byte as released. Revision B's sign-off
passed 29 checks and failed the power goal, because the release bars allow
no open row (section 3.6). Its DEF is the file of r30. Every other step
passed: the benches of all five in both simulators, the 1.4 bench failing
on the 1.3 RTL in its ID reads alone, 11 of 11 mutants of the 1.4 change,
the 1.4 RTL against 1.3, the proofs of every routed netlist, the views
within 0.6 ps, the hand-off SDC within 0.01 ps, the abstracts, and
revision B's checks of clocks, loop region, spares and hold buffers. CI
passed on commit ``4bee750``. The tag ``v1.4`` is on the commit that adds
the release's documents to the candidate.

3.5 Known limitations
---------------------

The limitations below are known at release 1.4.

* The AXI port timing differs from the grade's and from release 1.1's
  (section 3.1), so revision B is a drop-in for the grade on the floorplan
  but not in the SoC's AXI timing without a new run of it.
* The ``axi_clk`` window is 3.2 to 3.4 ps narrower than the grade's at
  each end, and still contains release 1.1's.
* The chains now hold 413 or 414 flops in chains 0 to 6 and 521 in chain
  7, so test patterns must be generated again from revision B's netlist.
* Power, IR drop and every timing path through an SRAM rest on the SRAM's
  typical-only model and the specification's allowance.
* The limitations of release 1.3 (section 4.4) hold for release 1.4, apart
  from those of the metal-only correction itself.

3.6 Open items
--------------

``signoff/pending`` holds one row: the goal ``power_mw`` of revision B,
25.86 mW at SS against the grade's 25.67 mW. Fifteen layouts with the
plan's changes measured 25.81 to 25.97 mW (r30). The SRAMs take 17.0 mW of
the total in every layout, and the plan's changes add 0.1 to 0.3 mW to the
logic through placement. Because the row is open, revision B's sign-off
with ``--release`` cannot pass. Release 1.5 removes the row and holds
revision B to limits of its own (section 2).

4. Release 1.3
==============

Release 1.3 corrects the 1.0 GHz grade of release 1.2 in its metal and via
layers alone (Specification, section 14). It adds ``STATUS[2]``
``sync_found``, a sticky flag set when the sync-mark search finds its
mark, so that firmware can tell a sector whose mark was missed from a plain
read error, and it reads 3 in ``ID[7:0]``, the revision, where releases 1.0
to 1.2 read 2 (Interface, section 4). The correction uses 7 spare cells,
one of them a spare scan flop, and adds, removes, moves or resizes no
cell. The 850 MHz releases 1.0 and 1.1 have no spare flops and keep the
function of release 1.1, and the grade of release 1.2 is unchanged. All
four are built and signed off side by side.

The sources of 1.3 are the 1.0 tree with ``eco/rcd_1_1.patch`` and then
``eco/rcd_1_3.patch`` applied (``make metal-src``). The correction is made
by ``make metal-final`` on the grade's routed database from the map
``eco/rcd_1_3.map``, into ``build/rcd_1g_eco``. Its sign-off configuration
is ``signoff/rcd_1g_eco.toml``. The plan was reviewed before the database
was touched (16 findings, Design Review, section 7).

4.1 What changed
----------------

The correction is compared with release 1.2 below. Every figure of the
grade that the table does not list is unchanged.

==============================  =====================  =======================
Item                            Release 1.2 (r23)      Release 1.3 (r26)
==============================  =====================  =======================
``STATUS[2]``                   reads zero             ``sync_found``
``ID``                          ``0x52430E02``         ``0x52430E03``
Cells added, removed, moved,    n/a                    none
resized
Nets rerouted                   n/a                    22, on M2 to M7
Masks that differ from 1.2      n/a                    M2 to M7, V1 to V6
Worst setup at SS               +58.8 ps               +58.8 ps
Worst hold at FF                +12.0 ps               +12.1 ps
Power at SS on the workload     25.67 mW               25.67 mW
Static drop, worst rail         1.59%                  1.59%
``axi_clk`` window at ports     -37.0 to +53.0 ps      -37.0 to +52.9 ps
Spare cells in use              none                   7 of 366
Abstract                        equal to 1.1's         equal to 1.2's
==============================  =====================  =======================

The new logic's worst slacks are +188.6 ps of setup at SS and +49.5 ps of
hold at FF at the flag register, and +59.6 ps of hold at FF from ``clk``
into the read data, against a margin of 42 ps (r26). Its power table at
the three corners equals that of release 1.2 within 0.01 mW.

4.2 Hand-off views
------------------

``make metal-views`` writes the views of release 1.3 into
``build/rcd_1g_eco/views``, with the files of section 6.2. They agree with
the correction's sign-off within 0.6 ps (``make metal-compare-views``),
the hand-off constraints give every port's worst slack within 0.01 ps of
the project's constraints (``make metal-check-views-sdc``), and the
abstract equals that of release 1.2 (``make metal-compare-lef``). The
Integration notes, section 11, give the firmware rule for the flag, the
masks and the spare cells used and left.

4.3 Release run
---------------

``make release`` was run from a clean checkout of the release candidate,
commit ``812f10b``, with an empty build folder, at 8 threads, and passed
every step in 137 minutes (run r27). It built release 1.0, the 1.1 change
on it, the 1.0 GHz grade and the 1.3 correction on the grade's routed
database, and ran the four whole sign-offs with ``--release``. CI passed on
the same commit. The steps and their results are listed below.

=======================================  =====================================
Step                                     Result
=======================================  =====================================
Testbenches, Verilator and four-state    12 of 12 runs pass in each, for the
simulator                                1.0, 1.1, 1.0 GHz and 1.3 benches
Mutants of the 1.1 and 1.3 changes       17 of 17 and 23 of 23 caught
Sign-off of 1.0 with ``--release``       SIGNOFF PASS, 30 checks, none open
Sign-off of 1.1 with ``--release``       SIGNOFF PASS, 30 checks, none open
Sign-off of the grade, ``--release``     SIGNOFF PASS, 29 checks, none open
Sign-off of 1.3 with ``--release``       SIGNOFF PASS, 30 checks, none open
Own checks on the four layouts           scan shift, X after reset, fanout,
                                         stage balance, SLVT share, floorplan
                                         and scan targets pass
Faults of the own checks                 8 of 8 caught inside the 1.0 sign-off
Spare map of 1.3 on the 1.2 netlist      proved equal to the 1.3 RTL
Routed netlists against the RTL          1.0, 1.1, the grade and 1.3 proved,
                                         1.3 against the 1.3 RTL
Views against the sign-offs              within 0.6 ps for each
Hand-off SDC against the constraints     every port within 0.01 ps, each
Abstracts                                1.1 equal to 1.0, the grade to 1.1,
                                         1.3 to the grade
Timing excerpts, changed-logic slacks,   written
Vt by unit, power tables
=======================================  =====================================

The routed DEFs of 1.0, 1.1 and the grade are the files of r18, r20 and
r23, byte for byte, and that of 1.3 is the file of r26, so the figures of
those runs hold for the release. The three earlier layouts are unchanged
although the scripts around them gained the correction's targets, which
only read them. The tag ``v1.3`` is on the commit that adds the release's
documents to the candidate.

4.4 Known limitations
---------------------

The limitations below are known at release 1.3. None of them is a failing
check.

* The flag is not cleared by a restart, and the previous read's search goes
  on over its bits still in the path memory for up to 139 core cycles after
  the restart. Firmware that clears the flag for a new read writes the clear
  at least 140 core cycles after the previous read's last pair (Integration
  notes, section 11.1).
* Each changed net was routed again in full, so 20 of them have new V1 vias,
  about half on pins that stayed on their net. Sign-off's frozen table
  lists those nets for M1 and holds M1 for every other net.
* The capture logic of the used spare flop and of read data bits 0 and 2
  changed, so the SoC's test patterns must be generated again from the
  release 1.3 netlist. The project generates none.
* The corrected database is read from DEF and has no global-route guides,
  so a further correction on it routes globally first.
* The 1.3 bench merged the register-access run into the AXI reset run to
  add its ``sync_found`` run, because sign-off takes at most twelve runs
  in a bench and the release 1.1 bench had twelve. Every check of the
  merged run still runs.
* A correction of the size of release 1.1 would still fit the spare groups
  only by reaching into neighbouring groups for inverters, one ``clk`` flop
  and two ``AO22x1`` (Specification, section 14.6).
* The limitations of release 1.2 (section 5.5) hold for release 1.3.

4.5 Open items
--------------

None. ``signoff/pending`` has no row.

5. Release 1.2
==============

Release 1.2 adds a 1.0 GHz speed grade of the release 1.1 detector, the
level ``rcd_1g`` (Specification, section 13). Its function, ports,
registers and latencies in clocks are those of release 1.1, with ``clk`` at
1,000 ps (2.0 GS/s) and ``axi_clk`` at 2,000 ps. It is a layout of its own
in the outline, pins and supply pins of release 1.1, so its abstract takes
the place of the 1.1 block on the SoC floorplan. The 850 MHz grade of
releases 1.0 and 1.1 is built and signed off beside it, unchanged.

The grade is built from the release 1.1 sources (``make eco-src``) by the
same stage scripts as the 850 MHz grade, with the settings of
``flow/rcd_1g.mk``, into ``build/rcd_1g``. Every ``grade-`` target runs the
target of the same name for the grade. Its sign-off configuration is
``signoff/rcd_1g.toml``.

5.1 What the grade is
---------------------

The grade is compared with release 1.1 below.

===========================  ======================  =========================
Item                         Release 1.1 (r20)       1.0 GHz grade (r23)
===========================  ======================  =========================
``clk``, ``axi_clk``         1,176 ps, 2,352 ps      1,000 ps, 2,000 ps
Worst setup at SS            +66.2 ps                +58.8 ps
Worst hold at FF             +10.5 ps                +12.0 ps
Power at SS on the workload  21.70 mW                25.67 mW (limit 28.0)
Static drop, worst rail      1.39%                   1.59%
Synthesized cells            17,740                  18,309
Placed cell area             3,187 um2               3,210 um2
LVT and SLVT cells           10%, 0%                 19.1%, 0%
Scan chains                  407 to 408, 509 flops   411 to 412, 519 flops
Spare cells                  384 gates and ties      366 with 39 scan flops
``axi_clk`` window at ports  -29.5 to +41.6 ps       -37.0 to +53.0 ps
Abstract                     that of 1.0             equal to 1.1's
===========================  ======================  =========================

The grade closes with no SLVT cell. Synthesis at the 1.0 ns target and the
repair steps take the critical paths to LVT, 40% of the detector's cells.
The SLVT rule (Specification, section 13.2) found no path below its
target. The paths between the clocks are held to the release 1.1 window,
the SRAM data inputs to 8 ps of hold, and the spare groups hold scan flops
(Integration notes, section 10).

5.2 Power table
---------------

The power of both grades on the testbench's workload is given below at the
three installed corners, from ``make eco-power-table`` on the 1.1 layout
of r21 and ``make grade-power-table`` on the grade's layout of r23. The
activity comes from a simulation of each routed netlist without cell
delays, over the whole workload run as sign-off takes it, so glitch power
is left out. The SRAMs have a typical-only model, and each is counted at
that model's power plus the specification's allowance (1.2 mW at 850 MHz,
1.42 mW at 1.0 GHz), as sign-off counts it, so the SRAM column and the
totals are estimates. Logic is every other cell, and leakage is that of the
logic cells by threshold flavour. SS is the hottest installed corner, so it
gives the worst-case leakage.

=======  ======  ======  =====  ======  =============  ======  =========  =========
Grade    Corner  Supply  Temp.  Total   SRAMs          Logic   RVT leak.  LVT leak.
                 (V)     (C)    (mW)    (mW)           (mW)    (uW)       (uW)
=======  ======  ======  =====  ======  =============  ======  =========  =========
850 MHz  SS      0.63    100    21.71   14.50          7.21    31.02      24.00
850 MHz  TT      0.70    25     23.56   14.50          9.07    2.28       2.42
850 MHz  FF      0.77    0      26.31   14.50          11.81   1.80       1.30
1.0 GHz  SS      0.63    100    25.68   16.99          8.69    27.14      45.49
1.0 GHz  TT      0.70    25     27.85   16.99          10.86   2.00       4.61
1.0 GHz  FF      0.77    0      31.15   16.99          14.16   1.60       2.48
=======  ======  ======  =====  ======  =============  ======  =========  =========

Neither grade has an SLVT cell. The SS totals agree with sign-off's power
figures (21.70 and 25.67 mW) within 0.01 mW. Sign-off's leakage figure
(0.59 mW for the grade) also counts the SRAMs' leakage. The power limit of
28.0 mW is judged at SS, where the grade draws 25.67 mW.

5.3 Hand-off views
------------------

``make grade-views`` writes the grade's views into ``build/rcd_1g/views``,
with the files of section 6.2. They agree with the grade's sign-off within
0.6 ps (``make grade-compare-views``), the hand-off constraints give every
port's worst slack within 0.01 ps of the project's constraints (``make
grade-check-views-sdc``), and the abstract equals that of release 1.1 in
outline, pins and supply pins (``make grade-compare-lef``). The Integration
notes, section 10, give the grade's clocks, ``axi_clk`` window, port
timing, chains, spare cells, power and drop.

5.4 Release run
---------------

``make release`` was run from a clean checkout of the release candidate,
commit ``be855a1``, with an empty build folder, at 8 threads, and passed
every step in 89 minutes (run r24). It built release 1.0, the 1.1 change on
it and the 1.0 GHz grade, and ran the three whole sign-offs with
``--release``. CI passed on the same commit. The steps and their results
are listed below.

=======================================  =====================================
Step                                     Result
=======================================  =====================================
Testbenches, Verilator and four-state    12 of 12 runs pass in each, for the
simulator                                1.0, the 1.1 and the 1.0 GHz bench
Mutants of the 1.1 change                17 of 17 caught
Sign-off of 1.0 with ``--release``       SIGNOFF PASS, 30 checks, none open
Sign-off of 1.1 with ``--release``       SIGNOFF PASS, 30 checks, none open
Sign-off of the grade, ``--release``     SIGNOFF PASS, 29 checks, none open
Own checks on the three layouts          scan shift, X after reset, fanout,
                                         stage balance, SLVT share, floorplan
                                         and scan targets pass
Faults of the own checks                 8 of 8 caught inside the 1.0 sign-off
Routed netlists against the RTL          1.0, 1.1 and the grade proved, 1.1
                                         and the grade against the 1.1 RTL
Views against the sign-offs              within 0.6 ps for each
Hand-off SDC against the constraints     every port within 0.01 ps, each
Abstracts                                1.1 equal to 1.0, the grade to 1.1
Timing excerpts, changed-logic slacks,   written
Vt by unit, power tables
=======================================  =====================================

The routed DEFs of 1.0, 1.1 and the grade are the files of r18, r20 and
r23, byte for byte, so the figures of those runs hold for the release. The
1.0 layout is unchanged although its floorplan, placement, tree and repair
scripts gained the grade's settings, which are off at 850 MHz. The tag
``v1.2`` is on the commit that adds the release's documents to the
candidate.

5.5 Known limitations
---------------------

The limitations below are known at release 1.2. None of them is a failing
check.

* The grade's layout places the timing loop at the east end beside the AXI
  slave, not beside the equalizer output as the 850 MHz layouts do
  (Specification, section 13.3). Its paths meet timing, and the phase code
  outputs keep 156 ps of setup at SS. No placement region was tried.
* The grade's ``axi_clk`` tree reaches its registers after the ``clk``
  tree, where that of 1.1 is 44 ps ahead, so the AXI port timing of the
  grade's models differs from 1.1's by up to 111 ps (Integration notes,
  section 10.3). The ``axi_clk`` window contains that of 1.1.
* The grade's drop (1.59% on ``VSS``) leaves 1.41% of the 3% to the SoC's
  grid and package, against 1.61% for release 1.0.
* The repair after routing added 359 hold buffers for the 8 ps margin and
  the margins between the clocks, against 16 repair buffers in the 1.1
  change.
* The SLVT rule never changed a cell in the grade's build. It was
  exercised only in a trial with a raised target (r23), in which the setup
  repair after the tree put most of the placement's SLVT cells back to RVT
  or LVT, because SLVT is barred from repair, so the rule runs again after
  each repair.
* A spare flop runs on the free-running clock of its domain, so a
  correction that needs a gated or holding register also uses an
  ``AO22x1`` of the group as its hold multiplexer. No correction was tried
  on the grade. Spare flops are not ``dont_touch``, and the repair steps
  made four of them LVT.
* The grade's chains are longer than those of 1.1, so scan patterns of 1.1
  do not apply to it.
* The grade's sign-off configuration plants no faults of the own checks.
  The checks are the scripts that the 1.0 configuration's faults exercise.

5.6 Open items
--------------

None. ``signoff/pending`` has no row.

6. Release 1.1
==============

Release 1.1 adds the register field ``SYNC.skip`` (bits 19 to 16), which
leaves the bits that the tap chain still holds from the previous read out
of the sync-mark search (Specification, section 7.2). Any sync mark can
then be used. At its reset value of 0 the block behaves exactly as release
1.0.

The change was made as an engineering change on the routed database of
release 1.0 (Specification, section 12). The 1.0 RTL, constraints and
flow scripts are unchanged, so ``make`` still builds the 1.0 layout, which
stays signed off beside the change. The sources of 1.1 are those of 1.0
with ``eco/rcd_1_1.patch`` applied, which ``make eco-src`` does in a copy.
The layout of 1.1 is the 1.0 layout with the changed logic, in
``build/rcd_eco``.

6.1 What changed
----------------

The changes against release 1.0 are listed below.

==========================  ==================================================
Item                        Change
==========================  ==================================================
Register map                ``SYNC.skip``, bits 19 to 16, reset 0, written
                            with byte lane 2 (Interface, section 4)
Sync-mark search            a match counts from bit ``15 + skip`` after the
                            tag (Specification, section 7.2)
Firmware sequence           ``SYNC.skip`` set before each restart
                            (Integration notes, section 5)
Layout                      13 scan flops, 39 spare gates rewired, 64 new
                            gates, 5 port buffers and 16 repair buffers;
                            52 gates of 1.0 removed; no 1.0 cell moved or
                            resized (run r20)
Scan chains                 chains 0 to 6 of 407 or 408 flops, chain 7 of 509
Hand-off constraints        plain SDC for each mode and corner, with every
                            port budget written out (Integration notes,
                            section 7.3)
Repair stage of 1.0         timed on OpenROAD's extraction; the 1.0 layout
                            is the same file as before (run r19)
==========================  ==================================================

Latencies, throughput, the ports, the pin order, the outline and the
abstract's pins and supply pins are those of release 1.0.

6.2 Hand-off views
------------------

``make eco-views`` writes the views of release 1.1 into
``build/rcd_eco/views``, and ``make views`` those of 1.0 into
``build/rcd/views``. The files are listed below. They are rebuilt from the
checkout and are never committed.

=======================  ======================================================
File                     Contents
=======================  ======================================================
``rcd.gds``              Layout, top cell ``rcd``, with the SRAMs as empty cells
``rcd.lef``              Abstract with pins, supply pins on M9 and obstructions
``rcd.v``                Netlist without supply connections, fill, decap or taps
``rcd.spef``             Parasitics of the routed wiring, one file for both
                         corners
``rcd_ss.lib``           Timing model at SS, 0.63 V, 100 C
``rcd_ff.lib``           Timing model at FF, 0.77 V, 0 C
``rcd_func_ss.sdc``,     Constraints of the functional mode at SS and FF
``rcd_func_ff.sdc``
``rcd_shift_ss.sdc``,    Constraints of the scan shift mode at SS and FF
``rcd_shift_ff.sdc``
=======================  ======================================================

6.3 Release run
---------------

``make release`` was run from a clean checkout of the release candidate,
commit ``e0d5837``, with an empty build folder, at 8 threads (run r21). It
built release 1.0 and the change on it and passed every step. CI passed on
the same commit. The steps and their results are listed below.

=======================================  =====================================
Step                                     Result
=======================================  =====================================
Testbenches, Verilator and four-state    12 of 12 runs pass in each, for 1.0
simulator                                and for the patched 1.1 bench
Mutants of the change                    17 of 17 caught
Sign-off of 1.0 with ``--release``       SIGNOFF PASS, 30 checks, none open
Sign-off of 1.1 with ``--release``       SIGNOFF PASS, 30 checks, none open,
                                         with the frozen 1.0 layout and goals
Own checks on both layouts               scan shift, X after reset, fanout,
                                         stage balance, SLVT share, floorplan
                                         and scan targets pass
Faults of the own checks                 8 of 8 caught inside the 1.0 sign-off
Routed netlists against the RTL          1.0 and 1.1 proved, 1.1 against the
                                         patched RTL
Views against the sign-offs              within 0.6 ps for both
Hand-off SDC against the constraints     every port within 0.01 ps, both
Abstract of 1.1 against 1.0              equal in outline, pins, supply pins
Timing excerpts, changed-logic slacks    written
=======================================  =====================================

The 1.0 layout is the same file as that of r15 and r18, and the 1.1 layout
the same as that of r20, so the figures of those runs hold for the release.
A first candidate (``df20c1e``) failed the 1.0 sign-off's faults check,
because the release's build had passed 3 GB and the faults' copies lacked
the layout files (r21, section 1). The tag ``v1.1`` is on the commit that
adds the release's documents to the candidate.

6.4 Known limitations
---------------------

The limitations below are known at release 1.1. None of them is a failing
check.

* ``SYNC.skip`` applies to whatever bits reach the descrambler, so a write
  for the next read changes the search of the previous read if that read's
  mark has not yet passed. Firmware writes it after the previous read's mark
  has left on ``nrz_data`` (Integration notes, section 5).
* The NRZ latency bound of 144 clocks holds for main taps up to index 8
  (Integration notes, section 4).
* The layout's copies of registers without a reset take their original's
  value only at the first common load, so both resets must be asserted after
  power-up (Integration notes, section 3).
* Each hand-off SDC names the clock-tree pin that its port budgets refer
  to, which differs between SS and FF, so the SoC reads the file of each
  corner, and the views are written again after any change of the layout.
* The spare groups hold gates only. The change used 39 of the 320 spare
  logic gates, 16 of them in the two descrambler groups, which have two
  buffers, an AOI21 and an OAI21 left. A later correction of the
  descrambler finds most of its spares in the neighbouring groups.
* The change's layout is timed for hold with the margins of 1.0 on its
  own paths (12 ps, and 29 ps on the new paths from ``axi_clk``), which
  took 15 hold buffers. Its cell count against the change's goal of 100
  added cells leaves 2 cells of room.
* One control mutant of the sign-off's set (an equalizer copy's load strobe
  held on) changes no output and survives, in 1.0 and in 1.1.
* The 1.0 repair stage reads OpenROAD's extraction only for the timing
  before repair. When it repairs something, its timing after repair comes
  from the router's own extraction, and sign-off decides.

6.5 Open items
--------------

None. ``signoff/pending`` has no row, and neither release run's sign-off
allowed one.

7. Release 1.0
==============

Release 1.0 is the block as first hardened for the SoC: the RTL of the
second freeze (commit ``978e113``) with its testbench, reference model and
cases, the constraints of the ``func`` and ``shift`` modes, the layout flow
from synthesis to GDS, the sign-off configuration and the documents. The
layout is a strip of 168.75 x 33.75 um with four ``fakeram_32x46`` SRAMs,
21,331 placed cells and 32 groups of spare gates, timed at 850 MHz at SS
with 5% OCV.

``make release`` was run from a clean checkout of the release candidate,
commit ``0bf07c8``, with an empty build folder, at 8 threads, and passed
every step in 20 minutes (run r17): SIGNOFF PASS with ``--release`` and 30
checks, the own checks, the faults of the own checks, the proof of the
routed netlist and the views against the sign-off. CI passed on the same
commit. A first candidate (``c1897bf``, run r16) passed the same run, but CI
failed on it, because the placed database had the spare cells' supplies
open. The tag ``v1.0`` is on commit ``76da504``, which differs from the
candidate only in documents. In release 1.0 the sync-mark search started
with the tagged step, so a mark that matched across the end of the previous
read was found early, which release 1.1 corrects.

8. Estimates
============

The platform's ``fakeram_32x46`` has a typical-only Liberty model and no
layout. The figures below rest on that model, or on the allowance for each
SRAM that the specification sets (1.2 mW at 850 MHz, 1.42 mW at 1.0 GHz),
and are estimates in every release:

* every timing path to or from an SRAM pin, at SS and FF, among them the
  worst hold endpoints at FF (the SRAM write data, +11.6 ps in 1.0 and
  +12.1 ps in the 1.0 GHz grade),
* the workload power (14.5 of the 21.7 mW at SS are the SRAMs in 1.0, and
  17.0 of the 25.7 mW in the 1.0 GHz grade) and the power table,
* the static IR drop (worst at an SRAM's supply pins).

The SRAMs are empty cells in the GDS, so DRC and LVS see them only as their
LEF pins and obstructions. Not run for any release were SoC-level timing
with the views, a router's pin access at the SoC and ATPG. Scan is checked
by the shift simulation through every chain.

9. Figures of Every Layout
==========================

The figures of the six layouts are given below. Those of release 1.0 come
from r15 at commit ``32212f7``, those of release 1.1 from r20 at
``37f3bdd``, the grade's from r23 at ``2acbe6b``, the correction's from r26
at ``16ff095``, revision B's from r34 at ``7d8a31a`` and revision C's from
r38 at ``07b7425``. The release runs reproduced each earlier layout byte
for byte.

9.1 Sign-off of each layout
----------------------------

The sign-off of each layout and its configuration are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 16 17 17

   * - Item
     - 1.0 (``signoff/rcd.toml``)
     - 1.1 (``signoff/rcd_eco.toml``)
     - 1.0 GHz grade (``signoff/rcd_1g.toml``)
     - 1.3 correction (``signoff/rcd_1g_eco.toml``)
     - Revision B, 1.5 (``signoff/rcd_1g_b.toml``)
     - Revision C, 1.6 (``signoff/rcd_1g_c.toml``)
   * - Sign-off
     - PASS with ``--release``, r17, r21, r24, r27
     - PASS with ``--release``, r21, r24, r27
     - PASS with ``--record``, r23; PASS with ``--release``, r24, r27
     - PASS with ``--record``, r26 at ``16ff095``; PASS with ``--release``,
       r27
     - PASS with ``--record``, r34 at ``7d8a31a``; PASS with ``--release``,
       r35
     - PASS with ``--record``, r38 at ``07b7425``; PASS with ``--release``, r39
   * - Own checks
     - all pass
     - all pass on the changed layout
     - all pass on its layout
     - all pass on the corrected layout
     - all pass, with the plan's checks of clocks (SRAM clock slew too),
       loop region, spares and hold buffers, and the bank clock check in the
       bench
     - all pass, with revision B's plan checks and the SRAM clock window
   * - Equivalence, the team's check
     - routed netlist proved
     - changed netlist against the patched RTL
     - routed netlist against the release 1.1 RTL
     - corrected netlist against the release 1.3 RTL, and the spare map on
       the 1.2 netlist before the edit
     - routed netlist against the release 1.5 RTL; the 1.5 RTL against 1.4
       undecided (bound bank clock check instead)
     - routed netlist against the release 1.5 RTL; the 1.5 RTL against 1.4 undecided again (r38)
   * - Views against the sign-off
     - within 0.6 ps
     - within 0.6 ps
     - within 0.6 ps
     - within 0.6 ps
     - within 0.6 ps
     - within 0.6 ps
   * - Abstract
     -
     - equal to 1.0
     - equal to 1.1
     - equal to the grade's
     - equal to the grade's
     - the grade's pins, names, layers, sides and order, in its own outline
   * - Frozen against the layout it corrects
     -
     - placement, clock tree, ports and pins
     -
     - base layers, M1 outside the changed nets, M8, M9, V7, V8, clock tree,
       ports and pins
     -
     -
   * - Open items
     - none in ``signoff/pending``
     - none
     - none
     - none
     - none
     - none

9.2 Targets and results
------------------------

Every target of the requirements is listed below with the measured figures
of the six layouts. Power and drop are at SS. The grade's limits are those
of the 850 MHz grade, with its clock, its SRAM power for the drop
(1.42 mW) and a power limit of 28.0 mW. Revision B's limits are the
grade's with a power limit of 24.0 mW, and revision C's are revision B's
with the die at most 4,850 um2.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 10 10 12 14 14

   * - Target
     - Limit
     - 1.0
     - 1.1
     - 1.0 GHz grade
     - 1.3 correction
     - Revision B (1.5)
     - Revision C (1.6)
   * - Core clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty
     - slack >= 0 at 1,176 ps (1,000 ps for the grade)
     - +0.066 ns
     - +0.066 ns
     - +0.059 ns
     - +0.059 ns
     - +0.069 ns
     - +0.068 ns
   * - Hold at SS and FF, 8 ps uncertainty
     - slack >= 0
     - +0.018 ns SS, +0.012 ns FF
     - +0.013 ns SS, +0.011 ns FF
     - +0.046 ns SS, +0.012 ns FF
     - +0.046 ns SS, +0.012 ns FF
     - +0.013 ns SS, +0.005 ns FF
     - +0.013 ns SS, +0.007 ns FF
   * - Scan shift mode at 100 MHz
     - slack >= 0
     - setup +6.33 ns, hold +0.012 ns
     - setup +6.33 ns, hold +0.011 ns
     - setup +6.52 ns, hold +0.012 ns
     - setup +6.52 ns, hold +0.012 ns
     - setup +6.48 ns, hold +0.005 ns
     - setup +6.47 ns, hold +0.007 ns
   * - Throughput
     - 2 bits per clock
     - 2.000
     - 2.000
     - 2.000 (2.0 Gb/s)
     - 2.000 (2.0 Gb/s)
     - 2.000 (2.0 Gb/s)
     - 2.000 (2.0 Gb/s)
   * - Sample to phase code
     - at most 12 clocks
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
   * - Sample to decoded bit
     - constant, at most 144 clocks
     - 140, spread 0
     - 140, spread 0
     - 140, spread 0
     - 140, spread 0
     - 140, spread 0
     - 140, spread 0
   * - Sync mark with the previous read's bits
     - found at the read's own mark
     - found early (known limitation)
     - found at its own mark
     - as 1.1
     - as 1.1, and ``STATUS.sync_found`` tells whether it was found
     - as 1.3
     - as 1.3
   * - Cells
     - about 48,000 (estimate)
     - 17,689 synthesized, 21,331 placed
     - 17,740 synthesized, 21,377 placed
     - 18,309 synthesized, 21,520 placed
     - 18,218 synthesized from the 1.3 RTL, the grade's 21,520 placed
     - 18,266 synthesized, 20,631 placed
     - 18,266 synthesized, 20,439 placed
   * - Outline
     - 5:1, 54% start utilization, die at most 5,695.4 um2
     - 168.75 x 33.75 um, 53.45% at start
     - the same outline
     - the same outline, 54.82% at start
     - the grade's outline and cells, none added, moved or resized
     - the grade's outline, 54.75% at start
     - 155.25 x 31.05 um (4,820.5 um2), 65.15% at start
   * - Signal pins
     - none on the long edges
     - 31 west, 119 east
     - the same pins and order
     - the same pins as 1.1
     - the same pins as 1.1
     - the same pins as 1.1
     - the pins of 1.1 in order and layers, 2.688 um lower
   * - Layers
     - signals M1 to M7, M8 and M9 power
     - as required
     - as required
     - as required
     - as required, changes on M2 to M7 and V1 to V6 only
     - as required
     - as required
   * - Static IR drop
     - at most 3% per rail
     - 1.23% VDD, 1.39% VSS
     - 1.39% (worst rail)
     - 1.47% VDD, 1.59% VSS
     - 1.47% VDD, 1.59% VSS
     - 1.24% VDD, 1.30% VSS
     - 1.65% VDD, 1.57% VSS
   * - Power on the workload at SS
     - 28.0 mW for the grade, 24.0 mW for revision B
     - 21.69 mW
     - 21.70 mW
     - 25.67 mW
     - 25.67 mW
     - 23.17 mW (25.86 mW in 1.4)
     - 23.07 mW
   * - SLVT share
     - at most 25% of cells
     - 0%
     - 0%
     - 0% (LVT 19.1%)
     - 0% (LVT 19.1%)
     - 0% (LVT 26.4%)
     - 0% (LVT 22.6%)
   * - Stage balance
     - within 150 ps of the slowest
     - 35.3 ps spread
     - 30.0 ps spread
     - 27.6 ps spread
     - 27.6 ps spread
     - 101.1 ps spread
     - 113.9 ps spread
   * - Register fanout after placement
     - at most 16 sinks
     - 16
     - 16
     - 16
     - 16
     - 16
     - 15
   * - Full scan, 8 chains
     - every flop shifts
     - 406 to 500 flops a chain
     - 407 to 509 flops a chain
     - 411 to 519 flops a chain
     - 411 to 519 flops a chain, the flag's flop shifting in chain 4
     - 415 to 521 flops a chain
     - 415 to 521 flops a chain
   * - No control output unknown after reset
     - none
     - none from cycle 4
     - none from cycle 4
     - none from cycle 4
     - none from cycle 4
     - none from cycle 4
     - none from cycle 4
   * - DRC and LVS
     - clean
     - 0 markers beyond stock, LVS pass
     - the same
     - the same
     - the same
     - the same
     - the same
   * - Port-register clock spread
     - 5% of the period from the mean (58.8 ps, 50 ps for the grade)
     - 13.4 ps
     - 15.6 ps
     - 18.8 ps
     - 18.9 ps
     - 24.9 ps
     - 20.3 ps
   * - Final netlist equal to the RTL
     - proved
     - sign-off ``equiv`` and ``rtl``, the team's check
     - the same, against the patched RTL
     - the same, against the release 1.1 RTL
     - the same, against the 1.3 RTL, with the spare flop named as its
       register
     - the same, against the 1.5 RTL
     - the same, against the 1.5 RTL
   * - Coverage
     - 90% of lines and branches
     - 99.6%, 99.4%
     - 99.6%, 99.4%
     - 99.6%, 99.4%
     - 99.6%, 99.4%
     - 99.6%, 99.4%
     - 99.6%, 99.4%
   * - Mutants
     - 26 of 30, 14 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20; the change's own 17 of 17
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20; the correction's own 23 of 23
     - 30 of 30, 19 of 20; the 1.4 change's own 11 of 11, the 1.5 change's
       12 of 12, the bank clock check's 4 of 4
     - 30 of 30, 19 of 20
   * - Spare cells
     - about 1% of the placed cell area
     - 384 cells, 32.7 um2 (1.03%)
     - 39 of the 320 spare gates used by the change
     - 366 cells with 39 scan flops, 43.1 um2 (1.3%)
     - 7 of the 366 spare cells used, 1 of them a flop
     - 366 cells with 39 scan flops, 43.1 um2, all free, fixed and RVT
     - 366 cells with 39 scan flops, 43.1 um2, all free, fixed and RVT

The worst setup paths are in the detector loop in all four layouts. The
worst hold endpoint at FF is the SRAM write data in 1.0, an AXI write-data
port path in 1.1 and a scan input of the equalizer in the grade and its
correction, beside the SRAM write data (+12.1 ps). The correction's new
logic keeps +188.6 ps of setup and +49.5 ps of hold at the flag register,
and +59.6 ps of hold from ``clk`` into the read data, above the grade's
margin of 42 ps between the clocks (r26). In revision B of release 1.5 the
worst setup path runs from the configuration copies into the branch
metrics (+69.1 ps, against +71.8 ps in the detector loop in 1.4) and the
worst hold is at an AXI write-data input (+5.3 ps at FF, against +3.1 ps at
SS in 1.4), because ``axi_clk`` arrives after ``clk``. The paths between
the clocks keep 45.0 and 37.8 ps of hold at FF against their margins of 42
and 30 ps (r34). In revision C the worst setup path runs from a copy of
the reference levels into the branch metrics (+68.2 ps) and the worst hold
is again at an AXI write-data input (+6.5 ps at FF), and the paths between
the clocks keep 46.0 and 34.4 ps (r38). The SRAM figures rest on a
typical-only Liberty model and the specification's allowance for each
SRAM, so power, IR drop and every timing path through an SRAM are
estimates (section 8).

9.3 Layout pictures
--------------------

The picture of revision C, ``doc/rcd_1g_c_layout.png``, is drawn the same
way from the routed layout of release 1.6 (run r38, commit ``07b7425``) by
``make revc-picture``, with the SRAM cluster on the core's lower edge and
nine rows of logic above it. The picture of revision B, ``doc/rcd_1g_b_layout.png``, is the placement
of the routed layout of release 1.5 (run r34, commit ``7d8a31a``), drawn by
``make revb-picture`` with each unit in its own colour, the four SRAMs
outlined, their four clock gates ringed in red and the supply straps left
out. The timing loop (cyan) sits in its region at the north-west corner,
beside the phase-code pins. The ADC and phase-code pins are on the west
(left) edge, the NRZ, AXI and scan outputs on the east edge. The 850 MHz
layout of release 1.1 (run r20, commit ``37f3bdd``) is drawn the same way
in ``doc/rcd_layout.png`` by ``make eco-picture``, and the grade of release
1.2 (run r23, commit ``2acbe6b``) in ``doc/rcd_1g_layout.png`` by ``make
grade-picture``, with the loop at the east end. Release 1.3 keeps every
cell of the 1.2 grade where that picture shows it, and only changes wires.

10. Build Targets
=================

The test command is ``make test``. It runs every testbench run on the RTL
in Verilator and in the four-state simulator. The other targets are listed
below. ``build/`` may be a link to a folder elsewhere, and CI runs
``.ci/run``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Does
   * - ``make synth``
     - synthesis at SS, with the cell count in ``build/rcd/synth/area.txt``
   * - ``make place``, ``make final``
     - the 1.0 layout flow to placement (with the spare cells), or through
       routing and the repair stage to GDS
   * - ``make views``
     - GDS, LEF, netlist, SPEF, SS and FF Liberty and SDC of 1.0 in
       ``build/rcd/views``
   * - ``make compare-views``, ``make check-views-sdc``
     - the views read back against the sign-off, and the hand-off SDC
       against the project's constraints
   * - ``make signoff``
     - the six layouts (1.0, the 1.1 change, the 1.0 GHz grade, its 1.3
       correction and its revisions B and C) from a clean checkout, their
       views, the six whole sign-offs and the own checks on each
       (``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv``)
   * - ``make early``, ``make early-place``
     - sign-off's early run on the synthesized netlist or on the placed
       DEF, against the level's own configuration (``make
       revc-early-place`` for revision C)
   * - ``make release``
     - every result of the six from a clean checkout: the benches, the
       changes' mutants, the sign-offs with the release bars, the own
       checks, the proofs, the views and SDC comparisons, the abstract
       comparisons, the timing excerpts, the power tables, the port timing
       and the earlier layouts' DEFs against their released hashes (``make
       check-layout-hashes``)
   * - ``make checks check-floorplan``
     - the project's own checks on the 1.0 layout
   * - ``make timing-excerpt``
     - worst paths, path groups and clock trees of the last whole 1.0
       sign-off
   * - ``make equiv-synth``, ``make equiv-gpl``, ``make equiv-place``,
       ``make equiv-route``
     - the 1.0 netlists against the RTL, those with register copies through
       the netlist before the copies
   * - ``make eco-src``, ``make eco-test``
     - the 1.0 sources with ``eco/rcd_1_1.patch`` applied in
       ``build/rcd_eco/src``, and their bench in both simulators
   * - ``make eco-final``
     - release 1.1 on the routed 1.0 layout: synthesis of the copy, the
       change list, the changed layout with its report
       ``build/rcd_eco/eco_report.txt``, its DEF, GDS and netlist
   * - ``make eco-signoff``
     - the change, its views, its whole sign-off and the own checks on its
       layout
   * - ``make eco-equiv``, ``make eco-mutants``
     - the changed netlist against the patched RTL, and the mutants of every
       changed RTL line against the patched bench
   * - ``make eco-views``, ``make eco-compare-views``, ``make
       eco-check-views-sdc``, ``make eco-checks``
     - the views, their comparisons and the own checks of the changed
       layout, which they only read
   * - ``make eco-compare-lef``
     - the abstract of 1.1 against that of 1.0, in outline, pins and supply
       pins
   * - ``make eco-timing-excerpt``, ``make eco-changed-paths``
     - the timing excerpt of the change's sign-off, and the worst slacks of
       the changed logic in both sign-offs
   * - ``make eco-selftest``
     - the change list between the 1.0 layout and its own synthesis, which
       must be empty
   * - ``make picture``, ``make eco-picture``
     - the layout picture ``doc/rcd_layout.png`` of 1.0 or of 1.1
   * - ``make grade-final``, ``make grade-views``
     - the 1.0 GHz grade's layout from the release 1.1 sources in
       ``build/rcd_1g``, and its views
   * - ``make grade-signoff``
     - the grade's layout, views, whole sign-off and the own checks on its
       layout
   * - ``make grade-TARGET``
     - any target above for the grade (``make GRADE=1g TARGET``), such as
       ``grade-test``, ``grade-checks``, ``grade-equiv-route``,
       ``grade-compare-views``, ``grade-timing-excerpt``, ``grade-picture``
       (``doc/rcd_1g_layout.png``)
   * - ``make grade-compare-lef``
     - the grade's abstract against that of 1.1
   * - ``make metal-src``, ``make metal-test``, ``make metal-mutants``
     - the release 1.3 sources (both patches) in ``build/rcd_13/src``, their
       bench in both simulators at the grade's clock, and the mutants of
       every changed RTL line
   * - ``make metal-map-check``
     - the spare map ``eco/rcd_1_3.map`` applied to the grade's routed 1.2
       netlist and proved equal to the 1.3 RTL, before the database is
       touched
   * - ``make metal-final``, ``make metal-timing``
     - release 1.3 on the grade's routed database in ``build/rcd_1g_eco``:
       the map applied, only the changed nets routed with every other wire
       held, the checks of the correction and its report
       ``metal_report.txt``, the final DEF, netlist and GDS; and the changed
       logic's slacks against 1.2
   * - ``make metal-signoff``
     - the correction, its views, its whole sign-off and the own checks on
       its layout
   * - ``make metal-equiv``, ``make metal-views``, ``make
       metal-compare-views``, ``make metal-check-views-sdc``, ``make
       metal-checks``, ``make metal-compare-lef``
     - the corrected netlist against the 1.3 RTL, the views, their
       comparisons, the own checks, and the abstract against the grade's
   * - ``make metal-timing-excerpt``, ``make metal-changed-paths``, ``make
       metal-power-table``
     - the timing excerpt of the correction's sign-off, the worst slacks of
       the changed logic in the 1.2 and 1.3 sign-offs, and the power table
   * - ``make eco-power-table``, ``make grade-power-table``
     - the workload power of 1.1 or of the grade at SS, TT and FF, with
       leakage by threshold flavour
   * - ``make grade-vt-units``
     - the threshold flavours of the grade's routed netlist by unit
   * - ``make pin-placement``
     - the grade's pin file ``flow/rcd_pins.txt``, from the routed 1.0
       layout
   * - ``make revb-src``, ``make revb-test``, ``make revb-test-old``, ``make
       revb-mutants``, ``make revb-rtl-diff``
     - the release 1.5 sources (four patches) in ``build/rcd_15/src``, their
       bench in both simulators with the bank clock check bound in, the
       bench on the 1.3 RTL (fails only in the ID reads), the mutants of the
       1.4 change, and the 1.4 RTL against the 1.3 RTL
   * - ``make revb-mutants-1-5``, ``make revb-bank-check-mutants``
     - the mutants of every RTL line that release 1.5 changed, and the four
       mutants that the bank clock check must stop with its own message
   * - ``make power-breakdown``, ``make revb-power-breakdown``
     - sign-off's power run by class and by unit for any level, two runs
       side by side, failing unless the classes add up to sign-off's total
   * - ``make revb-final``, ``make revb-signoff``
     - revision B's layout in ``build/rcd_1g_b``, and its views, whole
       sign-off and own checks, with the plan's checks of the clock offset
       and margins, the loop region, the spares and the hold buffers
   * - ``make revb-TARGET``
     - any target above for revision B (``make GRADE=1g_b TARGET``), such as
       ``revb-equiv-route``, ``revb-compare-views``, ``revb-compare-lef``,
       ``revb-port-timing``, ``revb-power-table``, ``revb-picture``
       (``doc/rcd_1g_b_layout.png``)
   * - ``make tap-change``
     - the decoded bits of reads after every pair of main taps from 0 to 8,
       in the model of the 1.5 sources
   * - ``make clock-offset``, ``make hold-classes``, ``make loop-distance``
     - clock arrivals and the paths between the clocks against a shift of
       either tree, hold buffers by class, and the timing loop's distance
       from its pins, for any level
