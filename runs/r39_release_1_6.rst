.. ==========================================================================
.. r39_release_1_6.rst: release run of 1.6
.. ==========================================================================

r39: Release 1.6
================

``make release SIGNOFF_CORES=14`` was run from a clean clone of the release
candidate, commit ``3766a14``, with ``build/`` a link to an empty folder.
It built the six layouts (1.0, the 1.1 change, the 1.0 GHz grade, its 1.3
correction, revision B of 1.5 and revision C of 1.6), ran their whole
sign-offs with ``--release`` and every other step of the target, and took
11,861 s (198 minutes). Every step passed, and the run ended with
``release: every step passed``.

1. Sign-offs
------------

.. code-block:: text

   SIGNOFF PASS rcd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rcd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rcd_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcd_1g_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rcd_1g_b: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rcd_1g_c: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Revision C's sign-off compared its figures with ``runs/signoff.csv`` and
found them within 2%, since its layout is that of r38.

2. Layouts
----------

.. code-block:: text

   release 1.0: build/rcd/final/rcd.def 9e56d03c, as released
   release 1.1: build/rcd_eco/final/rcd.def e9a4dbcc, as released
   release 1.2: build/rcd_1g/final/rcd.def 95a46244, as released
   release 1.3: build/rcd_1g_eco/final/rcd.def ef76834a, as released
   release 1.5: build/rcd_1g_b/final/rcd.def 03330d97, as released
   release 1.6: build/rcd_1g_c/final/rcd.def 6d62a80b, as released

The floorplan and tree stages changed for revision C (the cluster's place
and the common SRAM feed, both off for the earlier levels), and the earlier
layouts came out byte for byte.

3. Other steps
--------------

The RTL difference step of release 1.5, mended after r35, passed in a
whole release run for the first time:

.. code-block:: text

   revb-rtl-diff: the 1.4 RTL differs from the 1.3 RTL only in the ID revision, seen at s_axi_rdata[0] (75 s)
   equivalence: build/rcd_1g_c/final/rcd.v against build/rcd_1g_c/4_gpl.v, copies powered up as their originals, equivalent in 5 s
   abstracts equal in pin names, directions, layers, sides and order
   mutants: 12 of 12 caught
   mutants: 4 of 4 caught
   power-breakdown: PASS, 23.168 mW against 23.168 mW (+0.000 %)

Revision C's own checks, views, hand-off SDC, abstract, timing excerpt,
power table, hold classes, clock offsets, loop distance and port timing
gave the figures of r38. CI passed on ``c79487a`` (548 s) and on
``29c8750`` (499 s), within its aim of 20 minutes.

4. Not run
----------

The equivalence of the 1.5 RTL against 1.4 is not part of the release
target; its one run is recorded in r38.
