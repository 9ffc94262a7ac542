.. ==========================================================================
.. r30_revision_b_closure.rst: revision B closure steps and sign-off
.. ==========================================================================

r30: Revision B Closure and Sign-off
====================================

Revision B was laid out in ``build/rcd_1g_b`` by the plan of Specification,
section 15, as corrected after its review, at 8 threads. Each step was
judged at the stage it changes, the layout was routed only with timing met,
and the routed repair closed hold. A first whole sign-off failed on the
power goal and on the fanout check, which set two more changes. The layout
of the last step was signed off with ``--record`` at commit ``f865b95``.

1. Closure steps
----------------

The steps are listed below with the flow's timing on OpenROAD's extraction
after the routed repair, and the hold buffers that remain in the routed
netlist.

=====  ====================================  ========  =======  =======  =======  ============  =========
Step   Change                                Setup SS  Hold FF  Routed   Tree     Offset SS,    Loop to
                                             (ps)      (ps)     hold     hold     FF (ps)       pins (um)
                                                                buffers  buffers
=====  ====================================  ========  =======  =======  =======  ============  =========
r28    grade's settings                      +64.3     +15.2    360      2,104    -52.4, -23.3  153.8
1      loop region, spares kept              n/a       n/a      n/a      n/a      n/a           9.6 at
                                                                                                placement
2      offset +28 ps at FF on ``axi_clk``,   n/a       n/a      n/a      879      +58.5, +27.9  n/a
       SRAM clock one level up                                                    estimated
3      routed margin -0.01 ps                +67.1     +9.2     18       879      +61.2, +31.5  9.2
4      copies at 15 sinks, tree stage's      +37.9     +5.7     59       298      n/a           n/a
       hold margin 10 ps
5      offset buffers added until the        +68.3     +4.5     22       285      +55.4, +28.8  9.2
       target and sized back, SRAM
       inputs held to 8 ps
=====  ====================================  ========  =======  =======  =======  ============  =========

Step 1 took placement from +47.5 to +62.7 ps of setup on placement
estimates. The loop's registers sat 9.6 um from the phase code pins, the
equalizer's outputs 52.9 um from the loop, and the path from them into the
loop's slicer registers kept 448 ps; the phase code outputs kept 172 ps.
The scan flops that replaced the loop's registers had left the region's
group, so they now join it again before the first global placement.

Step 2 buffered the ``axi_clk`` root three times and sized the buffers for
+27.9 ps at FF on placement estimates. The tree stage then added 879 hold
buffers against the baseline's 2,104, none of them on a configuration
path. The SRAM clock pins came 12.3 ps after the registers at SS.

Step 3 routed and repaired. The routed repair added 18 buffers, all on the
read data paths from ``clk``. On extraction the offset was +61.2 ps at SS
and +31.5 ps at FF, the crossing paths kept 46.6 and 35.1 ps of hold at FF
against margins of 42 and 30 ps, and the SRAM inputs 15.7 ps.

2. First sign-off
-----------------

``make revb-signoff`` on the layout of step 3 gave 27 checks passed, setup
+67.9 ps and hold +9.1 ps, and failed three. The goal ``power_mw`` read
25.814 mW against 25.67 mW. The fault ``clone_limit_raised`` found the
fanout check failing on the clean layout: ``u_adc_in.x0[3]$_DFF_P__clone4``
drove 17 sinks, because the setup repair after placement had remapped a
gate onto its output after the copy was made at 16. ``record`` wanted the
level's row. Copies are now made at 15 sinks (step 4).

Step 4 also lowered the tree stage's hold margin (section 3). Its tree came
out with ``axi_clk`` 9.9 ps early at FF instead of 16.7, and the offset
step stopped after two buffers at +20.9 ps, short of the target by less
than half a buffer; on extraction the offset was +44.2 ps at SS, outside
its window of 47 to 67 ps. The step now adds buffers until the target is
reached and sizes them back among ``BUFx2`` to ``BUFx8``, which gave
+26.2 ps on estimates and +28.8 ps on extraction (step 5). A second
sign-off failed ``make check-clocks`` on two SRAM write data inputs at
6.4 ps of hold against 8 ps, because the routed repair pads only what
misses hold. A margin of 8 ps on every endpoint took 297 routed buffers in
a trial, so the SRAM inputs alone are held to 8 ps through hold uncertainty
at the SRAM clock pins while the repair runs (``ECO_SRAM_HOLD_MARGIN``),
which took 4 more buffers.

3. Power
--------

Power was measured by ``signoff run signoff/rcd_1g_b.toml --only power`` on
trial layouts in scratch folders, each with one change against step 3 or
against the baseline. The results are listed below in mW at SS.

=========  ==================================================  ======
Layout     Change                                              Power
=========  ==================================================  ======
r28        baseline, grade's settings                          25.685
d1         baseline with the offset alone                      25.735
d2         baseline with the SRAM clock one level up alone     25.715
d3         baseline with the loop region alone                 25.988
step 3     the plan                                            25.814
r10        the plan, copies at 15                              25.893
r11        r10 with the region at density 0.85                 25.858
r12        r10 without the region                              25.900
d4         the plan with the region 22 um in from the edge     25.840
d5         the plan without the region                         25.864
r13        the plan, setup margin after the tree 15 ps         25.821
r14        r13, copies at 15                                   25.901
r16        the plan, ``scan_en`` held during setup repair      25.805
r15        r16, copies at 15                                   25.925
r18        the plan, global placement keeps no resizing        25.964
r17        r18, copies at 15                                   25.971
d6         r10, tree stage hold margin 10 ps                   25.809
d7         r10, tree stage hold margin 5 ps                    25.805
=========  ==================================================  ======

The SRAMs take 17.0 mW in every layout. The plan's changes each move the
logic's 8.8 mW by a few hundredths of a milliwatt, the region by up to
0.3 mW, and the rest follows placement: the setup repair inserted 211
buffers after the tree in step 3 against 101 in the baseline, and global
placement 704 against 467. The scan links' hold buffers toggle with the
functional data, so halving the tree stage's margin saved 0.09 mW, and d6
became step 4. No layout reached 25.67 mW, so the goal stays in
``signoff/pending`` with its best figure.

4. Sign-off
-----------

``make revb-signoff SIGNOFF_FLAGS=--record`` on the layout of step 5 gave
SIGNOFF OPEN with 28 checks passed and the power goal open, and every own
check passed. Its last lines and the plan's checks read:

.. code-block:: text

   OPEN  goals        6 of 7 items passed, 0 s
           fail power_mw: 25.855 (at most 25.67) [open: ...]
   PASS  faults       12 of 12 items passed, 85 s
   SIGNOFF OPEN rcd_1g_b (not signed off): 28 passed; open: goals
   scan-shift: 8 chains of 413 414 413 414 413 414 414 521 flops, 1272 bits compared, pass
   fanout: 0 of 3414 registers drive more than 16 sinks, largest 15
   stage-balance: 3 stages, slowest 830.2 ps, spread 42.7 ps (limit 150), 0 failures
   slvt-share: 0 of 20630 standard cells are SLVT, 0.0% (limit 25%; R 15942, L 4688, SL 0)
   check-clocks: pass, offsets inside their windows and hold above the margins
   check-loop-region: pass, 145 registers inside timing_loop, 9.2 um from the pins
   spares: 366 of 366 as planned in 32 groups, 39 flops, as in the pool, all R
   check-hold-buffers: pass, both counts within their bounds

The figures are listed below with the grade's (r23).

=================================  ============  ============
Figure                             Grade (r23)   Revision B
=================================  ============  ============
Setup at SS                        +58.8 ps      +71.8 ps
Hold, worst corner                 +12.0 ps      +3.1 ps
Power at SS on the workload        25.67 mW      25.85 mW
Static drop, worst rail            1.59%         1.58%
Synthesized cells                  18,309        18,164
Placed cell area                   3,210 um2     3,155 um2
Wire length                        114,731 um    122,300 um
Hold buffers, routed and in all    359, 1,528    22, 307
``axi_clk`` - ``clk``, SS and FF   +31.7, +16.4  +55.3, +28.7
Timing loop to its pins            157.8 um      9.2 um
=================================  ============  ============

The worst setup path is in the detector loop, from
``u_acs.g_group[0].cand_q[137]`` to ``u_acs.g_group[3].cand_q[8]``. The
worst hold is at SS from ``s_axi_wdata[3]`` into ``u_axi.w_data[3]``,
+3.1 ps, an AXI input whose register now takes its clock later, and +4.0
ps at FF. The phase code outputs keep +187.5 ps of setup at SS against
+156.1 ps in the grade, because the loop now sits beside their pins (``make
revb-timing-excerpt``). The views agree with the sign-off within
0.6 ps, the hand-off constraints within 0.01 ps, the abstract equals the
grade's, and the routed netlist was proved equal to the 1.4 RTL by
``make revb-equiv-route`` (5 s for the copies).

Not run here: the other four layouts' sign-offs, which the release run of
r31 repeats, and a gate-level simulation beyond sign-off's own.
