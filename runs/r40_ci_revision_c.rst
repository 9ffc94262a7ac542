.. ==========================================================================
.. r40_ci_revision_c.rst: CI on revision C's own configuration
.. ==========================================================================

r40: CI on Revision C's Own Configuration
=========================================

Revision C is the shipped layout, but CI held only the 850 MHz level to
its limits. Its early sign-off and its proof at global placement ran on
``rcd`` alone, on ``constraints/rcd_func.sdc`` and the 1.0 netlist, and
coverage and mutants ran on the 1.0 RTL. ``make revc-early-place`` even
judged revision C's placed DEF against ``signoff/rcd.toml``, because
``early`` and ``early-place`` named that file. A change of
``constraints/rcd_1g_func.sdc`` or of the 1.5 netlist therefore reached
no check before a whole release run.

Commit ``cacd4a5`` gives each level its configuration in
``SIGNOFF_CONFIG``, set beside ``FUNC_SDC`` for each ``GRADE``, and
``early`` and ``early-place`` read it. ``.ci/run`` adds coverage and
mutants to revision C's sign-off run, and runs ``make revc-equiv-gpl`` and
``make revc-early-place`` after revision C's flow. No layout script
changed, so the layouts stay byte for byte.

1. CI on the change
-------------------

``.ci/run`` ran from a clean clone of ``cacd4a5`` with an empty ``HOME``
and an empty build folder, and passed in 605 s, against the aim of 20
minutes. The tap-change sweep of r41 ran beside it for its last five
minutes. Revision C's new steps took about 200 s:

.. code-block:: none

   PASS  coverage     3 of 3 items passed, 30 s
   PASS  mutants      2 of 2 items passed, 84 s
           note: survivor 107 (control): build/rcd_15/src/rtl/rcd_csr.sv:337: '|coef_write'
           stuck at 1 in 'if (!axi_rst_q) begin', in the logic of u_csr.load_eq
   equivalence: build/rcd_1g_c/4_gpl.v equivalent in 11 s
   signoff run signoff/rcd_1g_c.toml --early build/rcd_1g_c/4_place.def
   PASS  exceptions   3 of 3 items passed, 69 s
   PASS  constrained  19 of 19 items passed, 69 s
   PASS  sdc          21 of 21 items passed, 70 s
   figures: timed_endpoints=17909 exceptions=1 excepted_endpoints=0

Coverage reached 99.6% of lines and 99.4% of branches, and 30 of 30 and
19 of 20 mutants were caught, with one more of each set proved to change
no output. The survivor is the equalizer copy's load strobe held on, which
survives in 1.0 and 1.1 too (Release notes, section 6.4). The proof and the
early run passed on the first try, so nothing was mended and
``signoff/pending`` stays empty.

2. CI on a bad constraint
-------------------------

A second clone of ``cacd4a5`` had the four lines of the 5% derate taken
out of ``constraints/rcd_1g_func.sdc``, and was not committed. Its
``.ci/run`` failed after 493 s at revision C's early sign-off, with every
earlier step passing (the proof too, because a derate changes no
function):

.. code-block:: none

   FAIL  sdc          20 of 21 items passed, 56 s
           fail derate/func: -early -cell_delay -clock, -late -cell_delay -clock,
           -early -cell_delay -data and 5 more: derated 0% on the whole design (at least 5%)
   SIGNOFF FAIL rcd_1g_c (not signed off): 4 passed; failed: sdc; ...
   make: *** [flow/grade_c.mk:46: revc-early-place] Error 2

3. Not run
----------

The other bad inputs that the early run judges (an exception without a
reason, a port budget below revision C's limits, another ``clk`` period)
were not planted. CI runs the early sign-off on ``rcd`` and ``rcd_1g_c``
only. The grade and revision B use the same functional SDC but are not
held to their own limits in CI, and the two ECO levels have no early run.
