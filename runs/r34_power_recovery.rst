.. ==========================================================================
.. r34_power_recovery.rst: revision B of release 1.5, layout and sign-off
.. ==========================================================================

r34: Power Recovery of Revision B, Layout and Sign-off
======================================================

Revision B of release 1.5 was laid out in ``build/rcd_1g_b`` from the
corrected plan (Specification, section 16) at 8 threads, and signed off
with ``--record`` at commit ``7d8a31a`` by ``make revb-signoff
SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` (14 minutes). The layout is the
gate-alone trial of r33: its DEF came out byte for byte the same
(``03330d97``) at 8 threads as at 4.

1. Sign-off
-----------

.. code-block:: none

   PASS  power        4 of 4 items passed, 402 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 90 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=23.168 period_ns=1 setup_slack_ns=0.069118 hold_slack_ns=0.005345 ...
   SIGNOFF PASS rcd_1g_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The power check ran the workload on the routed netlist with 100% of 84,513
pins annotated. The 13 faults include ``sram_gate_shrunk`` (section 3).
The table below gives the figures against release 1.4 (r30).

==============================  ==============  ==============
Figure                          1.4 (r30)       1.5 (r34)
==============================  ==============  ==============
Power at SS on the workload     25.855 mW       23.168 mW
SRAMs (sign-off's macro power)  16.99 mW        14.28 mW
Setup at SS                     +71.8 ps        +69.1 ps
Hold at SS, FF                  +3.1, +4.0 ps   +12.5, +5.3 ps
Static drop VDD, VSS            1.47%, 1.58%    1.24%, 1.30%
Synthesized cells               18,164          18,266
Wire length                     122,298 um      118,346 um
Port register spread, ``clk``   9.9 ps          24.9 ps
==============================  ==============  ==============

``make revb-power-breakdown`` on the sign-off's power run (it bounds the
SRAM clock edges at 1.51 x 10^9 a second):

.. code-block:: none

   SRAMs
     clock pins                                    8.057     34.8
     other pins and their nets                     0.119      0.5
     leakage                                       0.516      2.2
     fixed allowance                               5.680     24.5
   clock network
     tree buffers                                  1.218      5.3
     clock gates                                   0.168      0.7
   ...
   sum of the classes                             23.168    100.0
   sign-off power_mw                              23.168    +0.00
   power-breakdown: PASS, 23.168 mW against 23.168 mW (+0.000 %)

The SRAM clock pins saw 1.493 to 1.504 x 10^9 edges a second, so the
bank clock gates act in the routed netlist as in the RTL.

``make revb-power-table`` gave the power at the three installed corners,
listed below with the grade's and release 1.4's tables (release notes,
sections 2.2 and 4.2), in mW. The SRAM column is the Liberty figure with
the fixed allowance.

==========  ======  =====  =====  =====
Layout      Corner  Total  SRAMs  Logic
==========  ======  =====  =====  =====
Grade       SS      25.68  16.99  8.69
Grade       TT      27.85  16.99  10.86
Grade       FF      31.15  16.99  14.16
1.4         SS      25.86  16.99  8.86
1.4         TT      28.04  17.00  11.04
1.4         FF      31.40  17.00  14.41
1.5         SS      23.17  14.29  8.89
1.5         TT      25.34  14.29  11.05
1.5         FF      28.71  14.29  14.42
==========  ======  =====  =====  =====

``make revb-timing-excerpt`` gave the worst endpoints. The worst setup
path now runs from the configuration copies into the branch metrics, no
longer in the detector loop (+71.8 ps in 1.4), and the worst hold is still
at an AXI write-data input:

.. code-block:: none

   u_bmu.ref_copy[208]  u_bmu.q1[159]  +69.1       14 (0)           AXI to core copies to branch metric
   u_bmu.ref_copy[168]  u_bmu.q1[131]  +70.0       13 (0)           AXI to core copies to branch metric
   s_axi_wdata[4]       u_axi.w_data[4]  +5.3      1 (1)            AXI port to AXI slave (hold, FF)
   s_axi_wdata[4]       u_axi.w_data[4]  +12.5     1 (1)            AXI port to AXI slave (hold, SS)

2. Own checks
-------------

``make revb-signoff`` ran the own checks on the same layout, and all
passed: scan shift through the 8 chains (415 flops in chains 0 to 6, 521
in chain 7), the four-state reset run, fanout (largest 16 sinks), stage
balance (101.1 ps spread, limit 150 ps), SLVT share (none), floorplan and
scan, and the plan's checks:

.. code-block:: none

   SRAM                         Arrival SS  Offset SS  Slew SS  Arrival FF  Offset FF  Slew FF
   u_pm.g_bank[0].u_ram.u_sram       288.7      +21.5     65.1       153.2       +8.3     29.8
   u_pm.g_bank[1].u_ram.u_sram       273.9       +6.7     64.8       148.3       +3.3     29.4
   u_pm.g_bank[2].u_ram.u_sram       272.9       +5.7     69.6       146.0       +1.1     33.1
   u_pm.g_bank[3].u_ram.u_sram       275.7       +8.5     70.4       148.7       +3.8     33.9
   SRAM clock slew at SS: at most 80 ps, 0 of 4 above
   clk -> axi_clk         32   45.0      42      0         u_axi.r_data[14]$_SDFF_PP0_/D
   axi_clk -> clk        552   37.8      30      0         u_bmu.ref_copy[118]$_DFF_P_/D
   SRAM inputs           184    9.9       8      0  u_pm.g_bank[3].u_ram.u_sram/wd_in[2]
   check-clocks: pass, offsets inside their windows and hold above the margins
   check-loop-region: pass, 145 registers inside timing_loop, 9.4 um from the pins
   spares: 366 of 366 as planned in 32 groups, 39 flops, as in the pool, all R
   Hold buffers in build/rcd_1g_b/final/rcd.v: 26 from the routed repair (at most 180), 400 from the tree stage, 426 in all (at most 1528)

The offset was +58.6 ps at SS and +30.3 ps at FF. The gates stand 3.4 to
10.7 um (Manhattan) from their SRAM clock pins, the nearer two beside banks
0 and 1. Bank 0 arrives 13 to 16 ps later than the others at SS although
its gate is 3.9 um from its pin, so the difference comes from the feed net
on which its gate hangs. It was not traced further.

3. Checks seen to fail
----------------------

The new bound of ``make check-clocks`` failed on a copy of this layout's
routed database with bank 0's gate taken back to ``ICGx1`` (r33, and as
the fault ``sram_gate_shrunk`` of this sign-off). ``make
revb-bank-check-mutants`` stopped each of its four mutants with the check's
message in both simulators:

.. code-block:: none

   mutants: bank_clock_running         four-state caught by the check ...: bank 0: 1 clock edges in a cycle without chip or scan enable
   mutants: bank_clock_stops_in_write  four-state caught by the check ...: bank 0: 0 clock edges in a cycle with chip or scan enable
   mutants: bank_enabled_when_held     four-state caught by the check ...: bank 2: 1 clock edges in a cycle of its held phase or a core reset
   mutants: bank_enabled_in_reset      four-state caught by the check ...: bank 0: 1 clock edges in a cycle of its held phase or a core reset
   mutants: 4 of 4 caught

The 1.4 testbench alone passes three of them; only the stopped clock loses
data that it reads. ``make revb-mutants-1-5`` caught all 12 mutants of
the changed lines in both simulators; the mutant that ties the gate's test
enable low is caught only by the unit bench that shifts scan in every
phase. ``make power-breakdown`` with the edge bound failed on the 1.4 run
(``an SRAM clock pin sees 2e+09 edges a second, more than 1.51e+09``).

4. Equivalence against 1.4
--------------------------

The equivalence checker was asked to prove the 1.5 RTL equal to the 1.4
RTL with the SRAM's behavioural model in place of the black box. Its
wrapper refuses RTL as the candidate, because the candidate is read as a
netlist without parameters, so the 1.5 RTL with the model was synthesized
(8,243 registers) and proved equal to the 1.5 RTL in 353 s. Against the
1.4 RTL three runs ended undecided: with the wrapper's settings after
1,200 s, when the search had found no relation between the registers, with
the reset named after 600 s, and with the reset named and unknown values of
the 1.4 design taken as free after 600 s. Each left 932 registers without a
partner. The checker's verdicts are quoted in Tools, section 7. These runs were made on the
first form of the patch, which also gated the write data; none was run on
the final patch. The proof is not claimed, and the bound check of section
3 stands in its place, as the plan allows. The last two runs used job
files edited by hand, which the wrapper cannot write.

5. Hand-off
-----------

The views agree with the sign-off within 0.6 ps (``make
revb-compare-views``), the hand-off constraints give every port's worst
slack within 0.01 ps of the project's (``make revb-check-views-sdc``), and
the abstract equals the grade's (``make revb-compare-lef``). ``make
revb-port-timing`` gave the table of Integration notes, section 13.3: the
inputs need 3.0 to 16.9 ps less hold than with the 1.4 models, and the
latest AXI output comes 32.7 ps later at SS. The ``axi_clk`` window at the
ports is -37.8 to +45.0 ps at every corner.

6. Not run or left open
-----------------------

* The equivalence run on the final patch (section 4).
* The SRAM's figures rest on its abstract Liberty model and the fixed
  allowance, so the saving is an estimate of that model.
* The stage balance spread grew from 42.7 to 101.1 ps, within its limit of
  150 ps. Its cause was not traced.
