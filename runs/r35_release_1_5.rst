.. ==========================================================================
.. r35_release_1_5.rst: release run of 1.5 from a clean checkout
.. ==========================================================================

r35: Release 1.5
================

``make release SIGNOFF_CORES=14`` was run from a clean clone of the release
candidate, commit ``7d8a31a``, with ``build/`` a link to an empty folder and
8 layout threads. It built release 1.0, the 1.1 change, the 1.0 GHz grade,
the 1.3 correction and revision B of release 1.5, and signed each off with
``--release``, in 178 minutes. CI passed on the candidate in 6 min 52 s.

1. Results
----------

The steps and their results are listed below.

=======================================  =====================================
Step                                     Result
=======================================  =====================================
Testbenches, Verilator and four-state    12 of 12 runs pass in each, for the
simulator                                1.0, 1.1, 1.0 GHz, 1.3 and 1.5
                                         benches, revision B's with the bank
                                         clock check bound in
1.4 bench on the 1.3 RTL                 fails exactly in the two runs that
                                         read ``ID``, on the ID alone, in
                                         both simulators
Mutants of the 1.1, 1.3 and 1.4 changes  17 of 17, 23 of 23 and 11 of 11
                                         caught
Mutants of the 1.5 change, bank check    12 of 12 caught; 4 of 4 stopped with
                                         the check's message
Power breakdown of revision B            23.168 mW, the classes equal to
                                         sign-off's total, SRAM clock edges
                                         within 1.51 x 10^9 a second
1.4 RTL against the 1.3 RTL              FAIL: the put-back proof took the
                                         1.4 RTL from the 1.5 copy, whose
                                         bank clock gates differ (section 2)
Sign-off of 1.0 with ``--release``       SIGNOFF PASS, 30 checks, none open
Sign-off of 1.1 with ``--release``       SIGNOFF PASS, 30 checks, none open
Sign-off of the grade, ``--release``     SIGNOFF PASS, 29 checks, none open
Sign-off of 1.3 with ``--release``       SIGNOFF PASS, 30 checks, none open
Sign-off of revision B, ``--release``    SIGNOFF PASS, 30 checks, none open,
                                         power 23.168 mW (limit 24.0)
Own checks on the five layouts           scan shift, X after reset, fanout,
                                         stage balance, SLVT share, floorplan
                                         and scan targets pass, and revision
                                         B's checks of clocks (with the SRAM
                                         clock slew), loop region, spares and
                                         hold buffers
Faults of the own checks                 8 of 8 inside the 1.0 sign-off and
                                         13 of 13 inside revision B's
Routed netlists against the RTL          1.0, 1.1, the grade, 1.3 and
                                         revision B proved, each against its
                                         own RTL
Views against the sign-offs              within 0.6 ps for each
Hand-off SDC against the constraints     every port within 0.01 ps, each
Abstracts                                1.1 equal to 1.0, the grade to 1.1,
                                         1.3 and revision B to the grade
Released DEFs                            1.0 to 1.3 and revision B as
                                         released (``make
                                         check-layout-hashes``)
Timing excerpts, changed-logic slacks,   written
Vt by unit, power tables, port timing,
hold classes, clock offsets, loop
distance
=======================================  =====================================

The run ended with ``release: FAIL``, for the RTL difference step alone.
The equivalence checker named the four bank clock gates as registers
without a partner and the clock pins of the SRAMs as suspects:

.. code-block:: none

   revb-rtl-diff: with the revision put back, the 1.4 RTL differs from the 1.3 netlist

2. RTL difference step
----------------------

``make revb-rtl-diff`` proves the 1.3 netlist equal to the 1.4 RTL with its
revision put back to 3. It took the 1.4 RTL from revision B's source copy,
which since release 1.5 holds the bank clock gates, so the proof failed at
the four SRAM clock pins. The step had not been run after the 1.5 patch
was added. Commit ``ad4de05`` gives the step a copy of the 1.4 sources of
its own (``revb-14-src``, the three earlier patches). From a clean clone of
that commit with an empty build folder, ``make revb-rtl-diff`` passed:

.. code-block:: none

   equivalence: build/rcd_15/rtl_diff/synth/rcd.v equivalent in 10 s
   equivalence: build/rcd_15/rtl_diff/synth/rcd.v equivalent in 12 s
   equivalence: build/rcd_15/rtl_diff/synth/rcd.v not proved (exit 1) in 50 s
   equivalence: differs at s_axi_rdata[0]
   revb-rtl-diff: the 1.4 RTL differs from the 1.3 RTL only in the ID revision, seen at s_axi_rdata[0] (77 s)

``make release`` was not run again on ``ad4de05``, because it takes three
hours. The change touches only that step's make rules, so every other
result above stands for it.

3. Layouts
----------

The routed DEFs of 1.0, 1.1, the grade and 1.3 came out byte for byte as
released (``9e56d03c``, ``e9a4dbcc``, ``95a46244``, ``ef76834a``), so the
figures of r18, r20, r23 and r26 hold, although the tree stage script
gained the SRAM gates' settings. Revision B's DEF is the file of r34
(``03330d97``), so its figures hold too.
