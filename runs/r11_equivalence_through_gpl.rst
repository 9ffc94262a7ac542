.. ==========================================================================
.. r11_equivalence_through_gpl.rst: proof of netlists with register copies
.. ==========================================================================

r11: Proof of the Netlists with Register Copies
===============================================

1. Cause
--------

The attempts of r09 compared the placed and routed netlists with the RTL from
both resets and gave no answer. A copy of a register without a reset, such
as a coefficient copy or an ADC input register, powers up apart from its
original and stays apart until the two are next loaded together. The resets
never open the clock gates of those registers, so no number of reset ticks
makes the copy and the original meet, and the checker searched for a
relation that does not hold.

2. Method
---------

The synthesis tool's manual describes the proof for register copies: the
netlist with the copies is taken as the golden design against the same
netlist before them, and compared register by register with the golden free
to power up in whatever state serves. The placement stage writes the netlist
at the end of global placement (``4_gpl.v``) before it makes the copies, so
``make equiv-place`` and ``make equiv-route`` now run two proofs:

=====  ====================================  ===========================
Step   Golden against candidate              Claim
=====  ====================================  ===========================
1      RTL against ``4_gpl.v``               equal, as ``equiv-gpl``
2      placed or routed netlist against      equal for every power-up in
       ``4_gpl.v``                           which each copy holds its
                                             original's value
=====  ====================================  ===========================

Step 2 also covers everything after global placement: clock tree buffers,
timing and hold repair, and the scan order, with ``scan_en`` held at 0.
Copies that power up apart are outside the claim. The specification
(section 11.4) states when each kind of copy meets its original, and the
sign-off command's gate-level runs start the routed netlist from random
states and from all ones.

3. Results
----------

Each run used 4 threads. The first four rows are on the layout of r08
(RTL of the freeze), the last on the layout of r10.

==========================================  ==================  =========
Netlist                                     Verdict             Time
==========================================  ==================  =========
``4_gpl.v`` against the RTL                 equal               11 s
placed netlist against ``4_gpl.v``          equal               5 s
routed netlist against ``4_gpl.v``          equal               2 s
the same, copy names given as hints         equal               8 s
r10: ``make equiv-route``                   equal               13 s + 5 s
==========================================  ==================  =========

Three altered copies of the routed netlist of r08 were each run through the
same two steps. Step 1 passed and step 2 found each difference, so the
target failed every time.

==================================================  =================  =====
Alteration                                          Step 2             Time
==================================================  =================  =====
data input of a coefficient copy moved to the       not equivalent     29 s
next coefficient bit's data net
the same copy clocked from ``clk`` instead of its   not equivalent     35 s
gated clock
one NAND2 changed to a NOR2                         not equivalent     16 s
==================================================  =================  =====

The equivalence item of ``signoff/pending`` is closed by this proof. A run
from both resets with the copies named as hints was also tried once more on
the routed netlist of r08 and ended without an answer after 502 s of its
600 s budget, which agrees with the cause above.
