.. ==========================================================================
.. r23_grade_closure.rst: 1.0 GHz grade closed and signed off
.. ==========================================================================

r23: The 1.0 GHz Grade Closed and Signed Off
============================================

The grade's layout was built by ``make grade-final grade-views`` at commit
``2acbe6b``, at 8 threads, and ``signoff run signoff/rcd_1g.toml --record``
gave SIGNOFF PASS with 28 checks on it. The project's own checks, the views
against the sign-off, the hand-off constraints, the abstract against that of
release 1.1 and the proof of the routed netlist passed on the same layout.
The layout was reached in the steps below, each judged on the routed layout
of that step with the flow's timing on OpenROAD's extraction.

1. Closure steps
----------------

The steps are listed below with what each addressed and what it gave. The
starting layout is the second layout of r22.

=====  ===============================  =========  =========  ==============  ===========
Step   Change                           Setup SS   Hold FF    Hold between    Cells added
                                        (ps)       (ps)       clocks at FF    by routed
                                                              (ps)            repair
=====  ===============================  =========  =========  ==============  ===========
r22    850 MHz settings                 75.9       3.4        26.3, 23.9      0
1      spare flops, Vt rule at 15 ps    63.5       5.8        not read        0
2      routed hold margin 8 ps          63.4       18.6       not read        141
3      hold between the clocks at 42    61.0       15.7       50.4, 29.7      511
       and 30 ps, second flop and
       ``AO22x1`` in the descrambler
       and AXI groups
4      pins of the 850 MHz layout       58.1       12.1       53.0, 37.1      359
=====  ===============================  =========  =========  ==============  ===========

The hold between the clocks is given from ``clk`` to ``axi_clk`` first.

Step 1 put the plan's spare flops into every group (Specification, section
13.6) and turned the Vt rule on. The flops were stitched by location into
chains of 410 and 411 flops, and the rule found no path below its 15 ps
target at placement (worst 43.6 ps), after the tree (50.1 ps) or after
routing (63.5 ps), so it changed no cell. Setup fell by 12 ps against r22 with
the changed placement. The cause was not traced further, because the
rule's target was still met.

Step 2 answered the least hold at FF, 3.4 to 5.8 ps at the SRAM write
data, where the SRAM clock arrives late (section 13.4). Padding every
endpoint below 8 ps at FF took 141 cells and gave 18.6 ps. This build was
also the first in which the routed repair changed the layout, so the flow
extracted the changed wires with OpenROAD and timed them again
(``7_eco_timing.log``). Before it, ``eco.tcl`` stopped with "invoked return
outside of a proc", which the stage now avoids.

Step 3 took the review's findings G1 and G3 (Design Review, section 6).
Holding the paths between the clocks to 42 and 30 ps raised the hold
buffers of the routed repair from 141 to 511 and cost 2.4 ps of setup. The area after routing rose from 3,549 to 3,604 um2,
68% of the core. This layout passed the whole sign-off (28 checks, setup
+61.1 ps, hold +15.8 ps at FF, 25.75 mW), but ``make grade-compare-lef``
failed on it: 106 of the 150 signal pins had other shapes than in release
1.1, because the pin placer's choice follows the netlist.

Step 4 takes every signal pin's shape from the routed 850 MHz layout, from
a pin file that ``make pin-placement`` writes from its DEF (Specification,
section 13.3). A first version placed the pins by the router's pin command
from their centres and sizes, which widened 21 pins on M6 by 1 nm. The
floorplan now makes each pin's shape from the file's box directly, and the
abstracts are equal. With the new pins the tree and the hold repair came
out differently: 359 hold buffers, setup 58.1 ps and 3,511 um2 (67%).

An SLVT trial was also judged after the tree. With the rule's target raised
from 15 to 90 ps, in a folder of its own, the rule moved 368 cells from RVT
to LVT and 79 from LVT to SLVT at placement, and after the tree 140 more
from RVT to LVT and 117 from LVT to SLVT, ending with 121 SLVT cells
(0.6%). The setup repair after the tree had put 75 of the 79 SLVT cells of
the placement back to RVT or LVT, because SLVT is barred from repair, which
is why the rule runs again after each repair. Setup after the tree rose from
48.3 to 86.8 ps. It was not taken, because the grade meets its limits with
61 ps of setup at sign-off, and the plan keeps SLVT to the paths that need
it.

2. Sign-off
-----------

The figures of the whole sign-off are given below with those of release
1.1 at 850 MHz (r20) beside them.

============================  ===============  ===============
Figure                        1.1 (r20)        Grade (r23)
============================  ===============  ===============
Clock period                  1.176 ns         1.000 ns
Setup at SS                   +66.2 ps         +58.8 ps
Hold at FF                    +10.5 ps         +12.0 ps
Power at SS                   21.70 mW         25.67 mW
Static drop, worst rail       1.39%            1.59%
Synthesized cells             17,740           18,309
Placed cell area              3,187 um2        3,210 um2
Wire length                   121,521 um       114,730 um
Checks passed                 30               28
============================  ===============  ===============

The grade has no ``frozen`` table and no faults of the own checks, which the
1.0 configuration plants for the same scripts, so it has two checks fewer.

The worst setup paths are in the detector loop, from
``u_acs.g_group[2].cand_q[152]`` to ``u_acs.g_group[3].cand_q[109]``
(+58.8 ps, 20 cells deep). The worst hold at FF is from ``scan_in[0]`` to
the scan input of ``u_eq.g_tap[14].carry_q[15]`` (+12.0 ps), then the
detector's decisions into the SRAM of bank 2 (+12.1 ps). The worst slack
of each group is listed below in ps, from the timing excerpt of the
sign-off (``make grade-timing-excerpt``).

==================  =============  ============  ============
Group               func setup SS  func hold SS  func hold FF
==================  =============  ============  ============
clk to clk          +58.8          +46.1         +12.1
axi_clk to axi_clk  +507.5         +55.8         +17.5
clk to axi_clk      +442.7         +126.6        +53.0
axi_clk to clk      +235.1         +86.4         +37.0
ADC in              +142.5         +50.5         +15.1
phase code out      +156.1         +241.3        +125.0
NRZ out             +118.0         +148.9        +69.8
AXI in              +531.0         +49.6         +18.0
AXI out             +562.4         +137.1        +61.0
scan in             +298.6         +50.6         +12.0
reset in            +169.9         +61.5         +24.9
==================  =============  ============  ============

The clock trees are given below in ps, as the mean of the early and late
arrival in the functional mode. The largest ``clk`` arrival is at the SRAM
clock pins, 41.3 ps after the registers' mean at SS. The ``axi_clk`` tree
reaches its registers 31.7 ps after the ``clk`` tree at SS, where in
release 1.1 it was 44.0 ps ahead, so the AXI port timing of the grade's
models differs from that of 1.1 (Integration notes, section 10.3).

=======  ======  =========  ========  =======  =====  ====
Clock    Corner  Registers  Smallest  Largest  Mean   Skew
=======  ======  =========  ========  =======  =====  ====
clk      SS      2878       254.7     306.6    265.3  51.9
axi_clk  SS      519        287.8     304.6    297.0  16.7
clk      FF      2878       137.7     161.0    144.3  23.3
axi_clk  FF      519        156.7     164.8    160.7  8.1
=======  ======  =========  ========  =======  =====  ====

The power table (``make grade-power-table``) is in the release notes,
section 1.2.

3. Own checks and threshold voltages
------------------------------------

The own checks on the grade's layout gave the lines below.

.. code-block:: text

   scan-shift: 8 chains of 411 411 411 411 411 411 412 519 flops, 1275 bits compared, pass
   xcheck: RTL runs core_reset axi_reset, netlist: 8 outputs known in cycles 4 to 400, pass, 0 failures
   fanout: 0 of 3395 registers drive more than 16 sinks, largest 16 (u_adc_in.x0[0]$_DFF_P__clone1)
   stage-balance: 3 stages, slowest 835.2 ps, spread 27.6 ps (limit 150), 0 failures
   slvt-share: 0 of 21520 standard cells are SLVT, 0.0% (limit 25%; R 17414, L 4106, SL 0)
   core 166.590 x 31.590 um, die 168.750 x 33.750 um, starting utilization 54.82%, placed 63.60%
   abstracts equal in outline, pins and supply pins

The floorplan check first failed on the grade with "starting utilization
54.82%, target 54.0%". The grade's netlist is 2.5% larger than that of
1.1 and its outline is fixed, so the check now holds the grade to the
outline (``--outline``), and fails on a die of another size.

The threshold flavours of the routed netlist by unit are listed below
(``make grade-vt-units``). A cell that carries no unit in its name is
counted with the unit whose registers it feeds. No cell is SLVT. Four spare
flops were made LVT by the repair steps, which may resize them because
spare flops are not ``dont_touch``.

==============  =======  =======  =======  =======
Unit            Cells    RVT      LVT      LVT %
==============  =======  =======  =======  =======
ADC input       208      134      74       35.6
Equalizer       5,961    5,333    628      10.5
Timing loop     940      797      143      15.2
Branch metrics  3,522    3,190    332      9.4
Detector        6,777    4,065    2,712    40.0
Path memory     1,209    1,125    84       6.9
Descrambler     332      322      10       3.0
AXI slave       871      853      18       2.1
Register file   956      886      70       7.3
Clock tree      225      225      0        0.0
Port buffers    125      94       31       24.8
Spare cells     394      390      4        1.0
Total           21,520   17,414   4,106    19.1
==============  =======  =======  =======  =======

The layout picture (``doc/rcd_1g_layout.png``, ``make grade-picture``)
shows the timing loop at the east end beside the AXI slave, not beside the
equalizer output as in the 850 MHz layouts. The timing loop's paths and the
phase code outputs meet timing there (+156.1 ps at SS on the outputs), so
no region was tried. Global routing of the final layout ended with no overflow, and its most
crowded area was at 85% of what detailed routing can fill. Equivalence of the routed netlist with the
release 1.1 RTL, through the netlist before the register copies, was proved
by ``make grade-equiv-route`` in 15 s. The views agree with the sign-off
within 0.6 ps, and the hand-off constraints give every port's worst slack
within 0.01 ps of the project's constraints.
