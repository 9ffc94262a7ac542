.. ==========================================================================
.. r32_power_breakdown.rst: power by class of revision B and the grade
.. ==========================================================================

r32: Power Breakdown of Revision B and the Grade
================================================

Revision B's 1.4 layout (r30, DEF ``775e8893``) measured 25.855 mW at SS on
the workload against its new limit of 24.0 mW. ``make power-breakdown``
(commit ``b3e372d``) was written to show where that power goes, and run on
two power checks of sign-off made for it:

.. code-block:: none

   signoff run signoff/rcd_1g_b.toml --only power -D layout=<1.4 layout>/final \
     -D synth=<1.4 layout>/synth -j 4 --out build/signoff/pb_revb14
   signoff run signoff/rcd_1g.toml --only power -j 4 --out build/signoff/pb_grade

Both checks passed (4 of 4 items) with 25.855 and 25.675 mW.

1. Classes
----------

The script reads the run's instance table, the clock edges of its
activity, the netlist and the configuration's fixed SRAM allowance. The
instance table gives each SRAM one internal figure, of which the clock
pins' share is the edges in the activity times the Liberty's 1.345 pJ for
each edge. The allowance of 1.42 mW for each SRAM appears only in the
report's figures (``power_mw`` and ``macro_power_mw``), not in the table.
The classes added up to sign-off's totals exactly in both runs:

.. code-block:: none

                                                      pb_grade             pb_revb14
   SRAMs
     clock pins                                   10.760     41.9       10.760     41.6
     other pins and their nets                     0.119      0.5        0.131      0.5
     leakage                                       0.516      2.0        0.516      2.0
     fixed allowance                               5.680     22.1        5.680     22.0
   clock network
     tree buffers                                  1.226      4.8        1.279      4.9
     clock gates                                   0.117      0.5        0.134      0.5
   registers
     clocked every cycle                           0.097      0.4        0.102      0.4
     clock gated                                   2.563     10.0        2.597     10.0
     output nets                                   0.535      2.1        0.541      2.1
   other logic
     combinational and repair                      3.795     14.8        3.963     15.3
     hold buffers                                  0.163      0.6        0.040      0.2
     spare cells                                   0.033      0.1        0.033      0.1
   leakage of the standard cells
     RVT                                           0.027      0.1        0.025      0.1
     LVT                                           0.045      0.2        0.053      0.2
   sum of the classes                             25.675    100.0       25.855    100.0
   sign-off power_mw                              25.675    +0.00       25.855    +0.00

By unit, the path memory ``u_pm`` takes 17.38 mW (its four SRAMs 17.09),
the ACS 2.77, the equalizer 2.54, the branch metrics 1.14 and the tree
1.28 mW. The activity gives every SRAM clock pin 2 x 10^9 edges a second,
the clock's full rate, in both layouts.

2. Failure on a bad input
-------------------------

A copy of the 1.4 run with the 897 rows of ``u_acs`` removed from its
instance table (``tests/faults/drop_power_rows.py``) failed:

.. code-block:: none

   power-breakdown: FAIL, ...: instances.tsv lacks 897 of the netlist's 20634 instances (first u_acs.best_state[0]$_DFF_P_, ...)
   power-breakdown: FAIL, ...: the classes add up to 24.455 mW, sign-off's power_mw is 25.855 mW (-5.41 %, at most 0.5 % allowed)

A renamed column, a field that is not a number, a short line and a missing
activity file each failed with their own message. No breakdown is written
for a run whose power check did not pass.

3. Limits of the breakdown
--------------------------

* The SRAM classes rest on the SRAM's abstract Liberty model and the fixed
  allowance, so they are estimates, as sign-off's own note says.
* The SRAMs' other pins include the switching of cells that drive only SRAM
  inputs, so the hold buffers on those inputs count there and not as hold
  buffers. This explains part of the difference in the hold buffer row.
* About 16,000 synthesized cells carry no unit in their names. They take
  the unit that most of their loads belong to.
* Register internal power is not split by pin. Registers are classed by
  their clock pin's edges against their clock's.
* The sum check catches lost or unread rows and a wrong allowance, not a
  row in the wrong class, since the classes divide the table.
* Glitch power is not counted, as in sign-off.
