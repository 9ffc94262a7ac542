.. ==========================================================================
.. design_review.rst: review findings on the architecture plan
.. ==========================================================================

==========================================
rcd Read-Channel Detector: Design Review
==========================================

1. Scope
========

The architecture plan was reviewed before design work against the
requirements alone. The review worked concrete cases through the plan: area
and pin counts against the floorplan, timing budgets across the boundary and
the corners, the clock and power plans, and the datapath's own hazards. Each
finding below was shown with a failing case, and the plan was corrected
before the specification was written.

2. Findings
===========

The findings, their fixes and the test or run that covers each are listed
below. Bench runs are those of the top testbench, selected by ``+test``. A
run may hold several parts one after the other, each from its own reset, and
a part is named as ``run/part``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``adc_valid`` low for one clock mid-sector. 141 clocks later the
       output stream pauses, the next pair restarts the descrambler from its
       seed, and every later bit of the sector is wrong.
     - high
     - The descrambler state holds through gaps. It loads the seed only at
       the first data bit after the sync mark that follows a core reset or a
       restart (specification section 7, and R11 below).
     - Bench parts ``reads/gaps`` and ``restart/restart``, checked
       bit-exact against the reference model.
   * - R2
     - After a core reset the first phases decode banks not written since
       the reset. An SRAM at all ones reads a set valid bit, so about 96
       false pairs leave with ``nrz_valid`` high, and four-state simulation
       shows ``nrz_valid`` unknown.
     - high
     - A written flag per bank, cleared by ``rst_n`` and set at the end of
       the bank's write phase. Words of an unwritten bank are invalid.
     - Bench run ``core_reset``. Gate-level runs from all ones and random
       starts (sign-off gatesim). Four-state reset simulation.
   * - R3
     - Registers with a synchronous reset behind clock gates that only a
       write strobe or valid flag enables never see the reset. AXI registers
       keep power-up values and ``phase_code`` is unknown after reset.
     - high
     - Every clock gate in front of registers with a reset value is also
       enabled while its domain is in reset (specification section 9.2).
     - Four-state reset simulation. Gate-level runs from random starts.
       Bench run ``axi_reset`` reads back the defaults.
   * - R4
     - A gap after pair 9. With one valid flag for both halves of the
       compare-select-add step, pair 9's decisions are written a gap late, or
       pair 11's metrics are lost. A LIFO without a valid per slot shifts
       later bits by one clock after a skipped word.
     - high
     - Candidates load only on a valid step, and the decision word's valid is
       that load flag delayed one clock. The LIFO holds 32 entries of a bit
       pair, a valid flag and (since R12) the restart tag, and a skipped word
       writes a cleared flag.
     - Bench part ``reads/gaps`` holds the latency at 140 clocks across
       gaps of 1, 2 and 40 clocks and across a bank boundary.
   * - R5
     - A read ends at word ``k`` of a bank and the next bank holds no valid
       word. A pre-traceback that starts at state 0 decodes the last bits
       from a wrong state, even on noiseless samples.
     - medium
     - The pre-traceback starts from the best state of the newest valid step
       it covers, or before it, from a pipelined 16-way comparison outside
       the loop (specification section 6.2).
     - Bench part ``reads/midbank_end`` on noiseless samples checks every decoded
       bit against the written bit.
   * - R6
     - A separate carry-save tap-chain stage of 310 to 400 ps against about
       890 ps for the products and 980 ps for branch metrics with the pair
       sum spreads the stages by 600 ps against the 150 ps rule.
     - high
     - Products are merged into the tap-chain stage. The branch metric unit
       registers the 64 clipped squared errors, and the pair sums move into
       the detector beside the comparison. Latencies become 7 and 140 clocks.
     - Stage-balance script on the routed database: spread 32 ps in r07
       (tap chain 987 ps, round and saturate 1,010 ps, branch metrics
       978 ps).
   * - R7
     - SRAMs one tap distance from the north and south core edges need 72 um
       of height against 46 um. A halo cannot hold hold buffers placed in it,
       and channel rows shorter than 14 um get no taps.
     - medium
     - The cluster is centred in the core height with 2 um halos and 2 um
       between stacked macros. The channel is at least 14 um wide, and
       buffers sit outside the halos.
     - Floorplan check script (macro positions, orientation, halos).
       Sign-off placement check (taps).
   * - R8
     - The four SRAMs have a typical-only Liberty, which needs a 10% derate,
       not 5%. In shift mode, ``scan_en`` held by case analysis leaves its
       4,000-sink net untimed.
     - high
     - The constraints derate the SRAM instances 10% early and late. In
       shift mode ``scan_en`` is free and timed with its 3.0 ns budget.
     - ``signoff run --early`` in both modes, and the full sign-off timing in
       both modes.
   * - R9
     - The unit estimates sum to 40,600 cells, not 48,000, and 10 to 14 taps
       span only 39,600 to 42,600. The 230 x 46 um outline was a core, not a
       5:1 die.
     - medium
     - The planned size is the unit sum until the first synthesis, then the
       measured count with ``EQ_TAPS`` set. The die is 5:1 first, with the
       core inside it at 54%.
     - First synthesis cell count in ``runs/``. The floorplan check script
       holds the die aspect and utilization.
   * - R10
     - "Sample to decoded bit" is ambiguous when the main tap is not tap 0:
       a main tap at index ``m`` adds ``m/2`` clocks to the data latency.
     - medium
     - Latencies count with the main tap at tap 0. The bound holds for main
       taps up to index 8, and the integration notes give the rule.
     - Bench runs ``workload`` (main tap 0), ``main_tap6`` (143) and
       ``main_tap8`` (144).

3. Second Review
================

A second reading of the plan worked the cases below through it after the
first full pass. Each case holds for the plan. Each was turned into a
directed bench part and run on the design of that time. The runs of R11,
R12 and R14 failed there on the case itself, and their fixes changed the
architecture, so the specification, the reference model and the RTL changed
together. R13 is a rule for the front end, which the specification now
states. R15 did not fail on the design, whose specification had already
registered the load strobes. All the runs below pass on the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - The timing loop locks on the preamble, so ``adc_valid`` rises well
       before the sync mark. With the seed loaded on the first valid pair,
       reads that open 200 and 201 bits before the mark XOR the same mark
       and data with different phases of the sequence, and the formatter's
       search for a fixed mark fails.
     - high
     - Bits pass unchanged until the 16-bit mark in ``SYNC`` has passed, on
       either bit of a pair, and the seed applies at the next bit
       (specification section 7.2).
     - Bench parts ``sync_mark/sync_offset``, ``sync_mark/search_write``
       and ``sync_mark/mark_rewrite``, which check the
       preamble, the mark and the data against the recorded bits.
   * - R12
     - A restart written while about 80 pairs of the previous read are
       still in the path memory loads the seed on that read's bits, and
       the next read starts with a sequence already 80 pairs on.
     - high
     - The restart tags the first pair accepted at the port after it, and
       the tag travels with its step through the SRAM word and the LIFO
       (specification section 7.1).
     - Bench parts ``restart/restart_drain``, ``restart/restart_twice`` and
       ``restart/restart_meet`` (a restart in the cycle of a tag).
   * - R13
     - With the main tap at index 6, the tap chain holds a read's last three
       pairs through the gap after it, and they leave as the next read's
       first six bits. A gap of 10 clocks inside a read delays three pairs
       to 153 clocks.
     - medium
     - A read is a gapless run of pairs and continues for ``ceil(m/2)``
       pairs after its last wanted pair (specification sections 2 and 3.3,
       integration notes). No RTL change. On the earlier design these runs
       differed only at the descrambler (R11).
     - Bench runs ``main_tap6`` and ``main_tap8``, which end a read with
       trailing pairs and check every wanted bit at constant latency.
   * - R14
     - Read A ends in word 31 of bank 0 and read B starts in word 8 of bank
       1 eight clocks later. The metrics carry over, so B's first samples
       weigh A's last states, and the pre-traceback runs from B's best state
       back into A. On the bench stimulus the last three bits of A are
       decoded wrongly.
     - high
     - A read's first step starts from equal metrics. Its word carries a
       read-start flag and the best state of the read before it, and both
       tracebacks continue from that state there (specification sections
       5.3 and 6.2).
     - Bench part ``reads/read_join``, with gaps of eight clocks and one
       clock.
   * - R15
     - An AXI reset of one ``axi_clk`` cycle. If the copies loaded only
       while the domain is in reset, they would sample the old values and
       keep them after the registers take their defaults.
     - medium
     - None needed in the RTL. The load strobes are registered, so the
       copies load in the ``axi_clk`` cycle after the registers take their
       defaults (specification section 9.2). On the earlier design the run
       differed only at the descrambler (R11) and the ID version.
     - Bench part ``axi_reset/axi_reset_short`` and the four-state reset
       simulation.

4. Left to the Design
=====================

The review found these points sound: the 10-bit modulo metric range, the
17-bit tap-chain range, the bank schedule with one access per bank per clock,
the SRAM read within the period, the pin counts against the edge tracks, and
the port slack at SS. It left four points to the designers, which the
specification settles: the loop-filter widths and saturation (section 4.2),
the AXI same-cycle outcomes (interface section 5), the port-register clock
skew across the strip (the clock tree stage), and register fanout, which the
fanout script checks after placement whether or not a path fails timing.

5. Review of the Release 1.1 Change
===================================

The plan of the ``SYNC.skip`` change (specification, sections 7.1, 7.2, 8,
10 and 12, and interface section 4) was reviewed before the RTL patch was
written, against the requirements and the plan alone. The review worked the
junction cases for main taps at 6, 7 and 13, the field at 0, 14 and 15,
writes in mid-read and in the cycle of a restart, each reset alone, every
strobe pattern, the clocking and scan of the new flops, the new paths'
budgets and what the engineering change can keep of the 1.0 layout. It
found the faults below. The plan was corrected before the patch, and the
bench parts named below are in the runs of the patched design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Read A runs with the main tap at 8. In the gap the main tap moves to
       2, ``skip`` is set to 2 as the plan said (the new main tap), and the
       read restarts. The tap chain still holds A's last samples with the
       old coefficient at full weight, so bits 2 to 7 of B are not B's own,
       and a window over bits 2 to 17 is accepted at bit 17.
     - medium
     - ``skip`` is the larger of the main tap's index in the previous read
       and in the new read (specification section 7.2, interface section 4).
     - Bench part ``main_tap8/skip_tap_change``.
   * - E2
     - Main tap at 7. The first 7 bits after the tag are foreign and bit 7
       is the read's own, but the plan's section 3.3 and the interface said
       that the first ``2 ceil(m/2)`` = 8 bits are not the read's own, so a
       bench built from those sections would take a mark at bits 7 to 22
       for unreachable.
     - medium
     - The first ``m`` bits are foreign, in sections 3.3 and 7.1 and in the
       interface and integration notes.
     - Bench part ``sync_skip/skip_junction7``.
   * - E3
     - Read A (main tap 6, ``skip`` 6) has its mark at bits 6 to 21. If
       firmware writes ``skip`` = 13 for the next read 40 cycles after A's
       tag, the copy holds 13 when A's bit 21 arrives, and A's mark is
       passed over.
     - low
     - The firmware writes the field after the previous read's mark has
       passed the descrambler and before the restart (specification section
       7.2, integration notes section 5).
     - Bench part ``sync_skip/skip_search_write``, which lands writes on
       each side of a match.
   * - E4
     - A write performed at edge 1000 with bit 21 at the descrambler in cycle
       1000. The plan's "core cycle after the write" read as cycle 1000,
       while section 8 gives the copy the new value from cycle 1001.
     - low
     - Section 7.2 states that the new value applies from cycle ``E+1`` for
       a write performed at edge ``E``.
     - Bench part ``sync_skip/skip_search_write``, with writes landing on,
       one cycle before and one cycle after the compared bit.
   * - E5
     - ``s`` named both the descrambler's sequence state (section 7.3) and
       the field (sections 7.2 and 12.1).
     - low
     - The field is ``skip`` in every formula.
     - None needed (text only).
   * - E6
     - The plan listed only removed gates as exceptions of the frozen
       layout. The change also removes and replaces fill and decap where
       new cells go, rewires spare cells and the scan inputs of the chain
       neighbours, and a repair over the whole block could resize 1.0
       drivers, clock leaves among them. Read as a reachability sweep, the
       removal of dead gates would also take the spare cells.
     - low
     - The frozen table lists each class of exception with its reason.
       Repair is limited to failing paths and its changes are listed. Dead
       gates are those of the changed cones that no longer reach a register
       or an output, and spare cells are never swept.
     - The change's sign-off configuration (``frozen`` and ``goals``), run
       records of the change.
   * - E7
     - The change alters the base layers anyway (13 new flops), so taking
       spare gates saves no mask, and the two groups of the descrambler
       region hold only 18 logic gates for the next correction.
     - low
     - None. The change request asks for every gate that a nearby spare can
       serve to be taken from the spares, which also shows what part of the
       change a metal-only correction could have made. The record lists the
       spare gates left in each group.
     - Run record of the change.
   * - E8
     - The plan gave ``m`` as 0 to 13, while the NRZ bound of 144 clocks
       holds only up to main tap 8 (section 3.3), and section 1 gave
       ``EQ_TAPS`` as 12 against the 14 of the register map.
     - low
     - ``EQ_TAPS`` is 14 in section 1. The field takes 0 to 15, and the
       latency bounds of section 3.3 are unchanged.
     - None needed (text only).
   * - E9
     - The rule for the spare groups' shares (section 11.7, "in proportion,
       rounded, at least two") gives 34 groups, not the table's 32.
     - low
     - The rule that gave the table is stated: two groups each for the two
       smallest regions, the other 28 by largest remainder.
     - None needed (text only).

The review found sound: the qualifiers for main taps 6, 7 and 13 bit by
bit, the field at 0 against release 1.0 (the qualifiers are monotone, so the
count's saturation at 15 changes no 1.0 outcome), the field at 14 and 15
with a 4-bit count, a restart in mid-read, the load timing against a
restart, every strobe pattern and the read-back, each reset alone with the
field set, the flop count against the ports (the read data bits 19 to 16
and the write data pins exist in 1.0), the clocking and scan by domain, and
the new paths' budgets.


6. Review of the 1.0 GHz Grade
==============================

The plan of the 1.0 GHz grade (specification, section 13) was reviewed
before the grade's layout settings were fixed, against the requirements,
the grade's locked limits and the plan alone. The review recomputed the
port budgets at 1.0 ns, the spare area, the SRAM power figure and the power
limit, and worked the hold of the paths between the clocks, the static drop,
the spare flops against the release 1.1 change, the derates of the flow's
timing and the area figures through the plan. It found the faults below,
all of medium severity. The plan was corrected before the grade's layout
of r23.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The least hold at FF between the clocks in the first grade layout is
       26.3 ps from ``clk`` to ``axi_clk`` and 23.9 ps the other way, so the
       release 1.1 ``axi_clk`` window of -29.5 to +41.6 ps shrinks to -23.9
       to +26.3 ps. An SoC that delivers ``axi_clk`` 25 ps late for 1.1
       misses hold with the grade.
     - medium
     - The routed repair holds paths from ``clk`` to ``axi_clk`` to 42 ps
       and paths from ``axi_clk`` to ``clk`` to 30 ps at FF (section 13.4).
     - Hold between the clocks in the grade's sign-off (r23) and the
       grade's window in the Integration notes.
   * - G2
     - The grid is unchanged and the current grows. At the 1.0 layout's
       1.39% on ``VSS`` for 21.70 mW, the 28.0 mW limit gives 1.79%, so the
       1.6% that 1.0 left to the levels above would add up to 3.4%.
     - medium
     - The grade's measured drop and the share it leaves are given in the
       Integration notes, which the SoC must allow for (section 13.3). The
       grid is not strengthened, because the 3% limit of the block holds.
     - Sign-off's drop check of the grade (r23).
   * - G3
     - The plan's one spare flop a group gives the AXI region 5 ``axi_clk``
       flops and 5 ``AO22x1``, and the descrambler 2 ``clk`` flops. The
       release 1.1 change needed 9 and 4 registers, each behind a clock gate
       or holding its value, so each also needs a hold multiplexer.
     - medium
     - The descrambler and AXI groups get a second flop and a second
       ``AO22x1``, and section 13.6 states which corrections fit.
     - The spare list of the grade's placement (r23). No trial correction
       was run on the grade.
   * - G4
     - The plan did not say that the flow times with the 5% derates. Without
       them a path that the flow sees at 16 ps of setup would miss sign-off
       by about 30 ps, and the SLVT rule would not act on it.
     - medium
     - Every timing step of the flow reads the grade's constraints, which
       hold the derates, and section 13.1 says so. The flow's and sign-off's
       worst setup slacks of the first grade layout are 75.9 and 79.6 ps.
     - Flow against sign-off slack in r22 and r23.
   * - G5
     - Section 11.1 gives the 1.0 netlist as 2,541 um2 and section 13.3 gave
       release 1.1 as 2,797 um2, 256 um2 more for a 13-flop change, so the
       projected utilization of the grade could not be checked.
     - medium
     - Section 13.3 gives both netlists on one basis (standard cells without
       the SRAMs, as synthesis reports them, 2,525 and 2,588 um2) and the
       routed area of both grades as the layout reports it.
     - Utilization in the runs table.
   * - G6
     - The plan gave no power figure, and the 10% allowance of the limit
       (2.5 mW) is about what 5% more cell area and the LVT leakage would
       take.
     - medium
     - Section 13.2 gives sign-off's power of the first grade layout, 25.64
       mW with 0.59 mW of leakage. The SLVT rule has no power stop, because
       sign-off measures power on every layout.
     - Sign-off's power check on every grade run (r22, r23).

The review found sound: the port budgets at 1.0 ns (495 ps, 530 ps and 375
ps inside the block for the ADC, phase code and NRZ ports, 785 ps for AXI),
the skew bound of 50 ps against the port-register window, the spare area
arithmetic, the SRAM power figure of 1.42 mW and the power limit of 28.0 mW,
the SRAM hold margin, and the spare flops' scan behaviour and equivalence.

7. Review of the Release 1.3 Correction
=======================================

The plan of the release 1.3 correction (specification, section 14, with the
register map of the Interface, section 4, and the spare map
``eco/rcd_1_3.map``) was reviewed before the grade's database was edited,
against the requirements, the grade's locked limits and the plan alone.
The review worked the flag through cycle-by-cycle cases, the gate equations
through reset, clock gating and the polarity of every tapped net, and
recounted the changed nets, the spares and the limits. It found the faults
below. The plan was corrected before the layout edit of r26. The map had
been proved equal to the 1.3 RTL on the release 1.2 netlist (r25) before
the review, and the faults it names in the gate-level mapping are
omissions of the plan's text, not of the map.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The map leaves the ``AOI21x1``'s ``A2`` on its tie net and the plan
       does not say that this net is high. With ``A2`` low the gate gives
       ``!searching_next``, and the flag is set again on every valid cycle
       after a found mark.
     - high
     - Section 14.2 states the tie level of each spare's inputs from section
       11.7: the ``AOI21x1`` inputs are tied high, so ``A2`` stays high and
       the gate is a ``NOR2``.
     - The map on the 1.2 netlist, proved equal to the 1.3 RTL by
       ``make metal-map-check`` (r25), which reads the ties from the
       netlist. Bench case of a clear after a found mark.
   * - C2
     - Firmware writes ``restart`` and ``clear_status`` together. The
       previous read's search, if it has not found its mark, goes on over
       up to 139 pairs still in the path memory, and a match there sets the
       flag, which firmware then credits to the new read.
     - medium
     - The function is kept, because the flag must survive a new tag.
       Section 14.1 and the Integration notes, section 11, tell firmware to
       clear at least 140 core cycles after the previous read's last pair.
     - Documentation. The bench's restart case shows the flag kept across
       a tag.
   * - C3
     - If ``clear_pulse`` lasted both core cycles of an ``axi_clk`` cycle, a
       match in the first would be cleared by the second.
     - medium
     - Section 14.1 states that the clear is a pulse of one core cycle
       (section 8), so a match in it wins.
     - Bench case of a clear and a match in the same cycle; equivalence
       with the RTL (r25, r26).
   * - C4
     - The equation ``match = searching & !searching_next`` holds only if
       the search register falls on a match alone, and the plan did not say
       which wins when a tag and a match meet.
     - medium
     - Section 14.2 gives the search register's next state, and section
       14.1 states that a tagged pair cannot complete a match.
     - Equivalence with the RTL (r25, r26); bench restart cases.
   * - C5
     - If the read data register followed the address decode while
       ``rvalid`` is high, a stalled ID read followed by a ``STATUS``
       address would change the returned data.
     - medium
     - Section 14.2 states that the read data registers load only when a
       read is accepted and that the decodes come from the address buffer.
     - Equivalence with the RTL (r25, r26); bench register cases.
   * - C6
     - The new ``clk`` paths into ``r_data[2]`` skip the read multiplexer
       levels of the existing paths through the same hold buffers and may be
       up to about 25 ps shorter than their 66.7 ps, against a margin of
       42 ps. The flag's hold paths start on other leaves than the plan
       said.
     - medium
     - Section 14.4 gives the estimate as such, names the leaves, and
       requires the timing of every new path after the edit. A miss is
       mended with a spare as delay, written into the map with its nets.
     - Changed-logic timing of the corrected layout and its sign-off (r26).
   * - C7
     - The map's bound on rerouted nets (24) differed from the plan's 22,
       and a delay mend would add nets beyond either.
     - medium
     - One bound, 22, in the map and the sign-off goal, raised only through
       the map by the nets of a delay mend.
     - Sign-off's frozen goals (r26).
   * - C8
     - The tapped nets are routed again in full with every other net held,
       so a long one (the ``STATUS`` decode, about 150 um) may take another
       path and change the timing of its existing loads.
     - medium
     - Section 14.3 states that every path through the changed nets is
       timed again by sign-off, not only the new endpoints.
     - Whole-block timing of the corrected layout in sign-off (r26).
   * - C9
     - The mask rule holds M1 but allows new V1 landings on M1, and the
       plan did not say whether any changed net has M1 wiring or what fill
       is held.
     - medium
     - Section 14.3 states that release 1.2 has no signal wire on M1 and no
       metal fill, that M1 carries only V1 landings on pins, and that the
       held fill is the filler and decap cells.
     - Sign-off's frozen layers check (r26).
   * - C10
     - The used flop and read data bits 0 and 2 capture new values, so test
       patterns of release 1.2 no longer match.
     - medium
     - Section 14.5 and the Integration notes state that the SoC's test
       patterns must be made again from the 1.3 netlist. The project makes
       none.
     - Not covered here; the scan shift check covers the chains only.
   * - C11
     - The polarity of ``net574`` and the names of the tapped nets were
       asserted without the register they come from.
     - medium
     - Section 14.2 names the reset register and the buffers of ``net574``.
       The map names nets by the pins they are found on.
     - Equivalence of the mapped netlist with the RTL (r25), which fails on
       a wrong polarity.
   * - C12
     - The plan did not list the bench cases, among them the resets alone
       in mid-traffic and the read in the first cycle after each reset.
     - medium
     - Section 14.7 lists the cases.
     - The release 1.3 bench (r25).
   * - C13
     - ``ID[7:0]`` reads 2 in both 1.0 and 1.1, although 1.1 added a field,
       so it is not a revision of the register map in the usual sense.
     - low
     - The Interface calls it the revision and gives its value in each
       release, and states how firmware finds ``SYNC.skip``.
     - Documentation.
   * - C14
     - The estimate of a second correction counted flops and ``AO22x1``
       only, but a hold multiplexer on a spare flop also needs inverters.
     - low
     - Section 14.6 counts inverters and ``NOR2x1`` too, and says that such
       a correction reaches into neighbouring groups.
     - Documentation.
   * - C15
     - Register outputs that gain a load could exceed the fanout limit.
     - low
     - Section 14.4 gives the new fanouts (at most 8).
     - The fanout check on the corrected layout (r26).
   * - C16
     - The setup estimate of the flag ignores skew and the added load on
       the search register's input.
     - low
     - Section 14.4 calls it an estimate and requires the timing after the
       edit.
     - Changed-logic timing (r26).

The review found sound: the gate equations with the stated ties, the flag
in every core reset cycle and after it, the AXI reset, the latency of
``c+140``, the ID term, the count of 7 spares and 22 changed nets, the scan
links and chain lengths, the choice of a ``clk`` flop for the flag, and
the outline, SRAM power and power limit of the grade's limits.

8. Review of Revision B of the 1.0 GHz Grade
============================================

The plan of revision B (Specification, section 15) was reviewed after the
baseline layout of r28 and before the first layout of the plan's changes,
against the requirements, the grade's locked limits and the plan alone.
The review worked concrete cases through the clock offset against the
``axi_clk`` window and the paths in each direction, the SRAM clock against
read setup and write hold, the loop region against the equalizer's and
the branch metrics' placement, and the spares' marking against every
repair step. It found the faults below, and the plan was corrected before
the layout of r30.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The offset was set at SS (+40 ps) with 10 ps of tolerance, but hold
       at FF decides it. With the FF to SS ratio of 0.45 to 0.52 seen in
       the layouts, +40 ps at SS lands at +18 to +25 ps at FF, and at the
       tolerance's edge (+12 ps at FF) about 200 configuration endpoints
       fall below their 30 ps margin, about 280 routed hold buffers.
     - high
     - The offset is set at FF, +28 ps (about +57 ps at SS), which leaves
       the configuration endpoints about 10 ps above their margin, and is
       steered on FF arrivals.
     - ``make check-clocks`` on the routed layout (windows of 10 ps at
       both corners and the crossing margins); hold buffers by class
       (r30).
   * - D2
     - The offset is set once on placement estimates, nothing measures it
       again after routing, and 33 ps steps with the half-step rule can
       leave 16 ps of error.
     - medium
     - Each added buffer is sized for the nearest offset, and the routed
       layout's offsets are checked against both windows, failing the
       check rather than padding the configuration paths.
     - ``make check-clocks``, with a fault that takes one offset buffer
       out of the routed database.
   * - D3
     - The AXI registers take their clock about 90 ps later than in
       release 1.1. Port budgets count from the mean arrival, so sign-off
       cannot see it, but an SoC timed with 1.1's or 1.2's models meets a
       later clock-to-output and a longer hold requirement at the AXI
       inputs. Had the ``clk`` tree been buffered instead, the ADC and
       phase code ports would have moved.
     - high
     - Only ``axi_clk`` is buffered, and the stage stops if it is already
       later than the target. The Integration notes give both trees'
       insertion delays and the AXI port timing from the clock port for
       releases 1.1, 1.2 and revision B.
     - Integration notes, section 12, from the views of r30.
   * - D4
     - The plan gave more than 230 ps of setup between the clocks, but
       setup from ``axi_clk`` to ``clk`` falls by each picosecond of
       offset, and the SRAM read setup figure contradicted section 13.4.
     - low
     - Section 15 states the setup between the clocks from the runs, and
       that an earlier SRAM clock only adds to read setup.
     - The crossing paths' setup on the routed layout (r30).
   * - D5
     - The SRAM clock figure had no run behind it and no FF value, and a
       routed hold margin of -0.01 ps leaves the SRAM inputs without the
       8 ps that the grade kept there.
     - medium
     - Section 15.5 gives the trial's arrivals at both corners, and the
       SRAM inputs must keep 8 ps of hold at FF on the routed layout;
       each SRAM's clock arrival and slew are reported.
     - ``make check-clocks``; hold buffers by class (r30).
   * - D6
     - A fence admits only its group, and register copies and repair
       buffers of the loop join no group, so they are pushed outside it
       and the loop's nets detour.
     - medium
     - Register copies, the scan flops that replace the loop's registers
       and buffers whose nets join only the loop join the region before
       every legalization.
     - ``make check-loop-region``, with a register moved out of the
       region.
   * - D7
     - The distance target could not fail: every point of the region lies
       within about 21 um of the pins, so a centroid test against 46.6 um
       passes with registers outside it.
     - medium
     - Every register of the loop, copies included, must lie inside the
       region, with their centroid at most 16 um from the pins.
     - ``make check-loop-region``.
   * - D8
     - The equalizer output also feeds the branch metrics to the east, so
       its registers stay about 40 um from the loop, and the plan gave no
       slack for that path at 1.0 ns.
     - medium
     - The loop registers its inputs at the slicer, so the path has a
       cycle of its own; its slack is reported at placement and after
       routing. No copy of the output registers is needed.
     - Setup of the equalizer outputs into the loop at SS (r30).
   * - D9
     - Spare flops might be resized between creation and stitching, the
       spare check compared only with files that the same flow wrote, and
       the ``dont_touch`` release had to end before the tree stage's
       repair.
     - medium
     - No repair runs between creation and stitching, and ``dont_touch``
       on a flop blocks the stitching itself. The flops are freed only for
       the tree builder's command. The check also compares with the
       specification's pool of 366 cells and 39 flops, all RVT.
     - ``make check-spares``, with a spare moved in the routed layout.
   * - D10
     - The target counted only the routed repair's buffers, which could be
       met by moving padding into the tree stage.
     - medium
     - The hold buffers of both stages that remain in the routed netlist
       may number at most the grade's 1,528.
     - ``make check-hold-buffers``.
   * - D11
     - The planted faults of the 850 MHz configuration cannot make the new
       checks fail, and nothing checks that the crossing margins survive
       routing.
     - medium
     - One planted fault for each new check, and the crossing margins in
       ``make check-clocks``.
     - ``signoff/rcd_1g_b.toml`` faults.
   * - D12
     - "No SLVT cells" was not a setting, and the baseline's power was not
       given against the 25.67 mW goal.
     - low
     - Section 15.7 states the threshold rule kept from the grade and the
       baseline's 25.69 mW.
     - Sign-off's power check (r30).

The review found sound: the crossing margins, which hold the 1.1 window
whatever the internal offset because they are measured with the block's own
trees, the choice of padding the 32 read data registers rather than the 548
configuration endpoints, the revision's bits 0 to 2, the spare pool of 366
cells, the region's size against its cells, the die area and SRAM power of
the limits, ``FIRM`` placement of the spares, and the rejection of the SRAM
clock two levels up.

9. Review of the Power Recovery of Revision B
=============================================

The power plan of revision B (Specification, section 16) was reviewed
after the breakdown of r32 and the trial layouts of r33, and before the
layout of r34, against the requirements, revision B's locked limits and the
plan alone. The review worked each path memory bank's first and last cycle
in its four states with the clock gate, a core reset and a restart in
mid-stream, scan shift and capture with the gates open, the gate's enable
timing at 1.0 ns, a workload that leaves the detector idle, and the savings
against the breakdown. It found the faults below, and the plan was
corrected before the layout of r34.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Passing the write word to the writing bank alone measured -0.047 mW,
       a third of the 0.16 mW spread between layouts, and added 0.003 mW to
       the gate's saving. The estimate of -0.10 mW counted the address,
       ``ce`` and ``we`` pins as write data. The change costs 156 cells and
       about 15 ps on the write path for no shown saving.
     - medium
     - The change is not taken (section 16.2). ``eco/rcd_1_5.patch`` gates
       the clock only.
     - Trial layouts of each change alone (r33).
   * - P2
     - The proof was "equivalence or assertion" with no expected result,
       and an edge "exactly when ``ce`` is high" is false in shift, where
       ``scan_en`` opens the gate. The plan did not say whether the check
       reaches the gate-level run.
     - medium
     - Section 16.5 states the equivalence run's expected result, the
       assertion as ``ce`` or ``scan_en``, and that it runs on the RTL
       while the routed netlist passes the 1.4 testbench in gate-level
       simulation.
     - ``make revb-test`` with the bound assertion; sign-off's gate-level
       simulation (r34).
   * - P3
     - The 17.0 ps of SRAM input hold came from the trial with both
       changes, whose write data gates add delay. With the gate alone the
       write paths are those of 1.4, where two inputs kept 6.4 ps. The FF
       slew was not given and the slew had no bound.
     - medium
     - Section 16.3 gives the gate-alone trial: 9.9 ps or more at every
       SRAM input, slews of 64 to 71 ps at SS and 29 to 34 ps at FF.
       ``make check-clocks`` bounds the slew at 80 ps at SS.
     - ``make check-clocks`` with the planted fault ``sram_gate_shrunk``
       (r34).
   * - P4
     - An assertion against ``ce`` alone passes a change that keeps ``ce``
       high in the held phase or in reset, which loses 2.69 mW and which
       only the power run would show.
     - medium
     - The assertion also checks the bank's role, independently of
       ``ce``: no edge in the held phase or in a core reset, one edge in
       each other cycle. The power run must show at most 1.5 x 10^9 edges
       a second at each SRAM clock pin.
     - ``make revb-test``; ``make power-breakdown`` on the sign-off's power
       run (r34).
   * - P5
     - The saving rests on the SRAM Liberty's flat 1.345 pJ for each edge,
       an abstract model, and single layouts were quoted to 1 uW.
     - low
     - The SRAM classes and savings are called estimates of the model, and
       measured figures are given to 0.01 mW beside the spread.
     - Section 16.1 and 16.2.
   * - P6
     - The logic without the SRAMs is 8.60 mW in the grade and 8.77 mW in
       1.4, not 8.5 and 8.7, and the margin of 0.8 mW is five times the
       spread, not three.
     - low
     - Figures corrected.
     - Section 16.1 and 16.2.
   * - P7
     - Section 16.4 named only ``SRAM_CLOCK_LEVEL`` as changed, while
       section 16.3 adds ``SRAM_CLOCK_GATE``, and section 10 gives every
       gate as ``ICGx1``. "Half a cycle ahead" suggested a half-cycle path
       for the enable, which in fact must meet the gate's setup before the
       next edge at its clock pin, a feed buffer's delay early.
     - low
     - Sections 10, 16.2 and 16.4 corrected.
     - Sign-off's timing of the gates' enables (r34).

The review found sound: every access that section 6.1 requires receives its
edge, including the last pre-traceback read, whose data is used in the
bank's first held cycle while its output holds; the written flags and
addresses, which lie outside the gates; all four gates closed in a core
reset and bank 0's write edge in the first cycle after it; scan shift and
capture with the gates open; the enable's 915 ps of setup at 1.0 ns; the
saving in a workload that leaves the detector idle, which is the same,
since the rotation runs without valid pairs; and the breakdown's sums,
with the fixed SRAM allowance not counted as a saving.

10. Review of Revision C
========================

The plan of revision C (Specification, section 17) was reviewed after the
baseline of r36 and before the first full layout, against the
requirements, revision C's locked limits and the plan alone. The review
worked the area and pin counts against the new outline, the SRAM cluster
and its halos against the core height, the strap pitch and drop against
the new width, the broadcast and the detector's span against routing
supply, the utilization after the tree and the repairs, the scan chains
and the kept clock windows. It found the faults below. The plan was
corrected before the first full layout, from the figures of the plan's
trial layout (r37).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - One feed net for the four SRAM gates adds four gate pins and about
       35 um of wire to a net that the tree balanced without them. Driven
       by a ``BUFx4``, its delay would rise by about 22 ps at SS and 10 ps
       at FF, late for every register on that leaf and for the SRAM clocks
       against their input registers, and the 80 ps SRAM slew bound would
       hold only with the gates beside their pins.
     - high
     - The trial measured the common net: a ``BUFx12`` leaf feed with eight
       loads, 39.7 ps of slew at its driver and 41.7 to 42.3 ps at the
       gates, SRAM slews of 63.6 to 65.3 ps at SS and at least 15.6 ps of
       hold at every SRAM input at FF. Section 17.5 gives these figures.
       The gates stay beside their pins, where placement put them.
     - The trial (r37); the first full layout's ``make check-clocks`` and
       the sign-off's hold and slew checks.
   * - Q2
     - Bank 0's gate clock pin was 24.5 to 27.8 ps late in release 1.5,
       but its SRAM pin only 13 to 16 ps, so the diagnosis left 9 to 15 ps
       unexplained, and the plan gave no expected spread.
     - medium
     - Traced: behind the extra ``BUFx4`` the gate saw 29.9 ps of input
       slew against 58.4 to 61.8 ps and was 9 to 12 ps faster. With one
       feed net all four gates see one slew. The trial's SRAM pins arrived
       within 1.8 ps (section 17.5).
     - The trial (r37); the first full layout's ``make check-clocks``
       (``SRAM_CLOCK_WINDOW``, 6 ps).
   * - Q3
     - "The first M4 track above the core edge" is 1.116 um, not 1.104 um,
       and would put all 400 SRAM pins 0.012 um off their tracks. The
       lower halo reaches 0.896 um below the die, not into the margin.
     - medium
     - Section 17.3 states the rule as the first multiple of the M4 track
       pitch, with the pins' offset, the orientations, and the blockage
       clipped at the core edge, which the floorplan check accepts.
     - The floorplan check in CI (``make revc-ci-flow``); the sign-off's
       DRC.
   * - Q4
     - Moving the pins down 2.688 um, not a multiple of the 5.4 um strap
       pitch, moves every M6 pin against the M6 straps, and the 52 east M6
       pins span more than one pitch, so some pins lie level with a strap.
     - medium
     - Kept. The pins lie in the die margin, outside the straps, which end
       at the core edge. The trial's detailed routing gave no violation,
       and the sign-off's DRC and LVS decide. Integration notes, section 14
       gives the pins' new positions.
     - The trial (r37); the first full layout's sign-off (``drc``,
       ``lvs``).
   * - Q5
     - Over the SRAMs only M6 runs horizontally, not M5 to M7, so a cut
       through an SRAM column has about 40% of a clear cut's supply. The
       demand figures came from the centred cluster, not from the plan's
       floorplan.
     - medium
     - Section 17.3 gives the supply correctly and the trial's global
       route on the plan's floorplan: no overflow after two extra passes,
       0.6% of the die above 100%, no detailed routing violation.
     - The trial (r37); the first full layout's global route and DRC.
   * - Q6
     - The 80% placed-utilization bound was 84 um2 above one run's figure,
       with no derivation, and hides a density of about 82% over the area
       left for cells.
     - medium
     - Section 17.6 derives the bound from the placement's growth and the
       room for the tree, the hold buffers and a later change, and gives
       the density over the area left for cells (about 81% in the trial).
     - The floorplan check in CI; the first full layout's DRC.
   * - Q7
     - The stage balance text said the 1.5 layout was "not slower
       elsewhere", but the branch metrics rose 20.8 ps and overtook the tap
       chain, and no spread was given for the baseline.
     - medium
     - Section 17.6 corrects the trace and gives the baseline's 92.6 ps and
       the trial's 113.9 ps, whose slowest path starts at a copy of the
       reference levels.
     - The first full layout's ``make revc-stage-balance`` (150 ps).
   * - Q8
     - Power has a limit but the plan gave no figure for revision B or the
       baseline.
     - medium
     - Section 17.7 gives revision B's 23.17 mW and says that the baseline
       was not measured, so the first full layout's sign-off gives it.
     - The first full layout's sign-off (``goals``, power at most 24.0
       mW).
   * - Q9
     - The drop estimate scaled only the M9 straps. The layers below carry
       1.18 times the current density, and the end bays grow from about 9
       to 13 um, fed from one side, for about 2.2%, not 1.4%.
     - low
     - Section 17.4 gives the estimate with all three factors, about 2.2%,
       within the 3% limit.
     - The first full layout's sign-off (``ir``).
   * - Q10
     - Missing figures and wording: estimates not marked, the baseline
       table without DRC, stage balance, chains or power, the 22 ps setting
       not derived, no scan figures, the worst path's loss without a
       cause, 4,904.9 um2 for 4,904.7 um2, and a setting named with a word
       that the project keeps for other uses.
     - low
     - Section 17 marks the SRAM figures as estimates, adds the figures to
       the baseline table, derives the 22 ps (about 29 ps at FF and 58 ps
       at SS expected, 26.9 and 56.0 ps in the trial), gives the chains
       and how they are stitched, says the loop path's loss was not
       traced, and corrects the area. The setting is named
       ``SRAM_CLOCK_COMMON``.
     - The first full layout's record and ``make revc-scan-shift``.
