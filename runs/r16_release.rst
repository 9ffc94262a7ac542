.. ==========================================================================
.. r16_release.rst: release run of rcd 1.0 from a clean checkout
.. ==========================================================================

r16: Release 1.0
================

``make release`` was run in a fresh clone of commit ``c1897bf``, the release
candidate, with ``build/`` a link to an empty folder, at 8 threads. It took
19 minutes and passed every step. The 12 testbench runs passed in
Verilator and in the four-state simulator, and the rest printed the lines
below.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 29 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rcd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   scan-shift: 8 chains of 406 407 406 407 406 407 407 500 flops, 1174 bits compared, pass
   xcheck: RTL runs core_reset axi_reset, netlist: 8 outputs known in cycles 4 to 400 (8 unknown at cycle 0, nrz_valid high in 189 cycles), pass, 0 failures
   fanout: 0 of 3344 registers drive more than 16 sinks, largest 16 (u_adc_in.x0[3]$_DFF_P__clone14)
   stage-balance: 3 stages, slowest 936.6 ps, spread 35.3 ps (limit 150), 0 failures
   slvt-share: 0 of 21331 standard cells are SLVT, 0.0% (limit 25%; R 19085, L 2246, SL 0)
   floorplan and scan checks passed
   equivalence: build/rcd/4_gpl.v equivalent in 11 s
   equivalence: build/rcd/final/rcd.v against build/rcd/4_gpl.v, copies powered up as their originals, equivalent in 4 s
   release: every step passed

The sign-off ran with ``--release``, which allows no open item, and its
report holds ``release: true`` and no check left out. The ``record`` check
found every main figure within its bound of r15's, and the routed DEF is the
same file as in r15, so every figure of r15 holds for this run.

1. Views against the sign-off
-----------------------------

``make compare-views`` read the views back as the SoC reads them and
compared them with the sign-off of the same layout. "Views" is the model,
or the views' netlist and SPEF in the static timer, and "Sign-off" is the
timer on the final netlist with the sign-off's own SPEF and the constraints
that the model was written from, without derate or driving cell, with the
5% OCV figure in brackets. Setup and hold count from the clock's edge at its
port. The largest difference is 0.6 ps, on the earliest NRZ output, well
inside the 5 ps at which the comparison fails.

====================================================  ======  =========================  ======================  ==========
Item                                                  Corner  Views                      Sign-off                Difference
====================================================  ======  =========================  ======================  ==========
ADC, input setup (ps)                                 SS      -38.2                      -38.2 (-20.2 with OCV)  -0.0
ADC, input setup (ps)                                 FF      -39.5                      -39.4 (-28.8 with OCV)  -0.0
ADC, input hold (ps)                                  SS      142.8                      142.8 (169.1 with OCV)  -0.0
ADC, input hold (ps)                                  FF      91.2                       91.3 (104.6 with OCV)   -0.0
phase code, clock to output, max (ps)                 SS      668.5                      668.3 (713.5 with OCV)  +0.3
phase code, clock to output, max (ps)                 FF      350.3                      350.1 (372.7 with OCV)  +0.2
phase code, clock to output, min (ps)                 SS      454.4                      454.7 (441.8 with OCV)  -0.4
phase code, clock to output, min (ps)                 FF      234.9                      235.1 (227.6 with OCV)  -0.2
NRZ, clock to output, max (ps)                        SS      612.8                      612.4 (654.8 with OCV)  +0.5
NRZ, clock to output, max (ps)                        FF      326.9                      326.6 (348.0 with OCV)  +0.3
NRZ, clock to output, min (ps)                        SS      478.7                      479.2 (465.0 with OCV)  -0.6
NRZ, clock to output, min (ps)                        FF      249.4                      249.6 (241.4 with OCV)  -0.3
AXI, input setup (ps)                                 SS      41.7                       41.7 (46.2 with OCV)    -0.0
AXI, input setup (ps)                                 FF      17.9                       17.9 (20.9 with OCV)    -0.0
AXI, input hold (ps)                                  SS      166.6                      166.7 (188.2 with OCV)  -0.0
AXI, input hold (ps)                                  FF      87.5                       87.4 (98.5 with OCV)    +0.0
AXI, clock to output, max (ps)                        SS      489.6                      489.4 (526.1 with OCV)  +0.2
AXI, clock to output, max (ps)                        FF      256.5                      256.3 (274.3 with OCV)  +0.1
AXI, clock to output, min (ps)                        SS      340.8                      341.3 (334.5 with OCV)  -0.5
AXI, clock to output, min (ps)                        FF      184.3                      184.4 (179.5 with OCV)  -0.1
scan, input setup (ps)                                SS      -78.0                      -78.0 (-64.8 with OCV)  -0.0
scan, input setup (ps)                                FF      -53.8                      -53.8 (-46.6 with OCV)  -0.0
scan, input hold (ps)                                 SS      143.7                      143.7 (170.2 with OCV)  -0.0
scan, input hold (ps)                                 FF      93.0                       93.0 (106.1 with OCV)   -0.0
scan, clock to output, max (ps)                       SS      450.7                      450.7 (485.0 with OCV)  +0.1
scan, clock to output, max (ps)                       FF      232.6                      232.4 (249.1 with OCV)  +0.1
scan, clock to output, min (ps)                       SS      384.0                      384.5 (375.0 with OCV)  -0.5
scan, clock to output, min (ps)                       FF      199.2                      199.3 (193.7 with OCV)  -0.2
rst_n, input setup (ps)                               SS      -32.7                      -32.7 (-11.8 with OCV)  -0.0
rst_n, input setup (ps)                               FF      -35.0                      -35.0 (-24.2 with OCV)  -0.0
rst_n, input hold (ps)                                SS      144.1                      144.1 (171.3 with OCV)  +0.0
rst_n, input hold (ps)                                FF      89.9                       89.9 (103.5 with OCV)   +0.0
axi_rst_n, input setup (ps)                           SS      -90.6                      -90.6 (-77.8 with OCV)  +0.0
axi_rst_n, input setup (ps)                           FF      -55.8                      -55.8 (-49.0 with OCV)  +0.0
axi_rst_n, input hold (ps)                            SS      131.9                      131.9 (153.9 with OCV)  -0.0
axi_rst_n, input hold (ps)                            FF      78.3                       78.3 (89.3 with OCV)    -0.0
Views netlist and SPEF, worst setup slack, func (ps)  SS      66.2                       66.2                    -0.0
Views netlist and SPEF, worst hold slack, func (ps)   SS      18.0                       18.0                    +0.0
Views netlist and SPEF, worst setup slack, func (ps)  FF      363.3                      363.5                   -0.3
Views netlist and SPEF, worst hold slack, func (ps)   FF      11.6                       11.6                    -0.0
LEF outline (um)                                              168.75 x 33.75             168.75 x 33.75          equal
LEF signal pins, east edge, M4                                67                         67                      equal
LEF signal pins, east edge, M6                                52                         52                      equal
LEF signal pins, west edge, M4                                28                         28                      equal
LEF signal pins, west edge, M6                                3                          3                       equal
LEF VDD pin shapes                                            8 on M9                    M9                      equal
LEF VSS pin shapes                                            8 on M9                    M9                      equal
LEF blockage on M1 (% of outline)                             100.00 (100.00 with pins)  used                    met
LEF blockage on M2 (% of outline)                             100.00 (100.00 with pins)  used                    met
LEF blockage on M3 (% of outline)                             100.00 (100.00 with pins)  used                    met
LEF blockage on M4 (% of outline)                             99.99 (100.00 with pins)   used                    met
LEF blockage on M5 (% of outline)                             100.00 (100.00 with pins)  used                    met
LEF blockage on M6 (% of outline)                             99.99 (100.00 with pins)   used                    met
LEF blockage on M7 (% of outline)                             100.00 (100.00 with pins)  used                    met
LEF blockage on M8 (% of outline)                             100.00 (100.00 with pins)  used                    met
LEF blockage on M9 (% of outline)                             85.04 (100.00 with pins)   used                    met
====================================================  ======  =========================  ======================  ==========

The paths between the two clocks give the window for ``axi_clk`` at its
port, relative to ``clk`` at its own (Integration notes, section 2).

.. code-block:: text

   SS: clk to axi_clk setup 410.8 ps, hold 101.8 ps; axi_clk to clk setup 473.4 ps, hold 68.3 ps; axi_clk may arrive -68.3 to +101.8 ps after clk; insertion delay clk 276.8 ps, axi_clk 231.9 ps
   FF: clk to axi_clk setup 767.9 ps, hold 41.9 ps; axi_clk to clk setup 816.2 ps, hold 29.1 ps; axi_clk may arrive -29.1 to +41.9 ps after clk; insertion delay clk 149.6 ps, axi_clk 127.5 ps
   axi_clk at the ports, relative to clk, at every corner: -29.1 to +41.9 ps

2. Worst paths and clock trees
------------------------------

The excerpt below was written by ``make timing-excerpt`` from this run's
sign-off output. It equals that of r15.


Generated by ``make timing-excerpt`` from the sign-off output in ``build/signoff/rcd``
(version 1.6d, PASS), layout ``rcd.def`` 9e56d03c7198.

The five worst setup endpoints in the functional mode at SS are listed below.
Depth counts the cells between the launching pin and the endpoint.

============================  ============================  ==========  ===============  =============
Start                         End                           Slack (ps)  Depth (buffers)  Unit
============================  ============================  ==========  ===============  =============
u_acs.g_group[2].cand_q[104]  u_acs.g_group[2].cand_q[107]  +66.2       23 (0)           detector loop
u_acs.g_group[1].cand_q[11]   u_acs.g_group[0].cand_q[138]  +68.8       22 (0)           detector loop
u_acs.g_group[2].cand_q[104]  u_acs.g_group[2].cand_q[27]   +70.0       23 (0)           detector loop
u_acs.g_group[1].cand_q[45]   u_acs.g_group[1].cand_q[139]  +73.5       23 (0)           detector loop
u_acs.g_group[2].cand_q[95]   u_acs.g_group[2].cand_q[147]  +74.3       22 (0)           detector loop
============================  ============================  ==========  ===============  =============

The five worst hold endpoints in the functional mode at FF are listed below.

==============  ===========================  ==========  ===============  ==========================
Start           End                          Slack (ps)  Depth (buffers)  Unit
==============  ===========================  ==========  ===============  ==========================
u_acs.dec[31]   u_pm.g_bank[0].u_ram.u_sram  +11.6       2 (1)            detector loop to SRAM pins
s_axi_wdata[4]  u_axi.w_data[4]              +11.7       1 (1)            AXI port to AXI slave
u_acs.dec[0]    u_pm.g_bank[2].u_ram.u_sram  +11.9       4 (3)            detector loop to SRAM pins
s_axi_wdata[6]  u_axi.w_data[6]              +12.1       1 (1)            AXI port to AXI slave
u_acs.dec[31]   u_pm.g_bank[1].u_ram.u_sram  +12.4       2 (1)            detector loop to SRAM pins
==============  ===========================  ==========  ===============  ==========================

The five worst hold endpoints in the functional mode at SS are listed below.

===============  =======================  ==========  ===============  =====================
Start            End                      Slack (ps)  Depth (buffers)  Unit
===============  =======================  ==========  ===============  =====================
s_axi_wdata[6]   u_axi.w_data[6]          +18.0       1 (1)            AXI port to AXI slave
s_axi_wdata[4]   u_axi.w_data[4]          +28.1       1 (1)            AXI port to AXI slave
s_axi_araddr[2]  u_axi.ar_word[0]_clone1  +29.2       1 (1)            AXI port to AXI slave
s_axi_araddr[4]  u_axi.ar_word[2]_clone1  +29.2       1 (1)            AXI port to AXI slave
s_axi_wdata[12]  u_axi.w_data[12]         +30.5       1 (1)            AXI port to AXI slave
===============  =======================  ==========  ===============  =====================

The worst slack of each path group is given below in ps, from a timer session
on the sign-off's own parasitics and constraints of each mode and corner.

==================  =============  ============  ============  ==============  =============  =============
Group               func setup SS  func hold SS  func hold FF  shift setup SS  shift hold SS  shift hold FF
==================  =============  ============  ============  ==============  =============  =============
clk to clk          +66.2          +48.4         +11.6         +8890.2         +48.4          +11.6
axi_clk to axi_clk  +1040.6        +51.5         +19.3         +8688.6         +51.5          +19.3
clk to axi_clk      +410.8         +101.8        +41.9         +9234.8         +101.8         +41.9
axi_clk to clk      +473.4         +68.3         +29.1         +9297.4         +68.3          +29.1
ADC in              +393.6         +78.9         +26.1         +6687.6         +78.9          +26.1
phase code out      +255.1         +177.8        +80.9         +6528.6         +192.6         +88.6
NRZ out             +193.8         +201.0        +94.7         +6607.8         +201.0         +94.7
AXI in              +841.3         +18.0         +11.7         +6669.3         +18.0          +11.7
AXI out             +860.4         +112.3        +53.3         +6688.4         +112.3         +53.3
scan in             +442.0         +61.7         +19.0         +6334.9         +61.7          +19.0
scan out            +483.6         +111.0        +50.8         +6777.6         +111.0         +50.8
reset in            +385.2         +52.2         +20.8         +6679.2         +52.2          +20.8
==================  =============  ============  ============  ==============  =============  =============

The clock trees are given below, with arrivals in ps as the mean of the early
and late arrival in the functional mode. Skew is the largest less the smallest
arrival. Registers without a clock or a load are left out (0 at SS).

=======  ======  =========  =====  ========  =======  =====  ====  =====  =====
Clock    Corner  Registers  SRAMs  Smallest  Largest  Mean   Skew  Gates  Gated
=======  ======  =========  =====  ========  =======  =====  ====  =====  =====
clk      SS      2846       4      268.9     312.4    276.8  43.5  63     96.9%
axi_clk  SS      500        0      220.0     244.2    231.9  24.2  58     97.8%
clk      FF      2846       4      142.4     164.9    149.6  22.6  63     96.9%
axi_clk  FF      500        0      121.0     132.3    127.5  11.3  58     97.8%
=======  ======  =========  =====  ========  =======  =====  ====  =====  =====

The offset of ``axi_clk`` against ``clk`` at the two registers of every
crossing path is given below in ps, negative where ``axi_clk`` is early.
The 4 paths that end at a clock gate's enable are left out.

==========================  ======  =====  ========================  =====  ========  =======
Paths                       Corner  Count  Registers (clk, axi_clk)  Mean   Smallest  Largest
==========================  ======  =====  ========================  =====  ========  =======
clk to axi_clk              SS      887    59, 32                    -38.9  -44.2     -33.9
axi_clk to clk              SS      579    544, 432                  -48.6  -63.4     -39.6
port budget reference pins  SS             1, 1                      -44.9
clk to axi_clk              FF      887    59, 32                    -21.7  -25.0     -19.4
axi_clk to clk              FF      579    544, 432                  -23.8  -34.8     -18.8
port budget reference pins  FF             1, 1                      -22.1
==========================  ======  =====  ========================  =====  ========  =======

3. CI on the candidate
----------------------

CI (``.ci/run``) then failed on the candidate in the placement checks that
it runs on the placed database, with 768 failures, every one a supply pin
of a spare cell.

.. code-block:: text

   FAIL spare_axi_4_bufx4_0/VDD is not connected
   FAIL spare_axi_4_bufx4_0/VSS is not connected
   Error: checks.tcl, 102 768 placement checks failed

The spare cells are created after the power grid's global connection, and
only the routing stage connected their supplies, so the placed database
had them open while the routed one was complete. The spare-cell script now
connects them as soon as the groups are placed (``0bf07c8``). The routed DEF
built from that commit is the same file as that of r15 and r16. The release
run was made again on it (r17).

4. Not run
----------

No SoC-level timing was run with the views, and no router has tried the
abstract's pin access at the SoC. The SRAMs are empty cells in the GDS, so
their layout was neither checked nor merged. No metal-only correction was
made with the spare cells.
