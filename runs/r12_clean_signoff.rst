.. ==========================================================================
.. r12_clean_signoff.rst: sign-off from a clean checkout after the freeze
.. ==========================================================================

r12: Sign-off from a Clean Checkout
===================================

``make signoff`` was run in a fresh clone of commit ``ccc6708`` with an
empty build folder, at 8 threads, and took 12 minutes. It synthesized the
RTL of the second freeze, built the layout to GDS in the outline derived
from it, wrote the hand-off views, ran the whole sign-off and then the
project's own checks. ``make equiv-route`` followed on the same build.

.. code-block:: text

   SIGNOFF PASS rcd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan-shift: 8 chains of 406 407 406 407 406 407 407 500 flops, 1174 bits compared, pass
   xcheck: RTL runs core_reset axi_reset, netlist: 8 outputs known in cycles 4 to 400, pass
   fanout: 0 of 3344 registers drive more than 16 sinks, largest 16
   stage-balance: 3 stages, slowest 1012.3 ps, spread 73.2 ps (limit 150), 0 failures
   slvt-share: 0 of 21113 standard cells are SLVT, 0.0% (limit 25%)
   floorplan and scan checks passed
   equivalence: build/rcd/4_gpl.v equivalent in 11 s
   equivalence: build/rcd/final/rcd.v against build/rcd/4_gpl.v, copies powered
   up as their originals, equivalent in 4 s

The ``record`` check passed against the figures recorded in r10, and every
figure equals r10's: setup +0.059 ns, hold +0.009 ns, IR drop 1.13%,
21,113 placed cells, 3,158 um2 of cells and 23.5 mW on the workload. The
flow repeats exactly at a pinned thread count.

Later bench parts
-----------------

Two bench parts were added after this run: ``restart/restart_meet`` (a
restart pulse in the cycle in which a pending restart tags a pair) and
``sync_mark/mark_rewrite`` (``SYNC`` rewritten while a mark is half through
the descrambler). With them, ``signoff run --only
lock,design,bench,coverage,mutants,gatesim`` passed on the layout of this
run: 24 of 24 gate-level runs, lines 99.6% and branches 99.4%, mutants 30 of
30 and 19 of 20. The RTL and the layout are unchanged.
