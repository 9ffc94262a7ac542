.. ==========================================================================
.. r28_revision_b_baseline.rst: release 1.4 sources with the grade's settings
.. ==========================================================================

r28: Revision B Baseline
========================

The release 1.4 sources were laid out with the 1.0 GHz grade's settings
unchanged, by ``make revb-final`` at 8 threads in 2 min 24 s. The stage
scripts were those of commit ``4aca17a`` and the sources held the RTL hunk
of the 1.4 patch, which landed in ``5fcb12c``. The layout was kept as
``build/rcd_1g_b_base`` and measured with ``make hold-classes``, ``make
clock-offset`` (before and after the routed repair) and ``make
loop-distance``. No sign-off was run on it.

1. Figures
----------

The figures are given below with those of the grade's layout of release 1.2
(r23), which the same targets measured on ``build/rcd_1g``. Setup and hold
are the flow's timing on OpenROAD's extraction after the routed repair.

=================================  ===========  ===========
Figure                             Grade, 1.2   Baseline
=================================  ===========  ===========
Setup at SS (ps)                   +58.1        +64.3
Hold at FF (ps)                    +12.1        +15.2
Hold at FF before repair (ps)      +1.6         +2.4
Hold buffers, routed repair        359          360
Hold buffers, tree stage           1,169        2,104
Placed area after repair (um2)     3,511        3,590
Timing loop to pins (um)           157.8        153.8
``axi_clk`` - ``clk``, SS (ps)     +31.8        -52.4
``axi_clk`` - ``clk``, FF (ps)     +16.5        -23.3
SRAM clock - ``clk``, SS (ps)      +28.1        +36.6
SRAM clock - ``clk``, FF (ps)      +10.4        +20.7
=================================  ===========  ===========

The baseline's hold buffers by class are listed below.

.. code-block:: text

   Class                        Routed repair  Tree stage  Total  Least FF  Median FF
   axi_clk to clk                         352        1102   1454      35.7       44.5
   SRAM write data and address              8         135    143      15.2       25.3
   scan                                     0         726    726      17.4       28.6
   ports                                    0         141    141      15.7       21.9
   total                                  360        2104   2464

2. Findings
-----------

The revision constant is the only difference from the grade's netlist, yet
the ``axi_clk`` tree landed 84 ps earlier against ``clk`` at SS than in
the grade. With ``axi_clk`` early, the 548 paths from the configuration
registers into the core lose hold, and the tree stage added 1,102 buffers
for them, against 54 in the grade. After it, 98 of
those endpoints were still below the 30 ps crossing margin on extraction,
and the routed repair added 352 more. The 32 read data paths from ``clk``
to ``axi_clk`` kept 47.2 ps and needed none.

The SRAM clock pins arrive 37 ps after the registers at SS, and the routed
repair's 8 ps margin padded 8 write data endpoints. The timing loop was
placed at the east end again, 153.8 um from the phase code pins against
46.6 um in the 850 MHz layout of release 1.0. None of the 366 spare cells
was resized, but 18 were moved by one site (0.054 um) by the tree stage's
legalization, which ``make check-spares`` reports.

These figures set the plan of revision B (Specification, section 15).
