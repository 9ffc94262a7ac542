.. ==========================================================================
.. r21_release_1_1.rst: release run of rcd 1.1 with 1.0 beside it
.. ==========================================================================

r21: Release 1.1
================

``make release`` was run in a fresh clone of commit ``e0d5837``, the
release candidate of 1.1, with ``build/`` a link to an empty folder, at 8
threads. It built release 1.0 from synthesis to GDS and release 1.1 as the
engineering change on it, and ran both configurations' whole sign-offs with
``--release`` and every other step of the target. It passed every step in 63 minutes and printed ``release: every step passed``. CI
(``.ci/run``) passed on the same commit in a fresh clone with an empty home
folder (8 passed, 284 s).

The lines below are from the run, in its order.

.. code-block:: text

   verilator and simulator: 12 of 12 runs pass (1.0 bench), 12 of 12 runs pass (1.1 bench)
   mutants: 17 of 17 caught
   PASS  faults       8 of 8 items passed, 38 s
   SIGNOFF PASS rcd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   scan-shift: 8 chains of 406 407 406 407 406 407 407 500 flops, 1174 bits compared, pass
   floorplan and scan checks passed
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS rcd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan-shift: 8 chains of 407 407 407 407 407 407 408 509 flops, 1233 bits compared, pass
   floorplan and scan checks passed
   equivalence: build/rcd/final/rcd.v against build/rcd/4_gpl.v, copies powered up as their originals, equivalent in 5 s
   equivalence: build/rcd_eco/final/rcd.v against build/rcd_eco/rcd_uncopied.v, copies powered up as their originals, equivalent in 3 s
   views of 1.0 against its sign-off: 40 items, largest difference 0.6 ps (NRZ clock to output, min, SS)
   views of 1.1 against its sign-off: 40 items, largest difference 0.6 ps (NRZ clock to output, min, SS)
   hand-off constraints match the project's own (1.0: 123 and 124 ports timed, 1.1: 128 and 129; largest difference 0.0000 ps)
   abstracts equal in outline, pins and supply pins
   release: every step passed

Both sign-offs ran with ``--release``, which allows no open item. Their
``record`` checks found every main figure within its bound of the recorded
runs (r15 for 1.0, r20 for 1.1). The routed DEF of 1.0 is the file of r18
(SHA-256 ``9e56d03c...``), and that of 1.1 the file of r20 (``e9a4dbcc...``),
so the figures of r15 and r20 hold for the release. The timing excerpts and
the changed-logic table equal those of r20. The own stage-balance check
reads 32.6 ps of spread on 1.0 (35.3 ps in r15), because the repair stage
now passes OpenROAD's parasitics on to it (r19).

1. Candidates
-------------

A first candidate, commit ``df20c1e``, was stopped after its 1.0 sign-off.
That sign-off failed its ``faults`` check: five of the eight planted faults
found no file in their copy of the project (the final netlist, the placed
DEF and the stage databases), so the check command failed before the
fault. The release's build had passed 3 GB with the change's mutant
builds (2.7 GB), and sign-off copies large built files into a fault's copy
only where the run reads them or the fault names them. Every fault now
names the layout files that it reads, and ``eco/mutants.py`` deletes each
mutant's build once it is judged. On the same 4.9 GB build the faults
check then caught 8 of 8. The change's own sign-off on that first
candidate had passed with ``--release``.

2. Not run
----------

The change's own checks have no planted faults of their own; they are the
1.0 scripts, whose faults sign-off plants in the 1.0 configuration. ATPG,
SoC-level timing with the views, and the SRAMs' own layout were not run,
as for 1.0.
