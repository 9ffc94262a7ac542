.. ==========================================================================
.. r25_correction_plan_and_map.rst: release 1.3 plan, map proof and review
.. ==========================================================================

r25: Plan, Spare Map and Review of the Release 1.3 Correction
=============================================================

Release 1.3 adds ``STATUS[2]`` ``sync_found`` and the ID revision 3 to the
1.0 GHz grade by a metal-only correction (Specification, section 14). The
RTL change was written first as the RTL part of ``eco/rcd_1_3.patch``, and
the 1.3 sources were synthesized with the grade's settings (commit
``8c491dd``): 18,222 cells, 97.0 ps of setup at the synthesis target.

1. Spare map
------------

The change was mapped by hand onto the routed netlist of release 1.2
(``build/rcd_1g/final/rcd.v``, DEF SHA-256 ``95a46244...``). The nets it
taps were found from the netlist: the search register's ``D`` input and
``QN``, the ``D`` input of the NRZ valid register (``bits_valid`` out of
reset), the ``QN`` outputs of ``clear_pulse`` and ``axi_rst_q``, a buffer
of the core reset's ``QN`` (``net574``), the inverse ``STATUS`` decode and
the ``ID selected & axi_rst_q`` net, and the read data multiplexer outputs
of bits 0 and 2 ahead of their hold buffers. Seven spares of three groups
serve it, listed in ``eco/rcd_1_3.map``.

``make metal-map-check`` applied the map to the 1.2 netlist and ran the
equivalence checker against the 1.3 RTL. The first run gave no answer
(exit 2): the spare flop keeps its layout name, so the checker found no
partner for the RTL's ``u_csr.sync_found``. The equivalence wrapper then
gained an option that gives a spare flop the synthesized name of its
register in the copy it proves (commit ``c4d8a8e``), fed from the map's
``register`` line. The second run proved both steps:

.. code-block:: text

   map_netlist.py: 27 connections on 9 cells, 6 new nets
   uncopied: 264 copy outputs folded into their originals
   equivalence: build/rcd_1g_eco/map_check/rcd.v against
     build/rcd_1g_eco/map_check/rcd_uncopied.v, copies powered up as
     their originals, equivalent in 3 s

The check was seen to fail on a bad map: with the next-state ``AO22``'s
``B2`` moved from ``clear_pulse``'s ``QN`` to the high tie net, so that the
flag can never be cleared, the proof against the RTL ended with exit 2 in
67 s and the target failed.

2. Review
---------

One reviewer, given only the requirements, the grade's locked limits and
the plan with the register map and the map file, found one high, eleven
medium and four low faults (Design review, section 7, C1 to C16). The high
one (C1) is an omission of the plan's text: the ``AOI21x1`` input that the
map leaves on its tie is high by the spare table of section 11.7, which
the reviewer did not have, and the map proof above had already shown the
mapping right. The plan now states every tie level, the one-cycle clear,
the search register's next state, how the read data register loads, the
firmware rule for clearing before a read, the test patterns, the fanouts
and the bench cases. The bound on rerouted nets is 22 in the map and in
the sign-off goals.

3. Bench
--------

The release 1.3 bench was written from the plan's statement of the flag
and the revision, not from the RTL. The copy's model and case generator
gained both, every case was generated again, and a run ``sync_found``
(4,182 cycles) holds the five parts below.

* A mark completed on the later bit (bit 79) and on the earlier bit (bit
  80), with reads in the cycle before the flag and in its first cycle, and
  a clear alone.
* A restart while the flag is set, and a match in the clear pulse's cycle
  and in the cycles on either side of it.
* A mark left out by ``skip``, so that no match occurs.
* A core reset alone in mid-traffic, with ``STATUS`` and ``ID`` read in
  its first cycle and in the first cycle after it.
* An AXI reset alone, with the same reads.

The bench takes at most twelve runs, so the register-access run was merged
into the AXI reset run, whose checks all still run.

The bench was run against the release 1.1 RTL in the 1.3 copy and against
the 1.3 RTL, in both simulators.

==========================  ==================================  ==============
RTL                         Runs that fail                      Runs that pass
==========================  ==================================  ==============
Release 1.1, Verilator      workload, core_reset, axi_reset,    8
                            sync_found
Release 1.1, four-state     the same four                       8
Release 1.3, both           none                                12 in each
==========================  ==================================  ==============

The first errors on the 1.1 RTL were ``cycle 331: s_axi_rdata expected 4
got 0`` in ``sync_found`` and ``s_axi_rdata expected 52430e03 got
52430e02`` in ``axi_reset``. ``make metal-mutants`` ran 23 mutants of the
changed RTL lines (the flag's set, hold, clear and reset terms, the
event's terms, the read position and reset gating of ``STATUS[2]``, the
ID value and the port wiring), each against the whole bench, and all 23
were caught. One survived at first, a restart that clears the flag,
because the part wrote its restart before the flag was set. The part now
writes it after, and the mutant is caught. Sign-off's bench group gave
99.6% of lines and 99.4% of branches, and its own mutants 30 of 30 and 19
of 20 of the control logic, the survivor being in the release 1.0 logic.
The gate-level simulation of the corrected netlist with this bench is
sign-off's gatesim check (r26).

4. Not done here
----------------

No layout was touched in this run. The timing figures of the plan are
estimates from the release 1.2 sign-off of r23 (flag register 293.5 ps of
setup at the search register, ``r_data[2]`` 66.7 ps of hold at FF); the
corrected layout is timed in r26.
