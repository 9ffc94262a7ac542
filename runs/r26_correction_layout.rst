.. ==========================================================================
.. r26_correction_layout.rst: release 1.3 metal-only correction and sign-off
.. ==========================================================================

r26: Release 1.3 Layout and Sign-off
====================================

The spare map of r25 was applied to the grade's routed database of release
1.2 by ``make metal-final`` (commit ``b4d0dca``, 4 threads), and the
result was signed off with ``signoff/rcd_1g_eco.toml`` at commit
``16ff095``. The layout step takes 36 s: 1 s to edit, 6 s to route the
changed nets, 2 s to splice, 2 s to load and check, 3 s to compare and
17 s to extract.

1. Edit and routing
-------------------

The edit made the map's 27 connections on 9 cells (7 spares and the two
multiplexer outputs that move to new nets) and 6 new nets, and found every
used spare input on its group's tie net. In a scratch session read from
the patched DEF, the 23,663 nets that the correction leaves alone were made
special with their 404,555 wire shapes, so that the router treated them as
obstructions, and the 22 changed nets were routed on M2 to M7 with no
overflow. Their wiring was spliced into the patched DEF as text and the
database was read back from it. The checks below each stop the run on a
bad result, and each was seen to fail once on a bad input written for it
(a spare input not on a tie, two drivers on a net, a missing setting, an
impossible layer range, a deleted segment, an extended wire, a moved cell
and a removed fill cell, an edited held net, a bound of 20).

===========================================  ==================================
Check                                        Result
===========================================  ==================================
Changed nets routed and connected            22 of 22, no open
Router's rule check of the final database    0 violations
Cells added, removed, moved, resized         0, 0, 0, 0
Fill (20,153 filler and decap cells)         unchanged
Held nets with the 1.2 DEF's exact text      23,663 of 23,663
Header, rows, tracks, components, pins,      identical to the 1.2 DEF
blockages, special nets
Nets rerouted                                22, bound 22
===========================================  ==================================

The DEF hashes after the run are given below. The three released layouts
did not change.

============  ===========================
Layout        DEF SHA-256
============  ===========================
1.0           ``9e56d03c7198247f...``
1.1           ``e9a4dbcc1dc130d2...``
1.2 (grade)   ``95a46244a9273106...``
1.3           ``ef76834af1a635b2...``
============  ===========================

2. Timing
---------

``make metal-timing`` timed both layouts on OpenROAD's extraction with the
grade's constraints. Every path through a new net meets its margin, so no
spare was needed as delay. The table below gives the worst of each new
endpoint in the functional mode, in ps.

===========================  ================  ===========  ==========  ======
Endpoint                     Hold clocks       Setup at SS  Hold at FF  Margin
===========================  ================  ===========  ==========  ======
Flag register ``D``          ``clk``           +188.6       +49.5       8
``r_data[2]`` ``D``, 1.2     ``clk`` to axi    +506.7       +66.4       42
``r_data[2]`` ``D``, 1.3     ``clk`` to axi    +456.0       +59.6       42
``r_data[0]`` ``D``, 1.2     ``clk`` to axi    +491.9       +58.6       42
``r_data[0]`` ``D``, 1.3     ``clk`` to axi    +464.5       +73.5       42
===========================  ================  ===========  ==========  ======

The flag's setup path starts at the descrambler's copy of ``skip`` and
passes the search register's ``D`` net, which keeps 287.0 ps of setup at
that register. The two spare gates and their wire to the group, about
8 um away, add 98 ps, where the plan estimated 60 ps, so the flag keeps
188.6 ps.
Its shortest hold path starts at ``clear_pulse``. The worst path through each
rerouted net meets timing in both layouts. Through the search register's
``QN`` it loses 18 ps of setup (335.0 to 317.0 ps), and through the
``STATUS`` decode, whose worst path now ends at ``r_data[2]`` through the
new gates, 62 ps (569.8 to 507.7 ps). The whole block's worst slacks are unchanged:
+58.1 ps setup at SS and +12.1 ps hold at FF on this extraction in both
layouts.

``make metal-changed-paths`` times the same endpoints on sign-off's own
parasitics and constraints of each layout (r23 for 1.2, this run for 1.3).
Its table gives the worst of every pin, and its hold column is set by the
scan inputs (+21.0 ps at FF), so the data inputs are listed below from its
tables, in ps. They agree with OpenROAD's extraction within 6.5 ps.

===========================  ======================  ======================
Data input                   Setup at SS, 1.2 / 1.3  Hold at FF, 1.2 / 1.3
===========================  ======================  ======================
Flag register ``D``          tied / +195.1           tied / +49.5
``u_axi.r_data[2]`` ``D``    +507.5 / +456.8         +66.7 / +59.5
``u_axi.r_data[0]`` ``D``    +491.9 / +464.6         +58.5 / +73.1
===========================  ======================  ======================

3. Sign-off
-----------

The whole sign-off gave ``SIGNOFF PASS rcd_1g_eco: 29 passed`` with
``--record`` (the ``runs/signoff.csv`` row of the level). Its figures are
those of release 1.2 within rounding.

=============================  ==============  ==============
Figure                         1.2 (r23)       1.3
=============================  ==============  ==============
Worst setup at SS              +58.8 ps        +58.77 ps
Worst hold at FF               +12.0 ps        +12.06 ps
Power at SS on the workload    25.67 mW        25.67 mW
Static drop, worst rail        1.59%           1.59%
Cells added, removed, moved,   n/a             0, 0, 0, 0
resized
Nets rerouted                  n/a             22 (goal 22)
Line and branch coverage       99.6%, 99.4%    99.6%, 99.4%
Mutants, control mutants       100%, 95%       100%, 95%
=============================  ==============  ==============

The frozen table first failed on M1 with 20 changes, each a V1 via of a
changed net landing on a cell pin. About half are on pins that stayed on
their net, because the router picks new access points when it routes a
whole net again (``net574`` gained 6 such vias and lost 5). The table now
lists those 20 nets, so that M1 is held for every other net, and passes
12 of 12 items, with V7, M8, V8 and M9 unchanged.

The equivalence checker proved the corrected netlist equal to the 1.3 RTL
(``make metal-equiv``), with the spare flop named as its register and the
register copies folded. The own checks pass on the corrected layout: the
scan shift through chains of 411 to 412 and 519 flops, the known outputs
after reset, a largest register fanout of 16, a stage spread of 27.6 ps,
no SLVT cell, and the floorplan and scan targets. The known-output check
first failed in its RTL runs because it read the 1.0 cases instead of the
patched copy's, in which the 1.3 bench changed the ID and ``STATUS``
reads. It now runs each copy's own cases, and the release 1.1 copy passes
it too.

4. Not done
-----------

Each changed net was routed again in full rather than patched, so the
reset buffer's net and the tie nets have new wiring throughout. The
corrected database is read from DEF and has no global-route guides. The
overflow check rests on the router refusing to finish with overflow, and
was seen to fail only on an impossible layer range. No test patterns were
generated for the changed capture logic.
