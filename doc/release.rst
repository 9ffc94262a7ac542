.. ==========================================================================
.. release.rst: release notes of rcd 1.1 and 1.0
.. ==========================================================================

==========================================
rcd Read-Channel Detector: Release Notes
==========================================

1. Release 1.1
==============

Release 1.1 adds the register field ``SYNC.skip`` (bits 19 to 16), which
leaves the bits that the tap chain still holds from the previous read out
of the sync-mark search (Specification, section 7.2). Any sync mark can
then be used. At its reset value of 0 the block behaves exactly as release
1.0.

The change was made as an engineering change on the routed database of
release 1.0. The 1.0 RTL, constraints and flow scripts are unchanged, so
``make`` still builds the 1.0 layout, which stays signed off beside the
change. The sources of 1.1 are those of 1.0 with ``eco/rcd_1_1.patch``
applied, which ``make eco-src`` does in a copy. The layout of 1.1 is the
1.0 layout with the changed logic, in ``build/rcd_eco``.

1.1 What changed
----------------

The changes against release 1.0 are listed below.

==========================  ==================================================
Item                        Change
==========================  ==================================================
Register map                ``SYNC.skip``, bits 19 to 16, reset 0, written
                            with byte lane 2 (Interface, section 4)
Sync-mark search            a match counts from bit ``15 + skip`` after the
                            tag (Specification, section 7.2)
Firmware sequence           ``SYNC.skip`` set before each restart
                            (Integration notes, section 5)
Layout                      13 scan flops, 39 spare gates rewired, 64 new
                            gates, 5 port buffers and 16 repair buffers;
                            52 gates of 1.0 removed; no 1.0 cell moved or
                            resized (run r20)
Scan chains                 chains 0 to 6 of 407 or 408 flops, chain 7 of 509
Hand-off constraints        plain SDC for each mode and corner, with every
                            port budget written out (Integration notes,
                            section 7.3)
Repair stage of 1.0         timed on OpenROAD's extraction; the 1.0 layout
                            is the same file as before (run r19)
==========================  ==================================================

Latencies, throughput, the ports, the pin order, the outline and the
abstract's pins and supply pins are those of release 1.0.

1.2 Hand-off views
------------------

``make eco-views`` writes the views of release 1.1 into
``build/rcd_eco/views``, and ``make views`` those of 1.0 into
``build/rcd/views``. The files are listed below. They are rebuilt from the
checkout and are never committed.

=======================  ======================================================
File                     Contents
=======================  ======================================================
``rcd.gds``              Layout, top cell ``rcd``, with the SRAMs as empty cells
``rcd.lef``              Abstract with pins, supply pins on M9 and obstructions
``rcd.v``                Netlist without supply connections, fill, decap or taps
``rcd.spef``             Parasitics of the routed wiring, one file for both
                         corners
``rcd_ss.lib``           Timing model at SS, 0.63 V, 100 C
``rcd_ff.lib``           Timing model at FF, 0.77 V, 0 C
``rcd_func_ss.sdc``,     Constraints of the functional mode at SS and FF
``rcd_func_ff.sdc``
``rcd_shift_ss.sdc``,    Constraints of the scan shift mode at SS and FF
``rcd_shift_ff.sdc``
=======================  ======================================================

1.3 Release run
---------------

``make release`` was run from a clean checkout of the release candidate,
commit ``e0d5837``, with an empty build folder, at 8 threads (run r21). It
built release 1.0 and the change on it and passed every step. CI passed on
the same commit. The steps and their results are listed below.

=======================================  =====================================
Step                                     Result
=======================================  =====================================
Testbenches, Verilator and four-state    12 of 12 runs pass in each, for 1.0
simulator                                and for the patched 1.1 bench
Mutants of the change                    17 of 17 caught
Sign-off of 1.0 with ``--release``       SIGNOFF PASS, 30 checks, none open
Sign-off of 1.1 with ``--release``       SIGNOFF PASS, 30 checks, none open,
                                         with the frozen 1.0 layout and goals
Own checks on both layouts               scan shift, X after reset, fanout,
                                         stage balance, SLVT share, floorplan
                                         and scan targets pass
Faults of the own checks                 8 of 8 caught inside the 1.0 sign-off
Routed netlists against the RTL          1.0 and 1.1 proved, 1.1 against the
                                         patched RTL
Views against the sign-offs              within 0.6 ps for both
Hand-off SDC against the constraints     every port within 0.01 ps, both
Abstract of 1.1 against 1.0              equal in outline, pins, supply pins
Timing excerpts, changed-logic slacks    written
=======================================  =====================================

The 1.0 layout is the same file as that of r15 and r18, and the 1.1 layout
the same as that of r20, so the figures of those runs hold for the release.
A first candidate (``df20c1e``) failed the 1.0 sign-off's faults check,
because the release's build had passed 3 GB and the faults' copies lacked
the layout files (r21, section 1). The tag ``v1.1`` is on the commit that
adds the release's documents to the candidate.

1.4 Known limitations
---------------------

The limitations below are known at release 1.1. None of them is a failing
check.

* ``SYNC.skip`` applies to whatever bits reach the descrambler, so a write
  for the next read changes the search of the previous read if that read's
  mark has not yet passed. Firmware writes it after the previous read's mark
  has left on ``nrz_data`` (Integration notes, section 5).
* The NRZ latency bound of 144 clocks holds for main taps up to index 8
  (Integration notes, section 4).
* The layout's copies of registers without a reset take their original's
  value only at the first common load, so both resets must be asserted after
  power-up (Integration notes, section 3).
* Each hand-off SDC names the clock-tree pin that its port budgets refer
  to, which differs between SS and FF, so the SoC reads the file of each
  corner, and the views are written again after any change of the layout.
* The spare groups hold gates only. The change used 39 of the 320 spare
  logic gates, 16 of them in the two descrambler groups, which have two
  buffers, an AOI21 and an OAI21 left. A later correction of the
  descrambler finds most of its spares in the neighbouring groups.
* The change's layout is timed for hold with the margins of 1.0 on its
  own paths (12 ps, and 29 ps on the new paths from ``axi_clk``), which
  took 15 hold buffers. Its cell count against the change's goal of 100
  added cells leaves 2 cells of room.
* One control mutant of the sign-off's set (an equalizer copy's load strobe
  held on) changes no output and survives, in 1.0 and in 1.1.
* The 1.0 repair stage reads OpenROAD's extraction only for the timing
  before repair. When it repairs something, its timing after repair comes
  from the router's own extraction, and sign-off decides.

1.5 Open items
--------------

None. ``signoff/pending`` has no row, and neither release run's sign-off
allowed one.

2. Release 1.0
==============

Release 1.0 is the block as first hardened for the SoC: the RTL of the
second freeze (commit ``978e113``) with its testbench, reference model and
cases, the constraints of the ``func`` and ``shift`` modes, the layout flow
from synthesis to GDS, the sign-off configuration and the documents. The
layout is a strip of 168.75 x 33.75 um with four ``fakeram_32x46`` SRAMs,
21,331 placed cells and 32 groups of spare gates, timed at 850 MHz at SS
with 5% OCV.

``make release`` was run from a clean checkout of the release candidate,
commit ``0bf07c8``, with an empty build folder, at 8 threads, and passed
every step in 20 minutes (run r17): SIGNOFF PASS with ``--release`` and 30
checks, the own checks, the faults of the own checks, the proof of the
routed netlist and the views against the sign-off. CI passed on the same
commit. A first candidate (``c1897bf``, run r16) passed the same run, but CI
failed on it, because the placed database had the spare cells' supplies
open. The tag ``v1.0`` is on commit ``76da504``, which differs from the
candidate only in documents. In release 1.0 the sync-mark search started
with the tagged step, so a mark that matched across the end of the previous
read was found early, which release 1.1 corrects.

3. Estimates
============

The platform's ``fakeram_32x46`` has a typical-only Liberty model and no
layout. The figures below rest on that model, or on the 1.2 mW for each
SRAM that the specification sets, and are estimates in both releases:

* every timing path to or from an SRAM pin, at SS and FF, among them the
  worst hold endpoints at FF (the SRAM write data, +11.6 ps),
* the workload power (14.5 of the 21.7 mW at SS are the SRAMs),
* the static IR drop (worst at an SRAM's supply pins).

The SRAMs are empty cells in the GDS, so DRC and LVS see them only as their
LEF pins and obstructions. Not run for either release were SoC-level
timing with the views, a router's pin access at the SoC and ATPG. Scan is
checked by the shift simulation through every chain.
