.. ==========================================================================
.. README.rst: table of runs
.. ==========================================================================

Runs
====

Each run that decided something has a record beside this table. Setup and
hold slacks are at SS in the functional mode unless a record says
otherwise, from the flow's own timing up to r02 and from the sign-off
command's extracted timing where the stage is a whole sign-off. Area is the
standard-cell area from synthesis, or the placed cell area without fill,
decap and taps after placement.

======  =========  ====================  =========  ========  =========  ===========  ====  ===========
Run     Commit     Stage reached         WNS (ns)   TNS (ns)  Hold (ns)  GR overflow  DRC   Area (um2)
======  =========  ====================  =========  ========  =========  ===========  ====  ===========
r01     f53d464    synthesis             -0.041     n/a       n/a        n/a          n/a   2,347
r02     1cf41c9    synthesis             +0.124     0         n/a        n/a          n/a   2,486
r03     9f49823    whole sign-off        +0.072     0         -0.002     0            139   2,891
r04     6a572df    drc, ir, slack        +0.071     0         +0.002     0            0     2,927
r05     efa7991    slack                 +0.063     0         +0.005     0            n/a   3,183
r06     f368abd    whole sign-off        +0.063     0         +0.005     0            0     3,027
r07     6bd11c4    whole sign-off        +0.058     0         +0.010     0            0     3,073
r08     8ee9258    whole sign-off        +0.058     0         +0.010     0            0     3,073
r09     57cb73b    equivalence           n/a        n/a       n/a        n/a          n/a   3,073
r10     3a50ffd    whole sign-off        +0.059     0         +0.009     0            0     3,158
r11     3a50ffd    equivalence           n/a        n/a       n/a        n/a          n/a   3,158
r12     ccc6708    whole sign-off        +0.059     0         +0.009     0            0     3,158
r13     a9f6fe2    clock tree, slack     +0.089     0         +0.009     n/a          n/a   3,160
r14     917eab6    spares, ECO stage     +0.041     0         +0.010     0            0     3,177
r15     32212f7    whole sign-off        +0.066     0         +0.012     0            0     3,179
r16     c1897bf    release               +0.066     0         +0.012     0            0     3,179
r17     0bf07c8    release               +0.066     0         +0.012     0            0     3,179
r18     76da504    sign-off, bench       +0.066     0         +0.012     0            0     3,179
r19     7438561    ECO stage, views      +0.066     0         +0.018     n/a          0     3,179
r20     37f3bdd    1.1 change, sign-off  +0.066     0         +0.013     n/a          0     3,187
r21     e0d5837    release 1.1           +0.066     0         +0.013     0            0     3,187
r22     0b3723c    1.0 GHz, --only       +0.080     0         +0.003     0            n/a   2,588
r23     2acbe6b    1.0 GHz sign-off      +0.059     0         +0.012     0            0     3,210
r24     be855a1    release 1.2           +0.059     0         +0.012     0            0     3,210
r25     8c491dd    1.3 map, equivalence  n/a        n/a       n/a        n/a          n/a   2,853
r26     16ff095    1.3 sign-off          +0.059     0         +0.012     0            0     3,210
r27     812f10b    release 1.3           +0.059     0         +0.012     0            0     3,210
r28     4aca17a    rev. B baseline       +0.064     0         +0.015     0            n/a   2,850
r29     1da8852    rev. B plan, trials   n/a        n/a       n/a        n/a          n/a   2,850
r30     f865b95    rev. B sign-off       +0.072     0         +0.003     0            0     3,155
r31     f865b95    release 1.4           +0.072     0         +0.003     0            0     3,155
r32     b3e372d    power breakdown       +0.072     0         +0.003     n/a          n/a   3,155
r33     319b125    power trials          +0.069     0         +0.005     0            n/a   3,165
r34     7d8a31a    rev. B 1.5 sign-off   +0.069     0         +0.005     0            0     3,165
r35     7d8a31a    release 1.5           +0.069     0         +0.005     0            0     3,165
r36     97c5007    rev. C baseline       +0.052     0         +0.007     0            n/a   3,150
r37     344d6e0    rev. C plan trial     +0.068     0         +0.005     0            n/a   3,138
r38     07b7425    rev. C sign-off       +0.068     0         +0.007     0            0     3,138
r39     3766a14    release 1.6           +0.068     0         +0.007     0            0     3,138
r40     cacd4a5    CI, revision C        n/a        n/a       n/a        n/a          n/a   n/a
r41     879f439    model, tap change     n/a        n/a       n/a        n/a          n/a   n/a
======  =========  ====================  =========  ========  =========  ===========  ====  ===========

The records are:

* ``r01_first_synthesis.rst``: first cell count against the estimate.
* ``r02_synthesis_14_taps.rst``: the equalizer at 14 taps.
* ``r03_first_signoff.rst``: first routed layout and whole sign-off.
* ``r04_power_grid.rst``: DRC on the via stacks and IR drop at the SRAMs.
* ``r05_register_cloning.rst``: register copies for fanout, and hold in the
  shift mode.
* ``r06_freeze_and_signoff.rst``: RTL freeze, the second whole sign-off and
  the own checks.
* ``r07_skew_bound.rst``: the clock tree's skew bound, and the signed-off
  run.
* ``r08_clean_signoff.rst``: the same sign-off from a clean checkout.
* ``r09_equivalence_of_copies.rst``: the team's equivalence check on the
  netlists with register copies, still without a proof.
* ``r10_second_review.rst``: the second review's cases, the RTL change and
  second freeze, the outline derived from it, and the whole sign-off.
* ``r11_equivalence_through_gpl.rst``: the proof of the netlists with
  register copies through the netlist before them.
* ``r12_clean_signoff.rst``: the same sign-off from a clean checkout.
* ``r13_clock_tree.rst``: the ``clk`` skew traced to the SRAM clock join,
  the worst hold endpoints, and the setup repair margin after the tree.
* ``r14_spares_and_eco.rst``: spare-cell groups, why they hold no flops,
  and the post-route ECO stage.
* ``r15_closing_signoff.rst``: the closing sign-off from a clean checkout,
  with its worst paths and clock trees, and power and drop at SS.
* ``r16_release.rst``: the release run on the first candidate, which passed,
  and CI's failure on that candidate.
* ``r17_release.rst``: the release run of 1.0 on the corrected candidate,
  with the views compared against the sign-off.
* ``r18_skip_review_and_bench.rst``: release 1.0 rebuilt on a new machine,
  the review of the ``SYNC.skip`` change, the bench parts written first,
  their failure on 1.0, and the patched RTL against them.
* ``r19_repair_parasitics_and_handoff.rst``: the repair stage on OpenROAD's
  extraction with the layout unchanged, the stand-alone hand-off SDC and
  its check, and the ECO layout's targets on a stand-in.
* ``r20_eco_1_1.rst``: release 1.1 made on the routed 1.0 layout, with the
  change list, the hold of the new paths, the goals, the sign-off of the
  change, the worst slacks of the changed logic and every cell reused,
  added and removed.
* ``r21_release_1_1.rst``: the release run of 1.1 with 1.0 rebuilt beside
  it, and the first candidate's failed faults check.
* ``r22_grade_baseline_and_review.rst``: the 1.1 layout and a first grade
  layout timed at 1.0 ns by path group, and the review of the grade's plan.
* ``r23_grade_closure.rst``: the 1.0 GHz grade's closure steps, its whole
  sign-off, worst paths, clock trees and threshold flavours by unit.
* ``r24_release_1_2.rst``: the release run of 1.2, with the three layouts
  rebuilt byte for byte and signed off with the release bars.
* ``r25_correction_plan_and_map.rst``: the spare map of release 1.3 proved
  on the 1.2 netlist, the review of the correction's plan, and the 1.3
  bench seen failing on the 1.1 RTL and passing on the 1.3 RTL.
* ``r26_correction_layout.rst``: the metal-only correction on the grade's
  routed database, its checks, the timing of the changed logic and its
  whole sign-off.
* ``r27_release_1_3.rst``: the release run of 1.3, with the four layouts
  rebuilt byte for byte and signed off with the release bars.
* ``r28_revision_b_baseline.rst``: the release 1.4 sources laid out with
  the grade's settings, with hold buffers by class, clock offsets and the
  timing loop's distance.
* ``r29_revision_b_plan_and_review.rst``: the measurements and trial
  layouts behind revision B's plan, its bench and RTL proof, and its
  review.
* ``r30_revision_b_closure.rst``: revision B's closure steps, the power
  trials and its sign-off.
* ``r31_release_1_4.rst``: the release run of 1.4, with the five layouts
  built, 1.0 to 1.3 byte for byte, and signed off with the release bars.
* ``r32_power_breakdown.rst``: revision B's 1.4 layout and the grade's
  power by class and by unit, and the breakdown seen failing on a bad
  input.
* ``r33_power_plan_and_review.rst``: each power change laid out alone and
  measured, the SRAM clock gate sized, and the review of the power plan.
* ``r34_power_recovery.rst``: revision B of release 1.5, its whole
  sign-off, own checks, bank clock checks and the undecided proof against
  1.4.
* ``r35_release_1_5.rst``: the release run of 1.5, with the five layouts
  built byte for byte and signed off with the release bars, and the RTL
  difference step mended and run again.
* ``r36_revision_c_baseline.rst``: revision B's netlist and settings in
  revision C's outline, with utilization by stage, global-route demand,
  clock offsets and the worst paths.
* ``r37_revision_c_plan_and_review.rst``: the trial of revision C's plan
  through the routed repair, the SRAM clock trace, and the review of the
  plan.
* ``r38_revision_c_closure.rst``: revision C's layout by attempt, its whole
  sign-off and own checks, and the equivalence run of the 1.5 RTL against
  1.4.
* ``r39_release_1_6.rst``: the release run of 1.6, with the six layouts
  built, 1.0 to 1.5 byte for byte, and signed off with the release bars.
* ``r40_ci_revision_c.rst``: CI on revision C's own sign-off configuration,
  its time, and its failure on a constraint without the derate.
* ``r41_main_tap_change.rst``: the reference model's decoded bits after
  every pair of main taps, and the preamble that a mark needs after bit
  ``skip``.
