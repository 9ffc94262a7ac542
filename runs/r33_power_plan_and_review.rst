.. ==========================================================================
.. r33_power_plan_and_review.rst: power changes measured alone, and review
.. ==========================================================================

r33: Power Plan Trials and Review
=================================

The changes of revision B's power plan (Specification, section 16.2) were
laid out alone on the 1.4 sources, each in a scratch folder at 4 threads
with the settings of ``flow/rcd_1g_b.mk`` at commit ``319b125``, and
measured with sign-off's power check as in r30:

.. code-block:: none

   make revb-final BUILD=build/t15_gate REVB_BUILD=build/t15_gate ... \
     REVB_PATCHES='eco/rcd_1_1.patch eco/rcd_1_3.patch eco/rcd_1_4.patch <change>'
   signoff run signoff/rcd_1g_b.toml --only power -D layout=build/t15_gate/final \
     -D synth=build/t15_gate/synth -j 3 --out build/signoff/t15_gate_power

1. First trial of the gate
--------------------------

The first layout with the gates left each SRAM on the wrapper's
``ICGx1``, which drove the 25.6 fF clock pin with a slew of 387 ps and a
delay of 171 ps at SS:

.. code-block:: none

   25.6  386.7  170.7  431.5 ^ u_pm.g_bank[0].u_cg_bank.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        290.1    3.1  434.6 ^ u_pm.g_bank[0].u_ram.u_sram/clk (fakeram_32x46)

Sizing the gate on the tree stage's database gave these SRAM clock slews
and arrivals at SS (bank 0, gate on the copy of the feed buffer):

==========  =======  =========
Gate        Slew     Arrival
==========  =======  =========
ICGx1       290 ps   491 ps
ICGx2       148 ps   409 ps
ICGx4        78 ps   373 ps
ICGx5        65 ps   368 ps
ICGx8DC      42 ps   357 ps
==========  =======  =========

The registers' mean arrival was 329 ps, so the gate adds about 60 ps. The
run was stopped, the tree stage was made to hang each SRAM gate where the
SRAM had hung and to size it (``SRAM_CLOCK_GATE``, ``ICGx5``), and the
gates were taken one level up (``SRAM_CLOCK_LEVEL`` 2).

2. Changes alone
----------------

The table below gives sign-off's power at SS and the flow's timing after
the routed repair (functional mode).

===================  ==========  =========  =========  ==========  ===========
Layout               Power (mW)  Change     Setup SS   Hold FF     SRAM hold
===================  ==========  =========  =========  ==========  ===========
1.4 (r30)            25.855      -          +71.8 ps   +3.1 ps     8 ps held
Gate alone           23.168      -2.687     +69.0 ps   +3.1 ps     9.9 ps
Write data alone     25.808      -0.047     +69.5 ps   +2.7 ps     n/a
Both                 23.165      -2.690     +64.5 ps   +5.8 ps     17.0 ps
===================  ==========  =========  =========  ==========  ===========

The breakdown of each layout (``make power-breakdown``) showed where the
change came from:

===============================  ======  =====  ==========  =====
Class (mW)                       1.4     Gate   Write data  Both
===============================  ======  =====  ==========  =====
SRAM clock pins                  10.760  8.057  10.760      8.057
SRAM other pins and their nets   0.131   0.119  0.068       0.063
Combinational and repair cells   3.963   3.980  3.994       3.989
Hold buffers                     0.040   0.055  0.071       0.063
===============================  ======  =====  ==========  =====

With the gate, each SRAM clock pin saw 1.493 to 1.504 x 10^9 edges a
second, three quarters of the 2 x 10^9 of release 1.4. The gate-alone
layout passed sign-off's timing checks (``--only timing``, 8 checks) with
setup +69.1 ps and hold +5.3 ps, and ``make check-clocks`` gave the SRAMs
+5.7 to +21.5 ps against the registers at SS, +1.1 to +8.3 ps at FF,
slews of 64.8 to 70.4 ps at SS, and 9.9 ps of hold at the least SRAM
input. Its routed repair added 26 hold buffers, 426 in all.

3. Review
---------

The plan was reviewed before the layout of r34. The seven findings and
their fixes are in Design Review, section 9. The write data change was not
taken (P1): its saving was a third of the spread between layouts of the
same settings. The assertion gained a check of each bank's role
independent of ``ce`` (P4), and ``make check-clocks`` a bound on the SRAM
clock slew with a planted fault (P3). It was seen to fail on a copy of the
gate-alone layout with one gate taken back to ``ICGx1``:

.. code-block:: none

   check-clocks: SRAM clock slew of u_pm.g_bank[0].u_ram.u_sram/clk is 290.5 ps at SS, above 80 ps
   check-clocks: 46 of 184 SRAM inputs below 8 ps of hold at FF, least -31.0 ps at u_pm.g_bank[0].u_ram.u_sram/wd_in[0]
   check-clocks: FAIL, 2 of the clock targets missed

The grade's layout was built again from the changed tree stage script in
a scratch folder, and its DEF came out as released (``95a46244``).
