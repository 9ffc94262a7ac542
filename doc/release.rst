.. ==========================================================================
.. release.rst: release notes of rcd 1.0
.. ==========================================================================

==========================================
rcd Read-Channel Detector: Release 1.0
==========================================

1. Contents
===========

Release 1.0 is the read-channel detector as hardened for the SoC: the RTL of
the second freeze (commit ``978e113``) with its testbench, reference model
and cases, the constraints of the ``func`` and ``shift`` modes, the layout
flow from synthesis to GDS, the sign-off configuration, and the documents.
The layout is a strip of 168.75 x 33.75 um with four ``fakeram_32x46``
SRAMs, 21,331 placed cells and 32 groups of spare gates, timed at 850 MHz
at SS with 5% OCV.

The release holds no built file. Every view below is rebuilt from the
checkout with the installed tools, which the README lists.

2. Hand-off Views
=================

``make views`` writes the views into ``build/rcd/views``. The Integration
notes, section 7, describe them, and their section 2 and 9 give the clock
window, the port timing and the power that the SoC needs. The files are
listed below.

=================  ==========================================================
File               Contents
=================  ==========================================================
``rcd.gds``        Layout, top cell ``rcd``, with the SRAMs as empty cells
``rcd.lef``        Abstract with pins, supply pins on M9 and obstructions
``rcd.v``          Netlist without supply connections, fill, decap or taps
``rcd.spef``       Parasitics of the routed wiring, one file for both corners
``rcd_ss.lib``     Timing model at SS, 0.63 V, 100 C
``rcd_ff.lib``     Timing model at FF, 0.77 V, 0 C
``rcd_func.sdc``   Constraints of the functional mode
``rcd_shift.sdc``  Constraints of the scan shift mode
=================  ==========================================================

``make release`` rebuilds every result from a clean checkout: the testbench
in both simulators, synthesis, the layout and the views, the whole sign-off
with the release bars (nothing may be open), the project's own checks, the
proof of the routed netlist against the RTL, the comparison of the views
with the sign-off, and the excerpt of worst paths and clock trees. ``build/``
may be a link to an empty folder elsewhere.

3. Release Run
==============

``make release`` was run from a clean checkout of the release candidate,
commit ``0bf07c8``, with an empty build folder, at 8 threads, and passed
every step in 20 minutes (run r17). CI passed on the same commit. The
tagged commit ``v1.0`` differs from the candidate only in documents. A first
candidate (``c1897bf``, run r16) passed the same run, but CI failed on it,
because the placed database had the spare cells' supplies open. The steps
of r17 and their results are listed below.

=======================================  =====================================
Step                                     Result
=======================================  =====================================
Testbench, Verilator and four-state      12 of 12 runs pass in each
simulator
Whole sign-off with ``--release``        SIGNOFF PASS, 30 checks passed, 4 not
                                         applicable, none open
Own checks                               scan shift, X after reset, fanout,
                                         stage balance, SLVT share, floorplan
                                         and scan targets pass
Faults of the own checks                 8 of 8 caught inside the sign-off
Routed netlist against the RTL           proved through the netlist before the
                                         register copies
Views against the sign-off               within 0.6 ps, LEF equal to the layout
Worst paths and clock trees              written, equal to r15
=======================================  =====================================

The routed layout is the same file as that of r15, so the figures of the
README, which come from r15, hold for the release. Not run for the release
were SoC-level timing with the views, a router's pin access at the SoC, the
SRAMs' own layout (empty cells in the GDS) and a metal-only correction with
the spare cells. ATPG was not run, and scan is checked by the shift
simulation through every chain.

4. Estimates
============

The platform's ``fakeram_32x46`` has a typical-only Liberty model and no
layout. The figures below rest on that model, or on the 1.2 mW for each
SRAM that the specification sets, and are estimates:

* every timing path to or from an SRAM pin, at SS and FF, among them the
  worst hold endpoints at FF (the SRAM write data, +11.6 ps in r15),
* the workload power (14.5 of the 21.7 mW at SS are the SRAMs),
* the static IR drop (worst at an SRAM's supply pins).

The SRAMs are empty cells in the GDS, so DRC and LVS see them only as their
LEF pins and obstructions.

5. Known Limitations
====================

The limitations below are known at release. None of them is a failing
check.

* The sync-mark search starts with the step that carries the restart tag.
  With the main tap at index ``m``, that step carries up to ``m`` trailing
  bits of the previous read, so a mark that matches across the end of the
  previous read and the start of the preamble is found early (Specification,
  section 7.1). The firmware must choose a mark that no such junction gives.
* The NRZ latency bound of 144 clocks holds for main taps up to index 8
  (Integration notes, section 4).
* The layout's copies of registers without a reset take their original's
  value only at the first common load, so both resets must be asserted after
  power-up (Integration notes, section 3). The proof of the routed netlist
  against the RTL holds for power-ups in which each copy equals its
  original.
* ``axi_clk`` must reach its port within -29.1 to +41.9 ps of ``clk``
  (Integration notes, section 2). The window is set by hold at FF.
* The spare groups hold gates only. A correction that needs a new register
  cannot be made in the metal layers alone.
* One control mutant of the sign-off's set (an equalizer copy's load strobe
  held on) changes no output and survives. It is counted as a survivor.
* The ECO stage detects an open only as a signal net without any wire, and
  leaves a broken wire to sign-off's routing check.

6. Open Items
=============

None. ``signoff/pending`` has no row, and the release run's sign-off
allowed none.
