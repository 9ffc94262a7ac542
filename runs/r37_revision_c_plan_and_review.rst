.. ==========================================================================
.. r37_revision_c_plan_and_review.rst: trial of revision C's plan, review
.. ==========================================================================

r37: Revision C Plan Trial and Review
=====================================

The floorplan and clock settings of revision C's plan (Specification,
section 17) were laid out through the routed repair by ``make revc-eco``
at 8 threads, before the plan was reviewed: the SRAM cluster on the core's
lower edge, the four SRAM gates on one feed net and 22 ps of ``axi_clk``
offset at FF, on the baseline's netlist and outline (r36). The settings are
those of commit ``344d6e0`` under their first name. The layout was kept as
``build/rcd_1g_c_t1`` and measured with ``make check-clocks``, the
floorplan check, the stage balance and a trace of the SRAM clock paths. No
sign-off was run on it. The plan was then reviewed (Design Review, section
10) and corrected from these figures.

1. Figures
----------

The trial's figures are given below beside the baseline's.

=======================================  ================  ================
Figure                                   Baseline (r36)    Trial
=======================================  ================  ================
Placed utilization (floorplan check)     75.93%            75.96%
Utilization after the routed repair      78.1%             77.9%
Placed cell area after repair (um2)      3,150             3,138
Global route overflow, first routes      1,597 tracks      5,909 tracks
Global route overflow, final             0                 0
Global route wire length (um)            154,503           158,834
Setup at global route, SS (ps)           +38.3             +17.6
Setup after routing, SS (ps)             +43.7             +61.6
Setup after the routed repair, SS (ps)   +51.8             +67.8
Hold after the routed repair, FF (ps)    +7.1              +4.5
Hold buffers, routed repair              36                65
``axi_clk`` - ``clk``, SS (ps)           +70.07            +55.99
``axi_clk`` - ``clk``, FF (ps)           +35.15            +26.85
SRAM clock arrival spread, SS (ps)       8.3               1.7
SRAM clock slew, SS (ps)                 64.4 to 72.3      63.6 to 65.3
Least SRAM input hold, FF (ps)           8.9               15.6
Stage balance spread (ps)                92.6              113.9
=======================================  ================  ================

The global route's tracks by layer at the end:

.. code-block:: text

   M2              125191         26174           20.91%
   M3              206818         49762           24.06%
   M4              159135         59592           37.45%
   M5              156566         20760           13.26%
   M6              109300         37431           34.25%
   M7              127296         10552            8.29%
   Total           884306        204271           23.10%
   Tightest area (124.3, 0.0) (126.5, 2.3) um: 114% of what detailed routing can fill; 0.6% of the die is above 100%.

The SRAM clock paths at SS, from the gate's clock pin on the common net to
the SRAM's clock pin:

.. code-block:: text

   u_pm.g_bank[0].u_cg_bank.u_icg/CLK   arr 210.6 slew 42.3 | net clknet_leaf_8_clk  loads 8
   u_pm.g_bank[0].u_ram.u_sram/clk      arr 289.1 slew 65.3
   u_pm.g_bank[1].u_cg_bank.u_icg/CLK   arr 210.4 slew 42.1
   u_pm.g_bank[1].u_ram.u_sram/clk      arr 288.6 slew 64.8
   u_pm.g_bank[2].u_cg_bank.u_icg/CLK   arr 210.2 slew 42.0
   u_pm.g_bank[2].u_ram.u_sram/clk      arr 288.0 slew 64.1
   u_pm.g_bank[3].u_cg_bank.u_icg/CLK   arr 209.9 slew 41.7
   u_pm.g_bank[3].u_ram.u_sram/clk      arr 287.3 slew 63.6

2. Findings
-----------

With the cluster on the lower edge, the nine rows above it join the core's
two parts, and setup after routing rose from +43.7 to +61.6 ps. The first
global routes overflowed more, at the east column's lower pin corner where
the SRAM pins now meet the core edge, and two extra passes cleared them.
The offset landed inside both windows, near the middle that the plan
predicted (29 ps at FF, 58 ps at SS). The four gates hang on one
``BUFx12`` leaf feed, see one input slew, and drive their SRAM pins within
1.8 ps of each other. The same trace of release 1.5's database showed that
bank 0's gate, one ``BUFx4`` deeper, saw 29.9 ps of input slew against
58.4 to 61.8 ps at the others and ran 9 to 12 ps faster, which is why its
SRAM pin was only 13 to 16 ps late while its gate's clock pin was 25 to 28
ps late.

The stage balance spread grew to 113.9 ps, within 150 ps, because the
slowest branch metrics path now starts at a copy of the reference levels
(869.9 ps). The routed repair added 65 hold buffers, within the 180 of the
plan.

3. Review
---------

The review found one high, seven medium and two low faults (Design Review,
section 10, Q1 to Q10). Q1 feared that the common feed net, if driven by a
small buffer, would delay its registers and the SRAM clocks; the trial
answers it with a ``BUFx12`` feed and the slews above. The plan was
corrected for Q2 to Q10: the SRAM clock trace, the cluster's placement rule
and its clipped halo, the routing supply over the SRAMs, the derivation of
the 80% bound and of the 22 ps setting, the stage balance trace, the power
figure, the drop estimate (about 2.2%), and the setting's name
(``SRAM_CLOCK_COMMON``).

4. Not run
----------

No sign-off, power run or drop analysis was run on the trial. The cause of
the timing loop path's loss in the baseline was not traced.
