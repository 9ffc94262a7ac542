.. ==========================================================================
.. r18_skip_review_and_bench.rst: release 1.1 field, review and bench first
.. ==========================================================================

r18: SYNC.skip, Review and Bench
================================

Release 1.1 adds ``SYNC.skip``, which leaves the first bits after the
restart tag out of the sync-mark search (Specification, section 7.2). This
record covers the work before the layout change: the 1.0 layout rebuilt,
the review of the change plan, the bench parts written from the changed
specification, their failure on the 1.0 RTL, and the patched RTL against
them.

1. Release 1.0 rebuilt
----------------------

``make signoff`` was run on commit ``76da504`` (tag ``v1.0``) with an empty
build folder, at 8 threads, on a newly installed machine. It gave SIGNOFF
PASS with 30 checks, and the own checks passed. Every main figure equals
r15's (setup +0.066 ns, hold +0.012 ns at FF, ``clk`` skew 24.2 ps, 21,331
placed cells, 21.69 mW at SS). The routed layout's files are listed below
with their SHA-256, against which later runs of 1.0 are compared.

.. code-block:: text

   9e56d03c7198247f956cbafb253f7a6f98fc37a3ebd73f368dce161940ab13a4  build/rcd/final/rcd.def
   3776b98af264dfd639ff166d84cff44d0f78a3abd0785cc959aac5172acfc599  build/rcd/final/rcd.gds
   705f56b81cae1871751dfbdb1faeac5e486853f765411f7d5baca767e920e213  build/rcd/final/rcd.v

2. Review of the plan
---------------------

The change plan (Specification, sections 7, 8, 10 and 12, and Interface,
section 4) was reviewed against the requirements and the plan alone before
the RTL patch was written. The nine findings, E1 to E9, are in the Design
Review, section 5. Two were of medium severity. The firmware rule "skip
equals the main tap" fails after the main tap moves down between reads,
because the tap chain keeps the old tap's products (E1), and the plan gave
two different counts of foreign bits for an odd main tap (E2). Both were
fixed in the specification before the patch, and each has a bench part.

3. Bench first
--------------

The model and the case generator were changed from the specification
alone, and the cases were generated before the RTL patch existed. With
the field at 0, the changed model gives every 1.0 stimulus and expected
file byte for byte, except ``axi_regs.exp``. That run writes all ones to
``SYNC`` with every strobe, which sets ``skip`` to 15 in release 1.1, so
two later reads of ``SYNC`` return ``0x000FFFFF`` and ``0x000FA5FF``
instead of ``0x0000FFFF`` and ``0x0000A5FF`` (8 lines differ).

The bench allows at most twelve runs, so ``saturation`` became the last
part of the ``noise`` run. The new parts are listed below.

========================  ======================================================
Part                      Case
========================  ======================================================
``sync_skip/``            junction marks for main taps 6, 7 and 13 with
``skip_junction6/7/13``   ``skip`` = ``m``, found at the read's own mark
``skip_search_write``     restart and a ``skip`` write back to back, writes
                          landing one cycle before, on and after a compared bit
``skip_values``           ``skip`` at 14, 15 and 0, matches on both bits of a
                          pair, read-back
``skip_core_reset``       ``rst_n`` alone in mid-data with ``skip`` = 9, write
                          and read in the first ``axi_clk`` cycle after it
``skip_axi_reset``        ``axi_rst_n`` alone in a search with ``skip`` = 11,
                          write and read in the first cycle after it
``skip_strobes``          ``SYNC`` written with strobes F, 4, 1, 2, 8, 4, F, B
``skip_lowered``          ``skip`` lowered from 15 to 0 in mid-search, landing
                          exactly on the compared bits (Specification 7.2)
``main_tap8/``            main tap 8 in read A, 2 in read B, ``skip`` = 8, and a
``skip_tap_change``       window over B's bits 2 to 17 that equals the mark
========================  ======================================================

On the 1.0 RTL the new parts fail at the first cycle that the model gives
for a block without the field. The junction mark of main tap 6 is taken at
B's bit 15 instead of bit 85, and the data after it are descrambled from
the wrong bit. The first lines of the ``sync_skip`` run in Verilator and in
the four-state simulator were:

.. code-block:: text

   [506000] %Error: rcd_tb.sv:137: Assertion failed in rcd_tb.mismatch: cycle 430: nrz_data expected 0 got 1
   cycle 430: nrz_data expected 0 got 1
   cycle 431: nrz_data expected 3 got 2
   cycle 432: nrz_data expected 0 got 1
   cycle 434: nrz_data expected 0 got 3
   BENCH FAIL

Each part run alone on the 1.0 RTL fails where the table below gives.

==================  =====================  =================  ======================================
Part                1.0 match              1.1 match          First difference on 1.0
==================  =====================  =================  ======================================
skip_junction6      B bit 15, cycle 428    bit 85, cycle 463  cycle 430: expected 0 got 1
skip_junction7      bit 21, cycle 432      bit 86, cycle 465  cycle 434: expected 2 got 3
skip_junction13     bit 20, cycle 435      bit 92, cycle 471  cycle 436: expected 2 got 0
skip_tap_change     B bit 17, cycle 520    B bit 81           cycle 522: expected 3 got 1
skip_lowered        bit 15                 bit 25             cycle 359: expected 3 got 0
skip_values         bit 28                 bit 29             cycle 265: ``SYNC`` reads 0x2F4B
skip_strobes        n/a                    n/a                cycle 47: reads 0xFFFF, not 0xFFFFF
==================  =====================  =================  ======================================

4. Patched RTL
--------------

The patch was written after the review and the cases. It holds write
lane 2 in the AXI slave, adds the field to the register file and the
descrambler's copy, and qualifies the search as in the Specification,
section 12.1. All 12 runs passed at once in Verilator and in the four-state
simulator. ``signoff run --only lock,design,bench,coverage,mutants`` on the
patched sources gave the figures below.

================================  ==============  ==============
Figure                            Release 1.0     Patched
================================  ==============  ==============
Bench runs passing                12 of 12        12 of 12
Bits per clock, NRZ latency       2, 140 cycles   2, 140 cycles
Line coverage                     99.6%           99.6%
Branch coverage                   99.4%           99.4%
Mutants, all                      30 of 30        30 of 30
Mutants, control                  19 of 20        19 of 20
================================  ==============  ==============

The control survivor is the one of release 1.0 (an equalizer copy's load
strobe held on). The sign-off's draw held only one mutant of the new logic
(``skip_cfg[1]`` inverted, caught by ``axi_regs``), so ``eco/mutants.py``
replaces every new or changed RTL line once, 17 mutants in all. All 17
were caught, 12 first by ``sync_skip``, 4 by ``axi_regs`` and the reset
value by ``axi_reset``. With the ``sync_skip`` run removed from the
bench, the mutant that stops the count at 14 survives and the script fails.

Not run here: the gate-level bench of the patched netlist and equivalence,
which belong to the layout change (r19).
