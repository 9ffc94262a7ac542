.. ==========================================================================
.. r36_revision_c_baseline.rst: revision B's settings in the smaller outline
.. ==========================================================================

r36: Revision C Baseline
========================

Revision B's release 1.5 netlist was placed and routed in revision C's
outline with revision B's settings, before any other change, by ``make
revc-eco`` at 8 threads in under two minutes (commit ``97c5007``, whose
``flow/rcd_1g_c.mk`` holds only the outline, the utilization and the pin
file). The netlist is that of revision B, byte for byte, since the
sources and synthesis settings are the same. The layout was kept as
``build/rcd_1g_c_base`` and measured with ``make check-clocks``, the
floorplan check and the timing of each path group. No sign-off was run on
it.

1. Figures
----------

The figures are given below beside revision B's layout of release 1.5
(r34). Setup and hold after repair are the flow's timing on OpenROAD's
extraction.

=======================================  ================  ================
Figure                                   Revision B (r34)  Baseline
=======================================  ================  ================
Die (um)                                 168.75 x 33.75    155.25 x 31.05
Start utilization                        54.75%            65.15%
Utilization after placement              64.5%             76.1%
Utilization after the tree               65.9%             78.0%
Utilization after the routed repair      66.0%             78.1%
Placed cell area after repair (um2)      3,165             3,150
Global route overflow, first routes      1,234 tracks      1,597 tracks
Global route overflow, final             0                 0
Global route wire length (um)            162,526           154,503
Setup at global route, SS (ps)           +41.8             +38.3
Setup after routing, SS (ps)             +63.3             +43.7
Setup after the routed repair, SS (ps)   +69.1             +51.8
Hold after the routed repair, FF (ps)    +5.3              +7.1
Hold buffers, routed repair              26                36
``axi_clk`` - ``clk``, SS (ps)           in window         +70.07
``axi_clk`` - ``clk``, FF (ps)           in window         +35.15
SRAM clock arrivals, SS (ps)             291.3 to 307.9    265.8 to 274.1
=======================================  ================  ================

The global route's tracks by layer, in use at the end:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              125532         25113           20.01%
   M3              207269         48890           23.59%
   M4              159196         57445           36.08%
   M5              156714         19509           12.45%
   M6              109998         37382           33.98%
   M7              127288          9308            7.31%
   Total           885997        197647           22.31%
   Tightest area (125.4, 14.8) (127.7, 17.1) um: 112% of what detailed routing can fill

The worst path of each group after routing, at SS:

.. code-block:: text

   branch metrics           1029      63.4  u_eq.y1[0]$_DFF_P__clone3/QN -> u_bmu.q1[17]$_DFF_P_/D
   detector loop (ACS)      1787      59.0  u_acs.g_group[3].cand_q[57]$_SDFF_PP0_/QN -> u_acs.g_group[1].cand_q[39]$_SDFF_PP0_/D
   equalizer                1322      58.3  u_eq.coef[11][7]$_DFF_P__clone1/QN -> u_eq.g_tap[12].sum_q[8]$_SDFF_PP0_/D
   timing loop               263      43.7  u_tr.ki[1]$_DFF_P_/QN -> u_tr.freq[15]$_SDFF_PP0_/D

2. Findings
-----------

The outline holds the netlist. Placement reached 76.1% and the routed
repair 78.1%, global routing ended without overflow and detailed routing
without violations, and setup kept +51.8 ps after the repair. The
cluster, centred in a core only 0.49 um taller than the cluster with its
halos, cut every row, so the core fell into three parts joined only above
M4. The placement picture shows the detector's ACS logic in all three,
west of the cluster, in the channel and east of it, and the tightest
global-route area lay in the east column's 2 um gap between its SRAMs.

The tree stage set ``axi_clk`` 28 ps after ``clk`` at FF, and routing
added 7 ps to it, so the offset came to +70.07 ps at SS, above its window
of 47 to 67 ps (``make check-clocks`` failed on it). Bank 3's gate hung on
a net one ``BUFx4`` below the leaf net that fed banks 0 and 1, and its
SRAM clock arrived 8.3 ps after the earliest, as bank 0's had in release
1.5. The floorplan check failed on the placed utilization of 75.93%, above
the 70% it held the earlier layouts to:

.. code-block:: text

   core 153.090 x 28.890 um, die 155.250 x 31.050 um, starting utilization 65.15%, placed 75.93%
   chains 0: 415, 1: 415, 2: 415, 3: 415, 4: 415, 5: 415, 6: 415, 7: 521
   FAIL placed utilization 75.93%, above 70.0%

These figures set the plan of revision C (Specification, section 17): the
cluster on the core's lower edge, one feed net for the four SRAM gates,
22 ps of offset at FF and a placed utilization bound of 80%. With the
cluster low, the floorplan check's new cluster test was seen failing on
this baseline (``macro cluster is 2.232 um above the core's lower edge``).
