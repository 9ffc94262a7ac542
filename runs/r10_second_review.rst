.. ==========================================================================
.. r10_second_review.rst: second review cases, RTL change and sign-off
.. ==========================================================================

r10: Second Review Cases, RTL Change and Sign-off
=================================================

1. Cases
--------

A second reading of the plan gave five cases (R11 to R15 in the design
review). Each was written as a directed bench part from the specification
and run on the RTL of the first freeze (``901d63b``, unchanged at
``8ad3103``) before any RTL was changed. On that RTL every new part failed:
the register ``SYNC`` did not exist (``s_axi_bresp`` SLVERR at its write,
cycle 15 to 27), and the preamble left scrambled from the first pair on.
The reference model of the first freeze matches that RTL bit-exact on all
the new stimuli, so its internals show what the RTL did on each case.

===========================  ===============================================
Part                         Earlier design on the case itself
===========================  ===============================================
``sync_mark/sync_offset``    no mark search, the mark leaves scrambled
``restart/restart_drain``    seed reloaded on the previous read's pair 469,
                             so its last 82 pairs are descrambled wrongly
``restart/restart_twice``    seed reloaded at pairs 317, 373 and 379, all
                             inside the previous read
``reads/read_join``          decoded bits wrong at both joins: the last three
                             bits of each read before a join, six in all
``main_tap6``, ``main_tap8`` end of read decoded right on noiseless reads;
                             the rule for trailing pairs is a specification
                             change
``axi_reset/axi_reset_short``  one-cycle AXI reset already handled: defaults
                             read back and used by the copies
===========================  ===============================================

2. RTL change
-------------

The specification changed first (commit ``8ad3103``), then the model and the
bench (``dd459e0``) and the RTL (``978e113``). The pending restart moved to
the ADC input, where it tags the first accepted pair, and the tag travels
with the step through the SRAM word (bit 38) and the LIFO. A step after a
cycle without one starts a read: the candidates clear through their
synchronous reset in the cycle after a read's last step, so the radix-4 loop
gains no gate, and the read start's word holds the previous read's best
state (bits 37:34), which both tracebacks take at that word. The descrambler
searches for the 16-bit mark and starts the sequence from the seed at the
bit after it. The sign-off command allows twelve bench runs, so the 19 runs
were merged into 12, each part from its own reset (``159ac7e``).

==============================  ==============  ==============
Synthesis                       First freeze    ``978e113``
==============================  ==============  ==============
Cells                           17,342          17,693
Registers                       2,985           3,081
Standard-cell area (um2)        2,486           2,541
Detector loop slack (ps)        +124.1          +124.9
==============================  ==============  ==============

3. Outline
----------

The first layout of the new RTL kept the outline of the first freeze. The
whole sign-off passed except ``record`` (synthesized cells and timed
endpoints moved by more than 2%), but the floorplan check failed:

.. code-block:: text

   core 165.240 x 31.320 um, die 167.400 x 33.480 um, starting utilization 54.36%, placed 62.58%
   FAIL starting utilization 54.36%, target 54.0%

The floorplan stage had also noted that the synthesized area gives a core
31.59 um tall. The RTL was frozen again at ``978e113`` and the outline
derived from it: die 168.75 x 33.75 um (5,695.3 um2), core 166.59 x 31.59 um,
53.45% at start.

4. Whole sign-off
-----------------

The layout was rebuilt in the new outline, the views written, and the whole
sign-off run with ``--record``, then the project's own checks, on the files
of commit ``3a50ffd``.

.. code-block:: text

   SIGNOFF PASS rcd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan-shift: 8 chains of 406 407 406 407 406 407 407 500 flops, 1174 bits compared, pass
   xcheck: RTL runs core_reset axi_reset, netlist: 8 outputs known in cycles 4 to 400, pass
   fanout: 0 of 3344 registers drive more than 16 sinks, largest 16
   stage-balance: 3 stages, slowest 1012.3 ps, spread 73.2 ps (limit 150), 0 failures
   slvt-share: 0 of 21113 standard cells are SLVT, 0.0% (limit 25%)
   floorplan and scan checks passed

=====================================  ===============  ===============
Figure                                 r08              r10
=====================================  ===============  ===============
Setup slack, func SS (ns)              +0.058           +0.059
Hold slack, worst, FF (ns)             +0.010           +0.009
Shift setup, SS (ns)                   +6.38            +6.32
IR drop, worst rail                    1.22%            1.13%
Clock skew (ps)                        20.7             30.5
Port-register spread (ps)              12.4             22.9
Placed cells                           20,602           21,113
Placed cell area (um2)                 3,073            3,158
Power on the workload (mW)             23.3             23.5
Stage-balance spread (ps)              32.1             73.2
Coverage, lines and branches           99.6%, 99.4%     99.6%, 99.4%
Mutants, all and control               30/30, 19/20     30/30, 19/20
=====================================  ===============  ===============

The stage spread grew because the branch-metric stage became faster
(939 ps against 978 ps), while the round-and-saturate stage stayed the
slowest at 1,012 ps. The surviving control mutant is still the equalizer
copy's load strobe stuck on, which changes no output because the copy then
loads the register's own value on every edge.

The team's equivalence check proves the routed netlist of this run through
the netlist before the register copies (r11).

This run was made in the working checkout, with the sign-off command and the
own checks started by hand so that the new figures could be recorded. A
clean-checkout ``make signoff`` is not part of this record.
