.. ==========================================================================
.. r31_release_1_4.rst: release run of 1.4 from a clean checkout
.. ==========================================================================

r31: Release 1.4
================

``make release SIGNOFF_CORES=14`` was run from a clean clone of the release
candidate, commit ``f865b95``, with ``build/`` a link to an empty folder and
8 layout threads. It built release 1.0, the 1.1 change, the 1.0 GHz grade,
the 1.3 correction and revision B, and signed each off with ``--release``.
CI passed on commit ``4bee750``, which adds documents only, in 7 min 15 s.

1. Results
----------

The steps and their results are listed below.

=======================================  =====================================
Step                                     Result
=======================================  =====================================
Testbenches, Verilator and four-state    12 of 12 runs pass in each, for the
simulator                                1.0, 1.1, 1.0 GHz, 1.3 and 1.4
                                         benches
1.4 bench on the 1.3 RTL                 fails exactly in the two runs that read ``ID``, on the ID alone, in both simulators
Mutants of the 1.1, 1.3 and 1.4 changes  17 of 17, 23 of 23 and 11 of 11 caught
1.4 RTL against the 1.3 RTL              differs only in the ID revision, seen at ``s_axi_rdata[0]``
Sign-off of 1.0 with ``--release``       SIGNOFF PASS, 30 checks, none open
Sign-off of 1.1 with ``--release``       SIGNOFF PASS, 30 checks, none open
Sign-off of the grade, ``--release``     SIGNOFF PASS, 29 checks, none open
Sign-off of 1.3 with ``--release``       SIGNOFF PASS, 30 checks, none open
Sign-off of 1.4 with ``--release``       SIGNOFF FAIL, 29 checks passed, the
                                         power goal (25.855 mW, at most
                                         25.67) failed because the release
                                         bars allow no open row
Own checks on the five layouts           scan shift, X after reset, fanout,
                                         stage balance, SLVT share, floorplan
                                         and scan targets pass, and revision
                                         B's checks of clocks, loop region,
                                         spares and hold buffers
Faults of the own checks                 8 of 8 inside the 1.0 sign-off and
                                         12 of 12 inside revision B's
Routed netlists against the RTL          1.0, 1.1, the grade, 1.3 and revision B proved, each against its own RTL
Views against the sign-offs              within 0.6 ps for each
Hand-off SDC against the constraints     every port within 0.01 ps, each
Abstracts                                1.1 equal to 1.0, the grade to 1.1,
                                         1.3 and revision B to the grade
Released DEFs                            1.0 to 1.3 as released (``make check-layout-hashes``)
Timing excerpts, changed-logic slacks,   written
Vt by unit, power tables, port timing,
hold classes, clock offsets, loop
distance
=======================================  =====================================

The run ended with ``release: FAIL`` after 171 minutes, for revision B's sign-off step alone.

2. Layouts
----------

The routed DEFs of 1.0, 1.1, the grade and 1.3 came out byte for byte as
released (``9e56d03c``, ``e9a4dbcc``, ``95a46244``, ``ef76834a``), so the
figures of r18, r20, r23 and r26 hold, although the stage scripts gained
revision B's settings. Revision B's DEF is the file of r30 (``775e8893``),
so its figures hold too.

3. Open
-------

Revision B's sign-off cannot pass with ``--release`` while the power goal
stays in ``signoff/pending`` (release notes, section 1.6), so ``make
release`` reports that step as failed. Every other step passed. The tag
``v1.4`` is on the commit that adds this record and the release's
documents to the candidate.
