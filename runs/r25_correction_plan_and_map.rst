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

3. Not done here
----------------

No layout was touched in this run. The timing figures of the plan are
estimates from the release 1.2 sign-off of r23 (flag register 293.5 ps of
setup at the search register, ``r_data[2]`` 66.7 ps of hold at FF); the
corrected layout is timed in r26.
