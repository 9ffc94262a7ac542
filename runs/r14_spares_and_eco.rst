.. ==========================================================================
.. r14_spares_and_eco.rst: spare-cell groups and the post-route ECO stage
.. ==========================================================================

r14: Spare Cells and the ECO Stage
==================================

Two parts were added to the flow after routing and placement. Spare-cell
groups are placed after detailed placement (``flow/spares.tcl``), and a
stage ``7_eco`` (``flow/eco.tcl``) repairs the routed database on extracted
wires and reroutes it incrementally before ``final``. Both were built at 4
threads on the flow of ``ccc6708``, and the sign-off groups named below were
run with ``--only`` on each layout.

1. Spare flops
--------------

The first build (``e76c9db``) had 24 groups, each with a scan-less flop
(``DFFHQNx1``, data and clock tied low) besides its gates. Sign-off's
structure, equivalence, RTL, placement, routing, LVS, DRC, gate-level
simulation and timing checks passed on its routed layout (setup +0.0445 ns,
hold +0.0087 ns), and so did ``make equiv-route``. The scan shift check
failed on every spare flop:

.. code-block:: text

   DFFHQNx1 has no scan input   (24 instances spare_*_dffhqnx1_0)

Every flop of the block is a scan flop in one of the 8 chains
(Specification, section 10), and a spare flop taken into use would hold
state outside them. The check was kept, and the groups were rebuilt with
combinational cells only (``917eab6``): 32 groups of 12 cells, 384 cells and
32.7 um2, 1.03% of r10's placed cell area. The count, the mix and the
shares by region are derived in the Specification, section 11.7.

2. ECO stage
------------

On the layout of ``917eab6`` the stage found nothing to repair and said so.

.. code-block:: text

   before repair
     func  ss        setup    32.8 ps  hold    22.0 ps
     func  ff        setup   339.3 ps  hold     9.4 ps
   eco: 0 cells added, 0 resized, 0 removed, 0 moved, 0 nets rerouted
   eco: no change
   eco: 0 unrouted nets, 0 rule violations

The hold margin of the stage is -0.01 ps, because at exactly 0 the repair
also padded endpoints that already met hold (17 buffers on the layout of
``6b8f458`` at +10.2 ps). Three inputs made by hand, in a scratch copy of
the build, showed the stage at work:

===============================================  ==============================================
Input                                            Outcome
===============================================  ==============================================
Hold margin raised to 15 ps                      264 buffers added, 65 resized, 643 nets
                                                 rerouted in 20 s, FF hold 9.4 to 19.7 ps,
                                                 SS setup unchanged at 32.8 ps
One cell on the worst setup path downsized       slack rose from 34.5 to 37.3 ps, no change
One net's wire removed and blocked on M2 to M7   stage failed with 11 violations, exit 1
===============================================  ==============================================

3. Results
----------

The table gives sign-off's figures for the two layouts (``--only`` the
groups named in section 1, and grid, macros, power and IR drop on
``917eab6``), beside r12.

==============================  ============  ============  ============
Figure                          r12           ``e76c9db``   ``917eab6``
==============================  ============  ============  ============
Setup slack, func SS (ns)       +0.059        +0.0445       +0.041
Hold slack (ns)                 +0.009        +0.0087       +0.010
Spare cells                     0             312           384
Cell area (um2)                 3,158         n/a           3,176.8
Power, workload at SS (mW)      23.5          n/a           23.5
Static IR drop, worst rail      1.13%         n/a           1.13%
Scan shift check                pass          fail          pass
==============================  ============  ============  ============

4. Not run
----------

The bench, coverage, mutant, crossing and project checks were not run on
these layouts, nor a whole sign-off. The stage finds an open only as a
signal net without any wire, and leaves a broken wire to sign-off's
routing check. Its count of rerouted nets leaves out nets that the router
rewires on its own. Spare flops in the scan chains, clocked by the tree,
were not tried.
