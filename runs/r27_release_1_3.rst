.. ==========================================================================
.. r27_release_1_3.rst: release run of rcd 1.3 with 1.0, 1.1 and 1.2
.. ==========================================================================

r27: Release 1.3
================

``make release`` was run in a fresh clone of commit ``812f10b``, the
release candidate of 1.3, with ``build/`` a link to an empty folder, at 8
threads. It built release 1.0 from synthesis to GDS, release 1.1 as the
engineering change on it, the 1.0 GHz grade from the release 1.1 sources
and the release 1.3 correction on the grade's routed database, ran the four
configurations' whole sign-offs with ``--release`` and every other step of
the target. It passed every step in 137 minutes and printed ``release:
every step passed``. CI (``.ci/run``) passed on the same commit in a fresh
clone with an empty home folder (10 passed, 293 s).

The lines below are from the run, in its order.

.. code-block:: text

   verilator and simulator: 12 of 12 runs pass in each for the 1.0, 1.1, 1.0 GHz and 1.3 benches (96 runs)
   mutants: 17 of 17 caught
   PASS  faults       8 of 8 items passed, 34 s
   SIGNOFF PASS rcd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   scan-shift: 8 chains of 406 407 406 407 406 407 407 500 flops, 1174 bits compared, pass
   floorplan and scan checks passed
   SIGNOFF PASS rcd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan-shift: 8 chains of 407 407 407 407 407 407 408 509 flops, 1233 bits compared, pass
   floorplan and scan checks passed
   SIGNOFF PASS rcd_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan-shift: 8 chains of 411 411 411 411 411 411 412 519 flops, 1275 bits compared, pass
   floorplan and scan checks passed
   metal-layout: 26 s, report in build/rcd_1g_eco/metal_report.txt
   SIGNOFF PASS rcd_1g_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan-shift: 8 chains of 411 411 411 411 411 411 412 519 flops, 1275 bits compared, pass
   stage-balance: 3 stages, slowest 835.2 ps, spread 27.6 ps (limit 150), 0 failures
   slvt-share: 0 of 21520 standard cells are SLVT, 0.0% (limit 25%; R 17414, L 4106, SL 0)
   floorplan and scan checks passed
   equivalence: build/rcd/final/rcd.v against build/rcd/4_gpl.v, copies powered up as their originals, equivalent in 5 s
   equivalence: build/rcd_eco/final/rcd.v against build/rcd_eco/rcd_uncopied.v, copies powered up as their originals, equivalent in 3 s
   hand-off constraints match the project's own (1.0 and 1.1)
   abstracts equal in outline, pins and supply pins (1.1 against 1.0)
   equivalence: build/rcd_1g/final/rcd.v against build/rcd_1g/4_gpl.v, copies powered up as their originals, equivalent in 6 s
   axi_clk at the ports, relative to clk, at every corner: -37.0 to +53.0 ps (1.0 GHz grade)
   abstracts equal in outline, pins and supply pins (1.0 GHz grade against 1.1)
   power-table: build/rcd_eco/power/table.rst
   power-table: build/rcd_1g/power/table.rst
   mutants: 23 of 23 caught (1.3)
   equivalence: build/rcd_1g_eco/map_check/rcd.v against build/rcd_1g_eco/map_check/rcd_uncopied.v, copies powered up as their originals, equivalent in 3 s
   equivalence: build/rcd_1g_eco/final/rcd.v against build/rcd_1g_eco/equiv/rcd_uncopied.v, copies powered up as their originals, equivalent in 3 s
   axi_clk at the ports, relative to clk, at every corner: -37.0 to +52.9 ps (1.3)
   hand-off constraints match the project's own (1.3)
   abstracts equal in outline, pins and supply pins (1.3 against the 1.0 GHz grade)
   power-table: build/rcd_1g_eco/power/table.rst
   release: every step passed

All four sign-offs ran with ``--release``, which allows no open item.
Their ``record`` checks found every main figure within its bound of the
recorded runs (r15 for 1.0, r20 for 1.1, r23 for the grade, r26 for the
correction). The routed DEFs are the files of the earlier runs, byte for
byte, as listed below, so the figures of those runs hold for the release.
The views of each layout agree with its sign-off within 0.6 ps, and the
power tables of the grade and of its correction equal those of the release
notes, sections 1.1 and 2.2 (25.68 mW at SS).

=============  ===================  ==================
Layout         SHA-256 of the DEF   Same file as
=============  ===================  ==================
1.0            ``9e56d03c...``      r15, r18, r21, r24
1.1            ``e9a4dbcc...``      r20, r21, r24
1.0 GHz grade  ``95a46244...``      r23, r24
1.3            ``ef76834a...``      r26
=============  ===================  ==================

Not run in the release: test patterns for the changed capture logic of
release 1.3, the SLVT trial of r23, the power table of release 1.0 (``make
power-table``), and SoC-level timing with the views.
