.. ==========================================================================
.. r22_grade_baseline_and_review.rst: 1.0 GHz starting point and review
.. ==========================================================================

r22: Starting Point of the 1.0 GHz Grade, and its Review
========================================================

The 1.0 GHz grade (Specification, section 13) was started from two layouts
timed at 1.0 ns. The first is the routed release 1.1 layout of r21, as
built for 850 MHz. The second is the grade itself: the release 1.1 sources
synthesized with the grade's constraints (``constraints/rcd_1g_func.sdc``)
and laid out by the stage scripts of commit ``0b3723c`` with the settings of
the 850 MHz grade, at 8 threads, in about two minutes from synthesis to
GDS. The grade's make entry points and constraints were committed later in
``c1908d8``. Both layouts were timed by ``scripts/path_groups.tcl`` at SS
(setup) and FF (hold) on OpenROAD's extraction, with the constraints' 5%
derates.

1. Worst slack by path group
----------------------------

The table below gives the worst setup slack at SS of each group, and the
worst hold slack at FF of the grade's layout.

==============================  ==============  ==============  ===========
Path group                      1.1 layout,     Grade, 850 MHz  Grade hold
                                setup (ps)      settings,       at FF (ps)
                                                setup (ps)
==============================  ==============  ==============  ===========
Detector loop                   -109.9          84.9            18.7
Branch metrics                  -7.4            75.9            15.5
Equalizer                       -26.5           103.8           18.3
Timing loop                     -72.4           89.0            19.8
Path memory logic               133.1           181.7           19.6
SRAM read                       308.3           321.3           n/a
SRAM write                      487.3           418.1           3.4
ADC and core reset inputs       214.2           185.5           20.4
Phase code outputs              43.5            134.8           98.0
NRZ outputs                     -51.1           106.4           52.8
AXI inputs                      486.0           549.3           20.6
AXI outputs                     475.6           427.0           41.1
``clk`` to ``axi_clk``          223.5           518.7           26.3
``axi_clk`` to ``clk``          143.7           237.5           23.9
==============================  ==============  ==============  ===========

The worst path of the 1.1 layout is a detector candidate, from
``u_acs.g_group[2].cand_q[104]`` through a chain of full-adder carries to
``u_acs.g_group[2].cand_q[27]``, which it reaches 1,333 ps after the clock
edge at the port. Its cells were sized for 1.176 ns,
and 89% of them are RVT. The NRZ outputs miss because the release 1.1
change loads the buffered core reset that gates them (r20).

The grade's layout meets every group. Synthesis at the 1.0 ns target and
the placement and tree repair, which choose between the RVT and LVT twin of
a cell when they size it, took the critical cells to LVT. The grade's
routed netlist has 4,642 LVT cells of 21,363 (21.7%), against 2,246 of
21,377 in the 1.1 layout, and no SLVT cell. By unit the LVT share is
highest in the detector (44.4%) and lowest in the AXI slave (1.7%).

2. Sign-off of the grade's layout
---------------------------------

``signoff run signoff/rcd_1g.toml --only lock,slack,clocks,electrical,power,goals``
on the grade's layout gave the figures below. The goals check failed only
because the other checks that measure its figures (the bench's latencies,
the die area) were left out of the run.

=====================  ===========  =============
Figure                 Flow         Sign-off
=====================  ===========  =============
Setup at SS            75.9 ps      79.6 ps
Hold at FF             3.4 ps       3.4 ps
Power at SS            n/a          25.64 mW
Of it, leakage         n/a          0.59 mW
=====================  ===========  =============

The flow's slack is within 4 ps of sign-off's, on the same extraction.

3. Review
---------

The plan (Specification, section 13) was then reviewed against the
requirements, the grade's locked limits and the plan alone. The six findings
G1 to G6 are in the Design Review, section 6. Four of them changed the
layout settings of the grade before r23: the routed repair holds the paths
between the clocks to 42 ps (``clk`` to ``axi_clk``) and 30 ps (``axi_clk``
to ``clk``), the descrambler and AXI spare groups have a second flop and a
second ``AO22x1``, the routed repair pads every endpoint below 8 ps, and the
areas and power of the plan are restated on one basis.

Not run here: the grade's bench, equivalence, the layout and deck checks and
the own checks, which r23 runs on the closing layout.
