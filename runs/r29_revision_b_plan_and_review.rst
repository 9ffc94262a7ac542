.. ==========================================================================
.. r29_revision_b_plan_and_review.rst: revision B plan, trials and review
.. ==========================================================================

r29: Revision B Plan, Trials and Review
=======================================

The plan of revision B (Specification, section 15) was drawn from the
baseline of r28, the grade's layout of release 1.2 and trial layouts built
in scratch folders at 4 threads. The bench of release 1.4 and the proof of
its RTL against 1.3 were run, and one review of the plan was made before
the layout of r30.

1. Measurements of the grade
----------------------------

``make GRADE=1g clock-offset`` on the grade's routed layout before repair
gave the paths between the clocks at FF. A shift ``d`` of the ``axi_clk``
tree (later is positive) moves hold one for one, and the count of
endpoints below their margins (42 ps from ``clk``, 30 ps from ``axi_clk``)
is given below.

======  ======================  ======================  ====
``d``   ``clk`` to ``axi_clk``  ``axi_clk`` to ``clk``  Sum
        below 42 ps             below 30 ps
======  ======================  ======================  ====
-10     26                      406                     432
-5      30                      213                     243
0       31                      11                      42
+5      32                      0                       32
======  ======================  ======================  ====

The 548 configuration endpoints sit close together in hold, and the 32
read data endpoints are few, so the offset was set to pad the read data
only. ``make GRADE=1g hold-classes`` gave the classes of Specification,
section 15.2, and ``make loop-distance`` gave 46.6 um for release 1.0 and
157.8 um for the grade.

2. Trial layouts
----------------

Each trial took the baseline's synthesis and the settings named below on
the command line, in ``build/rcd_1g_b_rN``. Figures are the flow's, on
OpenROAD's extraction after the routed repair.

=====  ==========================================  =========  =======  =======  =========  ==========
Trial  Settings                                    Setup SS   Hold FF  Routed   Tree hold  Offset SS,
                                                   (ps)       (ps)     hold     buffers    FF (ps)
                                                                       buffers
=====  ==========================================  =========  =======  =======  =========  ==========
r1     loop region, spares kept, SRAM clock one    +63.8      +11.1    134      1,740      n/a
       level up, routed margin -0.01 ps
r4     r1 with the offset set to +40 ps at SS      +66.7      +13.5    84       975        +36.5,
                                                                                           +18.0
r5     r4 with the SRAM clock two levels up        +67.6      +14.4    30       930        +32.4,
                                                                                           +17.2
=====  ==========================================  =========  =======  =======  =========  ==========

The region put the loop 15.8 um from its pins in r4. With the SRAM clock
one level up it arrived 16.2 ps after the registers at SS and 3.3 ps at
FF, and no SRAM input needed a routed hold buffer. Two levels up the SRAMs
came 43.3 ps early, but the largest ``clk`` register arrival rose from
288.3 to 370.5 ps at SS, because their pins loaded an upper tree net, so
that level was not taken. In r4 the 77 routed buffers on configuration
endpoints came from 14 endpoints that fell below 30 ps on extraction,
which the plan's FF target answers.

The first version of the offset step added a buffer whenever it was more
than 6 ps off, and alternated between the two roots, because one buffer
adds about 33 ps at SS. It now adds buffers to ``axi_clk`` alone while
more than half a buffer is missing. Two trials stopped on errors of the
step's own script (a buffer name that the tool numbers, and
``dont_touch`` flops refused by the stitching), which were fixed.

A rebuild of releases 1.0 and 1.2 with the changed stage scripts first
gave another 1.0 DEF, because the new offset report ran a parasitic
estimate ahead of the tree stage's own. With the report inside the offset
step, which the earlier layouts skip, both came out byte for byte
(``9e56d03c`` and ``95a46244``, 8 threads).

3. Release 1.4 bench and RTL
----------------------------

``make revb-test`` passed 12 of 12 runs in Verilator and in the four-state
simulator. ``make revb-test-old`` ran the 1.4 bench on the 1.3 RTL, where
exactly the two runs that read ``ID`` (``axi_reset`` and ``sync_found``)
failed, on the ID word alone, and the other ten passed. ``make
revb-mutants`` caught 11 of 11 mutants of the changed line. ``make
revb-rtl-diff`` proved the release 1.3 synthesis equal to the 1.3 RTL (12
s) and to the 1.4 RTL with its revision put back (13 s), and found it
unequal to the 1.4 RTL at ``s_axi_rdata[0]`` (51 s). Each target was seen
to fail once on a bad input (the 1.4 RTL given as the old RTL, a copy with
two ``STATUS`` bits swapped, a budget too short for an answer).

4. Review
---------

A review given only the requirements, the grade's limits and the plan
found 12 faults (Design Review, section 8): two high (the offset was set
at SS with a tolerance wider than the configuration paths' room at FF, and
the later AXI clock was not shown to the SoC), eight medium and two low.
The plan was corrected before r30: the offset is set at FF on ``axi_clk``
alone, the loop's copies and buffers join its region, and four own checks
with planted faults cover the offset, the crossing and SRAM margins, the
loop region, the spares and the hold buffers.

The baseline's power, which the review asked for, was measured by
``signoff run signoff/rcd_1g_b.toml --only power`` on the baseline's
layout: 25.685 mW at SS, over the goal of 25.67 mW.
