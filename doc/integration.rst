.. ==========================================================================
.. integration.rst: notes for the SoC integration of rcd
.. ==========================================================================

==========================================
rcd Read-Channel Detector: Integration
==========================================

1. Placement in the SoC
=======================

The block is a strip five times as wide as it is tall. It sits between the
write channel (north) and the servo demodulator (south), so it has no signal
pins on its long edges. The analog front end abuts the west edge, and the
sector formatter and the AXI interconnect lie a channel away to the east.
The supply pins are the ``VDD`` and ``VSS`` straps on M9. M8 and M9 carry
power only, and signals route on M1 to M7.

2. Clocks
=========

The clocks must be supplied as below.

===========  =========  ============================================================
Clock        Period     Requirement
===========  =========  ============================================================
``clk``      1,176 ps   core clock, enters on the west edge
``axi_clk``  2,352 ps   ``clk`` divided by 2 in the SoC, rising edges aligned with
                        ``clk`` at the ports within the window below, enters on
                        the east edge
===========  =========  ============================================================

The block times both clocks as one synchronous family, with every path
between them over one core period, and has no synchronizer. An ``axi_clk``
that is not edge-aligned with ``clk`` is outside the design. The clock trees
inside the block start at the clock ports. Their insertion delays, as the
mean, smallest and largest arrival at the registers (and for ``clk`` at the
SRAM clock pins, which set its largest arrival), are given below for the
layouts of release 1.0 (r15) and release 1.1 (r20). The change of 1.1 added
13 flops to existing leaf nets and no clock buffer.

===========  ======  ================  ================  ================
Clock        Corner  Mean (ps)         Smallest (ps)     Largest (ps)
                     1.0, 1.1          1.0, 1.1          1.0, 1.1
===========  ======  ================  ================  ================
``clk``      SS      276.8, 277.0      268.9, 269.0      312.4, 312.6
``axi_clk``  SS      231.9, 233.0      220.0, 220.7      244.2, 248.6
``clk``      FF      149.6, 149.7      142.4, 142.4      164.9, 165.0
``axi_clk``  FF      127.5, 128.1      121.0, 121.2      132.3, 136.1
===========  ======  ================  ================  ================

The ``axi_clk`` tree thus reaches its registers 44.9 ps before the ``clk``
tree at SS and 22.1 ps before it at FF. An ``axi_clk`` edge that reaches its
port ``d`` later than the ``clk`` edge reaches its own adds ``d`` to the
setup slack and takes it from the hold slack of every path from ``clk`` to
``axi_clk``, and the reverse on paths from ``axi_clk`` to ``clk``. The worst
slacks of those paths in the sign-off of r15 give the window below, within
which the SoC must deliver ``axi_clk`` relative to ``clk`` at the ports.
Both bounds come from hold at FF.

============  ======================  ======================  ================
Corner        ``clk`` to ``axi_clk``  ``axi_clk`` to ``clk``  Window for ``d``
              setup, hold (ps)        setup, hold (ps)        (ps)
============  ======================  ======================  ================
SS            410.8, 101.8            473.4, 68.3             -68.3 to +101.8
FF            767.9, 41.9             816.2, 29.1             -29.1 to +41.9
Every corner                                                  -29.1 to +41.9
============  ======================  ======================  ================

In release 1.1 the new paths from ``axi_clk`` to ``clk`` (the descrambler's
copy of ``SYNC.skip``) were repaired to at least the 1.0 bound. The worst
hold slacks between the clocks in the sign-off of r20 give the window below.
Its late bound is 0.3 ps tighter than in 1.0, because the ``axi_clk`` leaf
nets that took the new flops arrive up to 4.4 ps later.

============  ======================  ======================  ================
Corner        ``clk`` to ``axi_clk``  ``axi_clk`` to ``clk``  Window for ``d``
              hold (ps)               hold (ps)               (ps)
============  ======================  ======================  ================
SS            101.4                   69.3                    -69.3 to +101.4
FF            41.6                    29.5                    -29.5 to +41.6
Every corner                                                  -29.5 to +41.6
============  ======================  ======================  ================

The slacks include the block's 5% OCV derate and clock uncertainty. The
SoC's own variation in delivering the two clocks must fit inside the window,
which is -29.1 to +41.6 ps for a floorplan that takes either release.

3. Resets
=========

Both resets are synchronous, active low, and registered once inside the
block. Either may be asserted alone. Both must be asserted after power-up,
with both clocks running, before the block is used: the configuration
copies, and the layout's copies of registers with many loads, take a known
value only through the AXI reset or a register write. ``rst_n`` must be held low for at least
two ``clk`` cycles and ``axi_rst_n`` for at least one ``axi_clk`` cycle.
During a core reset the AXI slave keeps working and the configuration keeps
its values. During an AXI reset the datapath keeps running with the default
configuration.

4. Latencies
============

The fixed latencies below count from the clock in which a pair is on
``adc_data`` to the clock in which the first result that depends on it is on
the output port.

===============================  ==========  ==========
Path                             Latency     Bound
===============================  ==========  ==========
``adc_data`` to ``phase_code``   7 clocks    12 clocks
``adc_data`` to ``nrz_data``     140 clocks  144 clocks
===============================  ==========  ==========

The figures hold with the equalizer's main tap at coefficient index 0. A
main tap at index ``m`` delays the data by ``ceil(m/2)`` clocks more, because
the filter then aligns each output with the sample ``m`` positions earlier.
The NRZ bound holds for main taps up to index 8, and the phase bound for main
taps up to index 10. Firmware that places the main tap elsewhere must add
``ceil(m/2)`` clocks to the formatter's sync-mark search window.

The front end must keep ``adc_valid`` high without a gap for the whole of a
read, because a gap ends the read and the detector starts the next pair from
equal path metrics. With the main tap at index ``m``, a read must also run on
for ``ceil(m/2)`` pairs after the last bit that the formatter wants, and the
first ``m`` bits of the next read belong to those trailing pairs.

5. Firmware Sequence
====================

After the AXI reset, firmware writes the coefficients, the 32 reference
levels, the slicer threshold, the loop gains, the descrambler seed and the
sync mark, and then sets ``CTRL.loop_enable``. Before each sector it writes
``CTRL.restart``. The first pair accepted after the write carries the
restart, and from its bits on the block passes the preamble and the sync
mark unchanged and descrambles the data that follow the mark. The formatter
therefore finds the same mark in every read, at a fixed latency from the
samples. Register writes take effect in the datapath one core clock after
they are performed and need no quiet period.

From release 1.1, firmware also sets ``SYNC.skip`` (bits 19 to 16 of
``SYNC``, written with byte lane 2) before each restart. Its value is the
larger of the main tap's index in the previous read and in the next read,
or the next read's index after a core reset. The bits of the previous read
that the tap chain still holds then take no part in the search, so any mark
can be used. The field must be written after the previous read's mark has
passed the descrambler, that is once the mark has left on ``nrz_data``,
because that read's search also uses the new value. At its
reset value of 0 the block searches as release 1.0 does. The sequence is
listed below.

=====  ==================================================================
Step   Action
=====  ==================================================================
1      Wait until the previous read, with its trailing pairs, has ended at
       the ADC port and its mark has left on ``nrz_data``
2      Write the coefficients of the next read, if they change
3      Write ``SYNC`` with ``skip`` = larger of the two main taps' indices
4      Write ``CTRL.restart``
5      Start the read at the ADC port
=====  ==================================================================

6. Scan
=======

The block has 8 scan chains from ``scan_in`` (west) to ``scan_out`` (east).
Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``axi_clk`` flops. Scan
shift runs at 100 MHz with ``scan_en`` high. In functional mode ``scan_en``
must be held low. The chain lengths of both releases are listed below.

=======  ==========  ==========
Chain    1.0         1.1
=======  ==========  ==========
0, 2, 4  406         407
1, 3, 5  407         407
6        407         408
7        500         509
=======  ==========  ==========

The 13 flops of release 1.1 joined the shortest chain of their clock beside
that chain's nearest flop, so the pattern files of 1.0 do not apply to 1.1.

7. Hand-off Views
=================

The views of the block are written by ``make views`` from the routed
database of release 1.0 into ``build/rcd/views``, and by ``make eco-views``
from that of release 1.1 into ``build/rcd_eco/views``. The abstracts of the
two releases are equal in outline, pins and supply pins. They are built from the checkout and are
never committed. The files are listed below.

====================  =======================================================
File                  Contents
====================  =======================================================
``rcd.gds``           Layout of the block, top cell ``rcd``
``rcd.lef``           Abstract with pins, supply pins and obstructions
``rcd.v``             Netlist without supply connections, fill, decap or taps
``rcd.spef``          Parasitics extracted from the routed wiring
``rcd_ss.lib``        Timing model at the slow corner
``rcd_ff.lib``        Timing model at the fast corner
``rcd_func_ss.sdc``   Constraints of the functional mode at SS
``rcd_func_ff.sdc``   Constraints of the functional mode at FF
``rcd_shift_ss.sdc``  Constraints of the scan shift mode at SS
``rcd_shift_ff.sdc``  Constraints of the scan shift mode at FF
====================  =======================================================

7.1 Layout and Abstract
-----------------------

The outline is 168.75 um by 33.75 um. The abstract has 150 signal pins on M4
and M6, 31 on the west edge and 119 on the east edge, and none on the long
edges. ``VDD`` and ``VSS`` are pins on the block's M9 straps, eight of each,
1.6 um wide at a pitch of 21.6 um. Every layer from M1 to M9 is obstructed
over the whole outline, so nothing of the SoC may route across the block.
Each pin is cut out of the obstruction on its layer, with a margin of that
layer's minimum spacing, because a router finds no access point on a pin
that an obstruction covers.

Note that the path memory SRAMs are empty cells in the GDS, because the PDK
supplies them as abstracts only. The SoC's layout merge must place their
layout.

7.2 Timing Models
-----------------

Each model is the cell ``rcd`` in a library of its own, written from the
routed database and the extracted parasitics with one corner loaded. The
libraries are described in the table below.

==============  ==========  ===========  ===================================
Library         Supply      Temperature  Cell libraries
==============  ==========  ===========  ===================================
``rcd_ss``      0.63 V      100 C        ASAP7 SS
``rcd_ff``      0.77 V      0 C          ASAP7 FF
==============  ==========  ===========  ===================================

Both models are made in functional mode, with ``scan_en`` held low. They
hold setup and hold checks on 65 inputs, early and late clock-to-output arcs
on 57 outputs, and the insertion delay of each clock tree. The following
ports have no arcs: ``scan_en``, the AXI inputs that reach no register
(``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_wdata[31:15]`` and
``s_axi_wstrb[3:2]``), and the constant outputs ``s_axi_bresp[0]`` and
``s_axi_rresp[0]``. In release 1.1 the write data bits 19 to 16 and
strobe 2 reach registers, so its models have checks on five more inputs.

The models are written from the functional constraints without the driving
cells and the timing derates. A driving cell on a clock port would be
counted into every arc. The SoC derates the ``rcd`` instance like any other
cell, by 5% early and late, so derated arcs would count the margin twice.
No port path passes through an SRAM, so the SRAMs' extra derate is not
needed at the ports.

The clock arcs assume propagated clocks at the SoC. With ideal clocks the
timer takes the insertion delay out of the clock-to-output arcs.

The port timing of the models of r15 is given below by interface, with the
budgets of the Interface, section 1, beside it. Setup and hold are counted
from the clock's edge at its port, and a negative setup lets the data arrive
after that edge. The figures carry no OCV derate, so the SoC applies its
own. The models agree with the block's sign-off timing within 0.6 ps (r15).

========================  ===============  ==============  ==============  ===========
Interface                 Figure           SS (ps)         FF (ps)         Budget (ps)
========================  ===============  ==============  ==============  ===========
``adc_*``                 setup, hold      -38.2, 142.8    -39.5, 91.2     470 in
``rst_n``                 setup, hold      -32.7, 144.1    -35.0, 89.9     470 in
``phase_code``            clock to output  454.4 to 668.5  234.9 to 350.3  470 out
``nrz_*``                 clock to output  478.7 to 612.8  249.4 to 326.9  590 out
``s_axi_*`` inputs        setup, hold      41.7, 166.6     17.9, 87.5      1,180 in
``axi_rst_n``             setup, hold      -90.6, 131.9    -55.8, 78.3     1,180 in
``s_axi_*`` outputs       clock to output  340.8 to 489.6  184.3 to 256.5  1,180 out
``scan_in``                setup, hold      -78.0, 143.7    -53.8, 93.0     470 in
``scan_out``              clock to output  384.0 to 450.7  199.2 to 232.6  470 out
========================  ===============  ==============  ==============  ===========

The port timing of the release 1.1 models (r20) differs from that of 1.0
where the table below gives it, by more than 1 ps. The NRZ outputs are
later because three cells of the change load the buffered core reset that
gates them. The AXI figures moved with the ``axi_clk`` leaf nets that took
the new flops. Every other interface is within 1 ps of 1.0.

========================  ===============  ==============  ==============
Interface                 Figure           SS (ps)         FF (ps)
========================  ===============  ==============  ==============
``nrz_*``                 clock to output  479.3 to 644.8  249.7 to 343.0
``s_axi_*`` inputs        setup, hold      42.2, 172.5     18.1, 89.0
``s_axi_*`` outputs       clock to output  342.2 to 500.5  185.0 to 261.9
========================  ===============  ==============  ==============

7.3 Parasitics and Constraints
------------------------------

The SPEF is extracted by OpenROAD from the final DEF with the PDK's rules,
as sign-off extracts it, and equals sign-off's own parasitics. The ASAP7
PDK has one set of extraction rules, so one SPEF serves both corners.

The constraint files are plain SDC and need nothing but the netlist, the
SPEF and the cell libraries. Each port budget is set against the clock
arrival at one register, given as ``-reference_pin``. The project's own
constraints pick that register during timing, as the one nearest the mean
arrival of its clock's registers, with the SRAMs left out. The register
differs between SS and FF, so each mode has a file for each corner, written
by ``make views`` from a timing session set up as sign-off's. The clocks are
propagated in every file.

The registers picked for the layouts of releases 1.0 and 1.1 are listed
below.

=======  ====  ======  =========================================  =======================================
Release  Mode  Corner  ``clk``                                    ``axi_clk``
=======  ====  ======  =========================================  =======================================
1.0      both  SS      ``u_tr.slice_a1[1]$_DFF_P_``               ``u_csr.g_ref[20].level[0]$_SDFF_PP0_``
1.0      both  FF      ``u_acs.g_group[1].cand_q[1]$_SDFF_PP0_``  ``u_csr.g_ref[10].level[7]$_SDFF_PP0_``
1.1      both  SS      ``u_acs.g_group[1].cand_q[1]$_SDFF_PP0_``  ``u_csr.g_ref[10].level[2]$_SDFF_PP0_``
1.1      both  FF      ``u_bmu.q0[74]$_DFF_P_``                   ``u_csr.g_ref[14].level[5]$_SDFF_PP0_``
=======  ====  ======  =========================================  =======================================

7.4 Checks
----------

``make views`` stops when one of the checks below fails.

=====================  ======================================================
View                   Check
=====================  ======================================================
Abstract               Read back in the router with the PDK's technology LEF.
                       Every signal pin touches the west or east edge, no pin
                       lies under an obstruction on its layer, and supply
                       pins lie on M8 or M9 only.
Timing models          Read back in OpenSTA, with the arcs of ``clk`` and
                       ``axi_clk`` to one input and one output each
                       reported. The clock-to-output of ``nrz_valid`` and
                       ``s_axi_rvalid`` is shorter in ``rcd_ff`` than in
                       ``rcd_ss``.
=====================  ======================================================

``make check-views-sdc`` reads each constraint file in OpenSTA with the
views' netlist and SPEF and nothing else, and fails on any error or warning
once the file is read. It compares the worst setup and hold slack of the
paths from every input and to every output with those that the project's
own constraints give on the same netlist and SPEF, in both modes at SS and
FF, and fails on a difference above 0.01 ps.

``make compare-views`` then reads the views back as the SoC would and
compares them with the sign-off of the same layout: the setup, hold and
clock-to-output of every interface in both models against the sign-off's
timing of the routed block, the outline, pins, supply pins and obstructions
of the abstract against the layout, and the worst slacks of the netlist and
SPEF in the static timer against the sign-off's. It fails on a difference
above 5 ps. The release record (r17) holds its table.

The following are not checked: pin access by a router at the SoC, and the
GDS against the abstract.

The views of the release 1.1 layout (Specification, section 12) are written
by ``make eco-views`` into ``build/rcd_eco/views``, with the same checks.
``make eco-compare-lef`` fails unless its abstract equals the 1.0 one in
outline, in every signal pin's direction and shapes, and in the supply pins,
so that the SoC's placement and routing around the block stay valid.

8. Spare Cells
==============

The block contains 32 groups of spare cells for corrections that change
only the metal and via layers. The Specification, section 11.7, gives the
cells of a group and how the count was derived. The groups of each region
are listed below, with the span of their cells along the strip in the
routed layout of r15 (commit ``32212f7``).

===========================  ======  ====================================  ==============
Region                       Groups  Instances                             Span (x, um)
===========================  ======  ====================================  ==============
Equalizer and timing loop    8       ``spare_equalizer_0`` to ``_7``       2.8 to 53.6
Branch metrics               6       ``spare_branch_metrics_0`` to ``_5``  62.9 to 155.5
Detector                     9       ``spare_detector_0`` to ``_8``        62.1 to 157.2
Path memory                  2       ``spare_path_memory_0`` and ``_1``    160.7 to 165.2
Descrambler                  2       ``spare_descrambler_0`` and ``_1``    57.0 to 61.1
AXI slave and register file  5       ``spare_axi_0`` to ``_4``             30.9 to 157.1
===========================  ======  ====================================  ==============

A group ``N`` of region ``R`` contains the cells ``spare_R_N_KIND_I``
(``KIND`` is the cell name in lower case, such as ``nand2x1``) and the tie
cells ``spare_R_N_tie_high`` and ``spare_R_N_tie_low``, which drive the nets
``spare_R_N_high`` and ``spare_R_N_low``.

A metal-only correction keeps to the rules below.

* Only the spare cells listed above take on new logic. No cell is added,
  removed, moved or resized, and the fill stays as it is.
* An input is taken into use by cutting it from its tie net and joining it
  to the new net. Inputs that the correction does not use stay on their tie
  net, and no input is left open.
* A spare output drives only the inputs that the correction gives it. A net
  that a spare takes over is cut from its old driver.
* Only the routing layers M2 to M7 and the vias between M1 and M7 change.
  The cells' own layers, M1 inside the cells, and the power grid on M8 and
  M9 stay as they are.

The correction is made on the routed database and routed again
incrementally, with only the changed nets rerouted, and the result must
have no open, short or routing overflow. Before release, the new layout must
be compared with the taped-out one with the base layers held, and its
netlist proved equal to the corrected RTL.

9. Power
========

The block draws the power below on the testbench's workload run (two bits
per clock without a gap) at SS, 0.63 V and 100 C, with the wires extracted
from the routed layouts of r15 (release 1.0) and r20 (release 1.1). The
SRAMs have a typical-only timing and power model, and sign-off adds the
specification's 1.2 mW to each, so their share and the total are estimates.

=====================  ===========  ===========
Part                   1.0 (mW)     1.1 (mW)
=====================  ===========  ===========
SRAMs (4)              14.50        14.50
Clock trees            1.17         1.17
Registers              2.70         2.71
Combinational logic    3.32         3.33
Total                  21.69        21.70
Of the total, leakage  0.57         0.57
=====================  ===========  ===========

The static drop inside the block on the same run is given below for each
rail of release 1.0, with the supply fed at the block's M9 pins. Release
1.1 gave the same worst drop (8.8 mV on ``VSS``). The drop of the SoC's grid
and package up to those pins must stay within what is left of the 3%.

=======  =========  =====  =====  ========================
Rail     Drop (mV)  Drop   Limit  Left to the levels above
=======  =========  =====  =====  ========================
``VDD``  7.8        1.23%  3%     1.77%
``VSS``  8.8        1.39%  3%     1.61%
=======  =========  =====  =====  ========================

10. The 1.0 GHz Grade
=====================

The 1.0 GHz grade ``rcd_1g`` (Specification, section 13) has the function,
ports, registers and latencies in clocks of release 1.1, and runs ``clk``
at 1,000 ps and ``axi_clk`` at 2,000 ps. It is a layout of its own, built
by ``make grade-final`` into ``build/rcd_1g``. Its views are written by
``make grade-views`` into ``build/rcd_1g/views``, with the files and checks
of section 7. This section gives what differs from release 1.1 for the SoC.
The figures come from the sign-off of r23 and the grade's views.

10.1 Placement and abstract
---------------------------

The grade's abstract equals that of release 1.1 in outline, in every
signal pin's direction and shape, and in the supply pins (``make
grade-compare-lef``), so it takes the place of a 1.1 block on the SoC
floorplan without a change to the SoC's placement or routing. Its
obstructions cover the same layers.

10.2 Clocks
-----------

The port budgets in picoseconds are those of release 1.1 (Interface,
section 1). The insertion delays of the grade's trees are listed below, as
the mean, smallest and largest arrival at the registers in ps. The
largest ``clk`` arrival is at the SRAM clock pins. Unlike release 1.1, the
``axi_clk`` tree of the grade reaches its registers after the ``clk`` tree,
by 31.7 ps at SS and 16.4 ps at FF.

===========  ======  =====  ========  =======
Clock        Corner  Mean   Smallest  Largest
===========  ======  =====  ========  =======
``clk``      SS      265.3  254.7     306.6
``axi_clk``  SS      297.0  287.8     304.6
``clk``      FF      144.3  137.7     161.0
``axi_clk``  FF      160.7  156.7     164.8
===========  ======  =====  ========  =======

The worst slacks of the paths between the clocks give the window within
which the SoC must deliver ``axi_clk`` relative to ``clk`` at the ports,
as in section 2. The grade's window contains that of release 1.1 (-29.5 to
+41.6 ps), so an SoC built for 1.1 meets it.

============  ======================  ======================  ================
Corner        ``clk`` to ``axi_clk``  ``axi_clk`` to ``clk``  Window for ``d``
              setup, hold (ps)        setup, hold (ps)        (ps)
============  ======================  ======================  ================
SS            442.7, 126.6            235.1, 86.4             -86.4 to +126.6
FF            706.3, 53.0             600.4, 37.0             -37.0 to +53.0
Every corner                                                  -37.0 to +53.0
============  ======================  ======================  ================

10.3 Port timing
----------------

The port timing of the grade's models is given below in the form of
section 7.2. The models agree with the grade's sign-off timing within
0.6 ps (``make grade-compare-views``).

========================  ===============  ==============  ==============  ===========
Interface                 Figure           SS (ps)         FF (ps)         Budget (ps)
========================  ===============  ==============  ==============  ===========
``adc_*``                 setup, hold      44.1, 166.2     12.5, 99.5      470 in
``rst_n``                 setup, hold      -9.7, 179.6     -10.1, 96.3     470 in
``phase_code``            clock to output  513.5 to 585.2  277.3 to 319.1  470 out
``nrz_*``                 clock to output  416.3 to 507.2  219.3 to 272.8  590 out
``s_axi_*`` inputs        setup, hold      -68.6, 188.8    -43.3, 109.6    1,180 in
``axi_rst_n``             setup, hold      -119.7, 167.3   -78.4, 101.8    1,180 in
``s_axi_*`` outputs       clock to output  428.4 to 499.5  224.2 to 257.0  1,180 out
``scan_in``               setup, hold      -106.3, 179.1   -69.0, 107.9    470 in
``scan_out``              clock to output  402.2 to 478.6  209.2 to 247.3  470 out
========================  ===============  ==============  ==============  ===========

The AXI figures differ from those of 1.1 by up to 110 ps, because the
grade's ``axi_clk`` tree is later. The hand-off constraints of the grade
name their own reference registers, and ``make grade-check-views-sdc``
gives every port's worst setup and hold slack equal to the project's
constraints within 0.01 ps.

10.4 Scan and spare cells
-------------------------

The grade's chains are 411 flops long for chains 0 to 5, 412 for chain 6
and 519 for chain 7. They include the 39 spare flops (section 10.5), so
the pattern files of releases 1.0 and 1.1 do not apply to the grade.

10.5 Spare cells
----------------

The grade has the 32 spare groups of section 8, named the same way, and
each group also holds a scan flop ``spare_R_N_sdfhx1_0``. The descrambler
and AXI groups hold a second flop (``_sdfhx1_1``) and a second ``AO22x1``.
Each group has one ``INVx2`` and one ``NOR2x1``. A spare flop is clocked by
the tree from the root clock of its region (``axi_clk`` for the AXI groups,
``clk`` for the others), its ``SE`` is on ``scan_en`` and its ``D`` on the
group's tie-low net, and it sits in a scan chain. A correction that uses
one rewires its ``D`` pin and adds loads to its ``QN`` output, which also
drives the next flop of its chain. The rules of section 8 apply
otherwise.

10.6 Power and drop
-------------------

The grade draws the power below on the workload at SS, 0.63 V and 100 C
(sign-off of r23). The SRAMs are counted at their typical-only model plus
the specification's 1.42 mW each, so their share and the total are
estimates. The power table of release 1.2 gives the grade at TT and FF too.

=====================  ===========
Part                   Grade (mW)
=====================  ===========
SRAMs (4)              16.99
Clock trees            1.35
Registers              3.25
Combinational logic    4.09
Total                  25.67
Of the total, leakage  0.59
=====================  ===========

The static drop inside the block on the same run is given below. It is
larger than that of release 1.0 (1.23% and 1.39%), so the SoC's grid and
package have less of the 3% left for a grade block.

=======  =========  =====  =====  ========================
Rail     Drop (mV)  Drop   Limit  Left to the levels above
=======  =========  =====  =====  ========================
``VDD``  9.26       1.47%  3%     1.53%
``VSS``  10.0       1.59%  3%     1.41%
=======  =========  =====  =====  ========================

11. Release 1.3
===============

Release 1.3 is the 1.0 GHz grade of release 1.2 corrected in its metal and
via layers (Specification, section 14). It adds ``STATUS[2]``
``sync_found`` and reads 3 in ``ID[7:0]``, and is otherwise the grade of
section 10: the same ports, pins, abstract, clocks, registers, latencies
and spare-cell names. It is built by ``make metal-final`` into
``build/rcd_1g_eco`` from the grade's routed database, and its views by
``make metal-views``, with the files and checks of section 7. The 850 MHz
releases 1.0 and 1.1 and the grade of release 1.2 are unchanged.

11.1 Registers and firmware
---------------------------

The register map of the Interface, section 4, gives both changes. Firmware
reads ``ID[7:0]`` once after the AXI reset. With a revision of 3 or more,
it clears the status before a read and reads ``STATUS[2]`` after it: a 1
says that the read's search found its mark, so a sector whose data failed
with the flag at 0 had its mark missed and its data passed undescrambled.
With a revision of 2 the bit reads zero and must be ignored.

The flag is not cleared by a restart. Bits of the previous read that are
still in the path memory are searched by the previous read's search, up to
139 core cycles after the restart, so a clear written with the restart can
be followed by a match of the previous read if that read's mark was not
found. Firmware that must tell the reads apart writes the clear at least
140 core cycles after the previous read's last pair.

11.2 Masks
----------

The correction changes the routing layers M2 to M7 and the vias V1 to V6
only. Every cell, filler and decap keeps its master and place, and M8, M9,
V7 and V8 are unchanged, as are M1 and V1 apart from the V1 landings of the
changed nets on their cells' pins. Sign-off's frozen table compares the
layout with release 1.2 and finds no cell added, removed, moved or resized,
22 nets rerouted, and no change on the held layers beyond those landings.
An SoC that taped out with release 1.2 therefore needs new masks for M2 to
M7 and V1 to V6 only.

11.3 Spare cells
----------------

The correction uses 7 spare cells of three groups, listed below. Every
other spare of section 10.5 is as delivered with release 1.2.

==================================  ==========================================
Cell                                Use
==================================  ==========================================
``spare_descrambler_1_sdfhx1_0``    ``sync_found`` register
``spare_descrambler_1_aoi21x1_0``   match completed by the search
``spare_descrambler_1_nor2x1_0``    flag held out of core reset
``spare_descrambler_1_ao22x1_0``    flag's next state
``spare_descrambler_1_ao22x1_1``    ``STATUS[2]`` into the read data
``spare_axi_3_nor2x1_0``            ``STATUS`` selected out of AXI reset
``spare_axi_4_ao22x1_0``            ``ID[0]`` into the read data
==================================  ==========================================

The group ``spare_descrambler_1`` keeps one ``SDFHx1``, one ``INVx2``, two
``NAND2x1``, one ``OAI21x1`` and one ``BUFx4``. The groups ``spare_axi_3``
and ``spare_axi_4`` keep every cell but the one used. Specification,
section 14.6, gives what a further correction would find.

11.4 Scan
---------

The chains keep their lengths and order, and the used flop stays flop 381
of chain 4. In capture it now takes the flag's next state, and read data
bits 0 and 2 take the new terms, so the SoC's test patterns must be
generated again from the release 1.3 netlist.

11.5 Timing and power
---------------------

The correction leaves the grade's timing at the ports as it was: its views
agree with its sign-off within 0.6 ps (``make metal-compare-views``), and
the ``axi_clk`` window at the ports is -37.0 to +52.9 ps, within 0.1 ps of
that of release 1.2 (section 10.2). The new paths from ``clk`` into the
read data keep 59.6 ps of hold at FF, above the grade's margin of 42 ps.
The power on the workload at SS is 25.67 mW, and the static drop 1.47% on
``VDD`` and 1.59% on ``VSS``, as for release 1.2 (sign-off of r26).

12. Revision B
==============

Revision B of the 1.0 GHz grade, ``rcd_1g_b`` (release 1.4, Specification,
section 15), is a new layout of the release 1.3 function in the grade's
outline, pins and power grid. Its abstract equals the grade's in outline,
in every signal pin's direction and shape and in the supply pins (``make
revb-compare-lef``), so it takes the grade's place on the SoC floorplan. It
is built by ``make revb-final`` into ``build/rcd_1g_b``, and its views by
``make revb-views``, with the files and checks of section 7. The figures
below come from the sign-off of r30 and the block's views.

12.1 Registers and firmware
---------------------------

The registers are those of release 1.3 (section 11.1), with ``STATUS[2]``
``sync_found`` and the firmware rule given there. ``ID`` reads
``0x52430E04``, revision 4, so firmware that tests for a revision of 3 or
more finds the flag. Nothing else that firmware reads has changed.

12.2 Clocks
-----------

The ``axi_clk`` tree is planned to reach its registers 28 ps after the
``clk`` tree at FF, so that the configuration paths from ``axi_clk`` keep
their hold without buffers. The insertion delays are listed below as the
mean, smallest and largest arrival at the registers in ps, from the
sign-off's parasitics.

===========  ======  =====  ========  =======
Clock        Corner  Mean   Smallest  Largest
===========  ======  =====  ========  =======
``clk``      SS      274.2  264.1     293.1
``axi_clk``  SS      329.5  323.6     335.2
``clk``      FF      148.1  140.0     157.9
``axi_clk``  FF      176.8  174.1     179.4
===========  ======  =====  ========  =======

The offset is +55.3 ps at SS and +28.7 ps at FF, within 10 ps of the
planned +57 and +28 ps. The ``axi_clk`` registers take their clock 32.5 ps
later at SS than in the grade of release 1.2 and about 98 ps later than in
release 1.1 (231.8 ps at SS in release 1.0). The SRAM clock pins arrive
10.1 ps before to 18.4 ps after the ``clk`` registers' mean at SS.

The worst slacks of the paths between the clocks give the window within
which the SoC must deliver ``axi_clk`` relative to ``clk`` at the ports,
as in section 2. It contains release 1.1's window (-29.5 to +41.6 ps), so
an SoC that delivers ``axi_clk`` within 1.1's window meets it. It is 3.4
and 3.2 ps narrower than the grade's window (-37.0 to +53.0 ps, section
10.2) at its two ends.

============  ======================  ======================  ================
Corner        ``clk`` to ``axi_clk``  ``axi_clk`` to ``clk``  Window for ``d``
              setup, hold (ps)        setup, hold (ps)        (ps)
============  ======================  ======================  ================
SS            345.6, 116.8            250.6, 79.5             -79.5 to +116.8
FF            657.6, 49.8             619.1, 33.6             -33.6 to +49.8
Every corner                                                  -33.6 to +49.8
============  ======================  ======================  ================

12.3 Port timing
----------------

The port timing of revision B's models is given below with that of the
grade, in the form of section 7.2 (``make revb-port-timing``, ``make
grade-port-timing``). The models agree with revision B's sign-off timing
within 0.6 ps (``make revb-compare-views``), and the hand-off
constraints give every port's worst slack within 0.01 ps of the project's
constraints (``make revb-check-views-sdc``).

========================  ===============  ===============  ===============  ==============  ==============
Interface                 Figure           Revision B, SS   Revision B, FF   Grade, SS       Grade, FF
========================  ===============  ===============  ===============  ==============  ==============
``adc_*``                 setup, hold      -27.5, 192.3     -27.2, 107.6     44.1, 166.2     12.5, 99.5
``rst_n``                 setup, hold      -29.8, 185.3     -30.0, 101.4     -9.7, 179.6     -10.1, 96.3
``phase_code``            clock to output  419.7 to 564.8   217.5 to 304.4   513.5 to 585.2  277.3 to 319.1
``nrz_*``                 clock to output  457.3 to 511.5   242.9 to 271.5   416.3 to 507.2  219.3 to 272.8
``s_axi_*`` inputs        setup, hold      -78.4, 275.9     -32.7, 142.7     -68.6, 188.8    -43.3, 109.6
``axi_rst_n``             setup, hold      -185.0, 228.3    -106.6, 129.1    -119.7, 167.3   -78.4, 101.8
``s_axi_*`` outputs       clock to output  472.1 to 552.0   244.7 to 280.3   428.4 to 499.5  224.2 to 257.0
``scan_in``               setup, hold      -133.2, 229.7    -79.7, 134.6     -106.3, 179.1   -69.0, 107.9
``scan_out``              clock to output  381.1 to 483.0   204.6 to 247.9   402.2 to 478.6  209.2 to 247.3
========================  ===============  ===============  ===============  ==============  ==============

Because ``axi_clk`` arrives later, the AXI inputs must be held
33.1 ps longer at FF than for the grade and 53.7 ps longer
than for release 1.1, and the AXI outputs change up to 52.5 ps
later. An SoC that drops revision B into the grade's place must time the
AXI ports again with these models, and may need hold buffers on the AXI
inputs at its side. The ADC, phase code and NRZ figures moved with the
placement by up to 94 ps, within their budgets.

12.4 Scan and spare cells
-------------------------

Chains 0 to 6 are 413 or 414 flops long and chain 7 is 521. They include
the 39 spare flops, and the SoC's test patterns must be generated from
revision B's netlist. The
spare cells are those of section 10.5, 366 cells with 39 scan flops, all
RVT, each where it was placed (``make revb-check-spares``). None is in
use: the function of release 1.3 is in the base layers, and the spares of
release 1.3's correction are free again. A spare flop's ``QN`` reaches the
next scan input through at most one hold buffers.

12.5 Power and drop
-------------------

Revision B draws the power below on the workload at SS (sign-off of r30),
with the grade's figures beside it. The SRAMs are counted as in section
10.6, so their share and the total are estimates. Revision B misses the
goal of the grade's 25.67 mW by 0.18 mW and meets the limit of
28.0 mW (Specification, section 15.7).

=====================  ===========  ===============
Part                   Grade (mW)   Revision B (mW)
=====================  ===========  ===============
SRAMs (4)              16.99        16.99
Clock trees            1.35         1.42
Registers              3.25         3.30
Combinational logic    4.09         4.14
Total                  25.67        25.85
Of the total, leakage  0.59         0.59
=====================  ===========  ===============

The static drop is given below.

=======  =========  =====  =====  ========================
Rail     Drop (mV)  Drop   Limit  Left to the levels above
=======  =========  =====  =====  ========================
``VDD``  9.29       1.47%  3%     1.53%
``VSS``  9.97       1.58%  3%     1.42%
=======  =========  =====  =====  ========================

13. Revision B of Release 1.5
=============================

Release 1.5 is revision B with its power recovered (Specification, section
16). It replaces the 1.4 layout of revision B, which was never handed off,
in the same place: outline, pins, supply pins and the abstract are those of
the grade (``make revb-compare-lef``), and it is built and checked as in
section 12. Each SRAM bank is now clocked through a clock gate of its own,
closed in the bank's held phase and in a core reset, so the four SRAM
clock pins carry three quarters of the core clock's edges on the workload.
The figures below come from the sign-off of r34 and the block's views.

13.1 Registers and firmware
---------------------------

Nothing that firmware reads has changed. ``ID`` still reads
``0x52430E04``, revision 4, and the registers are those of section 12.1.

13.2 Clocks
-----------

The insertion delays are listed below as in section 12.2, from the
sign-off's parasitics.

===========  ======  =====  =======================
Clock        Corner  Mean   Mean in release 1.4
===========  ======  =====  =======================
``clk``      SS      267.3  274.2
``axi_clk``  SS      325.9  329.5
``clk``      FF      144.9  148.1
``axi_clk``  FF      175.2  176.8
===========  ======  =====  =======================

The ``axi_clk`` offset is +58.6 ps at SS and +30.3 ps at FF, within the
windows of section 12.2. The SRAM clock pins arrive 5.7 to 21.5 ps after
the ``clk`` registers' mean at SS (1.4: 10.1 ps before to 18.4 ps after),
with slews of 64.8 to 70.4 ps at SS and 29.4 to 33.9 ps at FF. The SoC
sees none of this at the ports. The window within which the SoC must
deliver ``axi_clk`` relative to ``clk`` at the ports is -37.8 to +45.0 ps
at every corner, against -33.6 to +49.8 ps in release 1.4. It still
contains release 1.1's window (-29.5 to +41.6 ps), so an SoC that delivers
``axi_clk`` within that window meets it, but an SoC that was timed to the
upper end of the 1.4 window must be timed again.

13.3 Port timing
----------------

The port timing of the 1.5 models is given below beside that of the 1.4
models (section 12.3), in the form of section 7.2 (``make
revb-port-timing``). The models agree with the sign-off timing within 0.6
ps (``make revb-compare-views``), and the hand-off constraints give every
port's worst slack within 0.01 ps of the project's constraints (``make
revb-check-views-sdc``).

========================  ===============  ===============  ===============  ==============  ==============
Interface                 Figure           1.5, SS          1.5, FF          1.4, SS         1.4, FF
========================  ===============  ===============  ===============  ==============  ==============
``adc_*``                 setup, hold      -14.0, 178.8     -23.5, 104.1     -27.5, 192.3    -27.2, 107.6
``rst_n``                 setup, hold      -43.0, 180.2     -28.3, 98.4      -29.8, 185.3    -30.0, 101.4
``phase_code``            clock to output  402.4 to 564.0   210.9 to 312.2   419.7 to 564.8  217.5 to 304.4
``nrz_*``                 clock to output  453.6 to 511.0   241.7 to 269.1   457.3 to 511.5  242.9 to 271.5
``s_axi_*`` inputs        setup, hold      -76.5, 261.4     -39.9, 138.6     -78.4, 275.9    -32.7, 142.7
``axi_rst_n``             setup, hold      -180.9, 221.4    -102.7, 124.7    -185.0, 228.3   -106.6, 129.1
``s_axi_*`` outputs       clock to output  450.6 to 584.7   234.3 to 290.5   472.1 to 552.0  244.7 to 280.3
``scan_in``               setup, hold      -119.1, 212.8    -74.5, 125.8     -133.2, 229.7   -79.7, 134.6
``scan_out``              clock to output  369.6 to 503.0   196.8 to 255.7   381.1 to 483.0  204.6 to 247.9
========================  ===============  ===============  ===============  ==============  ==============

Every input needs less hold than with the 1.4 models, by 3.0 to 16.9 ps.
The latest AXI output changes 32.7 ps later at SS and 10.2 ps later at FF
than in 1.4, and the latest scan output 20.0 ps later at SS, so the SoC
must time these outputs again with the 1.5 models. The ADC, phase code and
NRZ figures moved by up to 17.3 ps, within their budgets.

13.4 Scan and spare cells
-------------------------

Chains 0 to 6 are 415 flops long and chain 7 is 521, because placement made
more register copies than in 1.4 (413 or 414 flops in chains 0 to 6). The SoC's test patterns must be
generated from the 1.5 netlist. The SRAM clock gates are open while
``scan_en`` is high, as every clock gate of the block is, so shift and
capture see the SRAM clocks of release 1.4. The spare cells are those of
section 12.4, 366 cells with 39 scan flops, each where it was placed
(``make revb-check-spares``).

13.5 Power and drop
-------------------

Revision B of release 1.5 draws the power below on the workload at SS
(sign-off of r34), with the figures of release 1.4 beside it. The SRAMs
are counted as in section 10.6, so their share and the total are
estimates. The limit is 24.0 mW.

=====================  ===============  ===============
Part                   Release 1.4      Release 1.5
                       (mW)             (mW)
=====================  ===============  ===============
SRAMs (4)              16.99            14.28
Clock trees            1.42             1.39
Registers              3.30             3.32
Combinational logic    4.14             4.17
Total                  25.85            23.17
Of the total, leakage  0.59             0.60
=====================  ===============  ===============

The static drop is given below. The worst drop of each rail lies at an
SRAM, and both are lower than in 1.4, since the SRAMs draw less.

=======  =========  =====  =====  ========================
Rail     Drop (mV)  Drop   Limit  Left to the levels above
=======  =========  =====  =====  ========================
``VDD``  7.81       1.24%  3%     1.76%
``VSS``  8.16       1.30%  3%     1.70%
=======  =========  =====  =====  ========================

14. Revision C of Release 1.6
=============================

Release 1.6 is revision C of the 1.0 GHz grade (Specification, section
17), the function, registers and ports of revision B of release 1.5 in a
smaller outline of the same shape. It cannot take revision B's place
unchanged: the die is 13.5 um narrower and 2.7 um lower, and the pins have
moved. It is built and checked as in section 12. The figures below come
from the sign-off of r38 and the block's views.

14.1 Outline and pins
---------------------

The outline is given below beside revision B's.

================================  ==================  ==================
Figure                            Revision B (1.5)    Revision C (1.6)
================================  ==================  ==================
Die                               168.75 x 33.75 um   155.25 x 31.05 um
Die area                          5,695.3 um2         4,820.5 um2
Core margin                       1.08 um             1.08 um
West pins (M4, M6)                28, 3               28, 3
East pins (M4, M6)                67, 52              67, 52
Pins on the long edges            none                none
Supply pins on M9                 8 of each rail      7 of each rail
================================  ==================  ==================

Every signal pin keeps its name, edge, layer, width and order, and lies
2.688 um lower against the die's lower edge than in revision B. The east
pins lie on the east edge at x = 155.25 um. ``make revc-compare-lef``
holds the abstract to the grade's in everything but the outline, the pin
positions and the obstructions. An SoC that places revision C with its
origin 2.688 um above and at the same x as revision B's finds every west
pin where it was, and every east pin 13.5 um further west. The SRAMs lie
on the core's lower edge, between x = 103.46 and 129.66 um, and the M9
supply pins are 1.6 um wide, one pair every 21.6 um.

14.2 Registers and firmware
---------------------------

Nothing that firmware reads has changed. ``ID`` still reads
``0x52430E04``, revision 4, and the registers are those of section 12.1.

14.3 Clocks
-----------

The insertion delays are listed below, from the sign-off's parasitics.

===========  ======  ==========  ===================
Clock        Corner  Mean (ps)   Revision B of 1.5
===========  ======  ==========  ===================
``clk``      SS      265.4       267.3
``axi_clk``  SS      321.4       325.9
``clk``      FF      144.5       144.9
``axi_clk``  FF      171.3       175.2
===========  ======  ==========  ===================

The ``axi_clk`` offset is +56.0 ps at SS and +26.9 ps at FF, within the
windows of section 12.2. The four SRAM clock pins hang on one feed net and
arrive within 1.7 ps of each other at SS, 3.2 to 4.9 ps after the ``clk``
registers' mean, with slews of 63.6 to 65.3 ps at SS and 28.5 to 30.0 ps
at FF. The window within which the SoC must deliver ``axi_clk`` relative
to ``clk`` at the ports is -34.3 to +46.4 ps at every corner, against
-37.8 to +45.0 ps in release 1.5. It still contains release 1.1's window
(-29.5 to +41.6 ps), but an SoC timed to the lower end of the 1.5 window
must be timed again.

14.4 Port timing
----------------

The port timing of the 1.6 models is given below beside that of the 1.5
models (section 13.3), in the form of section 7.2 (``make
revc-port-timing``). The models agree with the sign-off timing within 0.6
ps (``make revc-compare-views``), and the hand-off constraints give every
port's worst slack within 0.01 ps of the project's constraints (``make
revc-check-views-sdc``).

========================  ===============  ===============  ===============  ===============  ===============
Interface                 Figure           1.6, SS          1.6, FF          1.5, SS          1.5, FF
========================  ===============  ===============  ===============  ===============  ===============
``adc_*``                 setup, hold      -28.5, 177.1     -28.6, 105.4     -14.0, 178.8     -23.5, 104.1
``rst_n``                 setup, hold      20.0, 173.2      -4.5, 100.9      -43.0, 180.2     -28.3, 98.4
``phase_code``            clock to output  389.1 to 442.3   208.8 to 234.8   402.4 to 564.0   210.9 to 312.2
``nrz_*``                 clock to output  454.5 to 495.4   242.7 to 267.7   453.6 to 511.0   241.7 to 269.1
``s_axi_*`` inputs        setup, hold      -81.5, 257.2     -44.4, 134.4     -76.5, 261.4     -39.9, 138.6
``axi_rst_n``             setup, hold      -192.3, 228.9    -104.8, 125.9    -180.9, 221.4    -102.7, 124.7
``s_axi_*`` outputs       clock to output  462.6 to 581.7   239.8 to 305.7   450.6 to 584.7   234.3 to 290.5
``scan_in``               setup, hold      -105.7, 221.9    -71.9, 127.7     -119.1, 212.8    -74.5, 125.8
``scan_out``              clock to output  382.2 to 474.3   199.0 to 239.9   369.6 to 503.0   196.8 to 255.7
========================  ===============  ===============  ===============  ===============  ===============

``rst_n`` needs 63.0 ps more setup at SS and 23.8 ps more at FF than in
1.5, and now needs 20.0 ps of setup at SS, so the SoC must time its reset
release again. ``scan_in`` needs 9.1 ps more hold at SS and ``axi_rst_n``
7.5 ps more, and the latest AXI output changes 15.2 ps later at FF. Every
other figure moved by less, or in the SoC's favour: the latest phase code
output is 121.7 ps earlier at SS.

14.5 Scan and spare cells
-------------------------

The chains are those of section 13.4 in length, 415 flops in chains 0 to
6 and 521 in chain 7, but they are stitched by location on revision C's
placement, so the SoC's test patterns must be generated from the 1.6
netlist. The spare cells are the 366 cells of section 12.4, with 39 scan
flops, each where it was placed (``make revc-check-spares``).

14.6 Power and drop
-------------------

Revision C draws the power below on the workload at SS (sign-off of r38),
with release 1.5 beside it. The SRAMs are counted as in section 10.6, so
their share and the total are estimates. The limit is 24.0 mW.

=====================  ===============  ===============
Part                   Release 1.5      Release 1.6
                       (mW)             (mW)
=====================  ===============  ===============
SRAMs (4)              14.28            14.28
Logic                  8.89             8.79
Total                  23.17            23.07
Of the logic, leakage  0.083            0.076
=====================  ===============  ===============

The static drop is given below. The same current flows in a smaller die
through seven M9 pairs instead of eight, so both rails drop more than in
1.5, and the worst drop of each lies at an SRAM.

=======  =========  =====  =====  ========================
Rail     Drop (mV)  Drop   Limit  Left to the levels above
=======  =========  =====  =====  ========================
``VDD``  10.38      1.65%  3%     1.35%
``VSS``  9.86       1.57%  3%     1.43%
=======  =========  =====  =====  ========================

14.7 What the SoC floorplan must change
---------------------------------------

The SoC must give revision C a place of its own: 155.25 x 31.05 um, the
west edge against the front end as before, with the origin 2.688 um above
revision B's so that the west pins keep their heights, the east pins 13.5
um further west, and seven M9 bumps or straps of each rail at the new
pitch. The reset release on ``rst_n``, the ``axi_clk`` window and the AXI
output timing must be checked again with the 1.6 models, and the test
patterns generated from the 1.6 netlist.
