.. ==========================================================================
.. r38_revision_c_closure.rst: revision C's layout and its sign-off
.. ==========================================================================

r38: Revision C Closure
=======================

Revision C was laid out from the corrected plan (Specification, section
17) and signed off by ``make revc-signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=10`` at commit ``07b7425`` (layout at 8 threads), in 14 min
34 s with the views and the own checks. The figures were recorded in
``runs/signoff.csv`` at ``3766a14``. The first full layout met every
target, so no repair beyond the flow's scripted routed repair was made.

1. Attempts
-----------

The table gives each layout of revision C, from the baseline to the
signed-off layout. Utilization is the placer's over the core at the end of
placement, of the tree stage and of the routed repair. Timing is the
flow's on OpenROAD's extraction after the routed repair, and the signed-off
layout's is sign-off's.

=====================  ===============  ==============  ==============
Figure                 Baseline (r36)   Trial (r37)     Layout (r38)
=====================  ===============  ==============  ==============
Utilization, placed    76.1%            76.2%           76.2%
Utilization, tree      78.0%            77.7%           77.7%
Utilization, repair    78.1%            77.9%           77.9%
GR overflow, final     0                0               0
WNS, SS (ps)           +51.8            +67.8           +68.2
TNS (ps)               0                0               0
Hold, FF (ps)          +7.1             +4.5            +6.5
Static drop, worse     not run          not run         1.65% (VDD)
Power, SS workload     not run          not run         23.07 mW
Wire length (um)       154,503 (GR)     158,834 (GR)    115,473
=====================  ===============  ==============  ==============

The baseline's cause and fix are in r36: the centred cluster cut every
row, and the offset landed outside its window, so the cluster went to the
core's lower edge and the offset to 22 ps at FF. The trial (r37) measured
that plan, and its review corrected the plan's text and settings name
only, so the layout of r38 is the trial's, cell for cell, with the same
timing after the routed repair. Sign-off's hold of +6.5 ps is on its own
extraction, against the flow's +4.5 ps.

2. Sign-off
-----------

The sign-off's last lines:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 514 s
   PASS  drc          3 of 3 items passed, 524 s
   PASS  mutants      2 of 2 items passed, 564 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       14 of 14 items passed, 85 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rcd_1g_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The drop is 1.65% on ``VDD`` at bank 0's SRAM and 1.57% on ``VSS`` at
bank 2's, below the plan's estimate of about 2.2%, from seven M9 pins of
each rail. The 14 faults include the new ``sram_clock_delayed``, which
planted two buffers before one SRAM gate and made ``make
revc-check-clocks`` fail with a spread of 48.0 ps.

3. Own checks
-------------

.. code-block:: text

   scan-shift: 8 chains of 415 415 415 415 415 415 415 521 flops, 1262 bits compared, pass
   fanout: 0 of 3424 registers drive more than 16 sinks, largest 15 (u_adc_in.x0[0]$_DFF_P__clone3)
   stage-balance: 3 stages, slowest 869.9 ps, spread 113.9 ps (limit 150), 0 failures
   slvt-share: 0 of 20439 standard cells are SLVT, 0.0% (limit 25%; R 15829, L 4610, SL 0)
   core 153.090 x 28.890 um, die 155.250 x 31.050 um, starting utilization 65.15%, placed 75.96%
   floorplan and scan checks passed
   SRAM clock arrivals at SS: within 1.7 ps, at most 6 ps
   check-clocks: pass, offsets inside their windows and hold above the margins
   check-loop-region: pass, 145 registers inside timing_loop, 9.2 um from the pins
   spares: 366 of 366 as planned in 32 groups, 39 flops, as in the pool, all R
   Hold buffers in build/rcd_1g_c/final/rcd.v: 65 from the routed repair (at most 180), 252 from the tree stage, 317 in all (at most 1528)

The ``axi_clk`` offset was +55.99 ps at SS and +26.85 ps at FF, and the
least hold between the clocks 46.0 ps (margin 42) and 34.4 ps (margin 30)
at FF. ``make revc-compare-lef`` passed: the abstract differs from the
grade's in its outline (155.25 x 31.05 um), its pin positions and its
obstructions, with the 31 west and 119 east pins in the grade's order and
layers. The views agree with the sign-off within 0.6 ps (``make
revc-compare-views``).

4. Equivalence against 1.4
--------------------------

The final 1.5 RTL was compared with the 1.4 RTL once, as release 1.5 left
open, with the SRAM's behavioural model as logic. The 1.5 RTL with the
model was synthesized with the SRAM's Liberty left out (8,243 registers).
That netlist was not proved equal to the 1.5 RTL with the model within
541 s, and against the 1.4 RTL the run ended undecided after 896 s, with
932 registers left without a partner. Both verdicts were inconclusive, and
the checker asked for the reset to be named, which the project's wrapper
cannot do. The verdicts are quoted in Tools, section 7. The proof is not
claimed, and the bound bank clock check stands in its place, as in
release 1.5.

5. Not run or left open
-----------------------

* The equivalence of the 1.5 RTL against 1.4 (section 4).
* The SRAM figures rest on its typical-only Liberty model and the fixed
  allowance, so power, drop and the SRAM clock and hold figures are
  estimates.
* The stage balance spread rose to 113.9 ps, within 150 ps. Its slowest
  path starts at a copy of the reference levels.
* The baseline's loss on the timing loop path (r36) was not traced.
