.. ==========================================================================
.. r20_eco_1_1.rst: release 1.1 made on the routed 1.0 layout
.. ==========================================================================

r20: Release 1.1 as an Engineering Change
=========================================

``SYNC.skip`` (Specification, section 12) was made on the routed database
of release 1.0 by ``make eco-final`` with ``eco/rcd_1_1.patch`` at commit
``37f3bdd``, at 8 threads, on the 1.0 layout rebuilt in the same build
(the DEF of r18, byte for byte). ``signoff run signoff/rcd_eco.toml
--record`` then gave SIGNOFF PASS with 29 checks, and the project's own
checks passed on the changed layout. Earlier builds of the change, which
this record also covers, were made with the patch as it stood and at 4 to
6 threads.

1. Self-test
------------

With the empty patch the copy synthesizes to the 1.0 netlist. The change
list then held no edit, every one of the 3,469 register, clock-gate, SRAM
and output functions was proved unchanged, and the changed build wrote the
1.0 DEF and netlist byte for byte. ``make eco-selftest``, which compares
the 1.0 layout with its own synthesis, passes; given the 1.1 synthesis in
its place it fails with 212 edits.

2. Change list
--------------

The comparison found 12 changed endpoints and 13 new registers:

.. code-block:: text

   changed  gate:u_descr.u_cg_prbs.u_icg
   changed  register:u_axi.r_data\[16\] .. r_data\[19\]
   changed  register:u_csr.load_descr
   changed  register:u_descr.count\[0\] .. count\[2\]
   changed  register:u_descr.nrz_data_q\[1\]
   changed  register:u_descr.searching
   changed  register:u_descr.seed_due
   added    u_axi.w_data\[16\] .. w_data\[19\], u_axi.w_strb\[2\]
   added    u_csr.skip_cfg\[0\] .. skip_cfg\[3\]
   added    u_descr.skip\[0\] .. skip\[3\]

The first build of the change failed the equivalence proof at
``nrz_data[0]``, in cycle 324 of a trace. Random patterns had matched two
nets of the new netlist to 1.0 nets that differ from them only when the
16-bit sync mark matches, which no pattern reached. The change list now
proves every reused net, and every endpoint that the patterns find
unchanged, by SAT sweeping of a miter in ABC. The two false matches were
barred and the cones copied again, after which the proof passed. The 1.0
gates left without a load rose from 26 to 52 with that fix, because the old
match logic is no longer kept alive by the false reuse.

3. Layout change
----------------

Of the 103 gates in the copied cones, 39 were taken from spare groups
within 20 um, 25 of them for inverters. The other 64 have no spare of their
function (12 XOR2, 7 AO32, 7 AO221, 7 AND3 and smaller counts of 13 other
types) and are new cells beside the 13 flops. The five upper write-data and
strobe inputs, unread in 1.0, got port buffers at their pins, as every used
input of 1.0 has one. Each new flop is clocked from the leaf net of the
nearest flop behind its clock gate (``w_data`` and ``w_strb`` from the write
data gate, ``skip_cfg`` from the ``axi_clk`` leaf of ``load_descr``, the
descrambler's copy from the seed and mark gate). A first build put all four
``clk`` flops into chain 6 beside their nearest chain flop, which made it
411 flops long against 406 and failed the floorplan and scan check. Each
now enters the shortest chain of its domain, and the chains are 407, 407,
407, 407, 407, 407, 408 and 509 flops long.

New cells are legalized with every 1.0 cell locked, the changed nets are
rerouted incrementally, and the fill is put back where no new cell stands.
The change's timing runs on OpenROAD's extraction of the changed DEF.

4. Hold of the new paths
------------------------

The first complete build met hold everywhere, but the copy of ``SYNC.skip``
from ``u_csr.skip_cfg`` (``axi_clk``) to ``u_descr.skip`` (``clk``) had
only +1.1 ps at FF in sign-off, and new scan links and port paths about
+5 ps. The 1.0 flow repairs hold with a 20 ps margin before routing, and
1.0's least hold at FF is +11.6 ps. The ``axi_clk`` window of the
Integration notes, section 2, comes from the least hold at FF between the
clocks (+29.1 ps from ``axi_clk`` to ``clk``), so that copy would have
narrowed the window's early bound from -29.1 to -1.1 ps.

The change's timing therefore adds a margin at the clock pins of every
endpoint that the change made or rewired: 12 ps, and 29 ps on the
descrambler's copy. Repair may only insert buffers, because every cell in
place is held. A first try without that hold let repair resize 25 cells of
1.0 and insert 64 buffers, and the fill put back over the resized cells
overlapped them; the fill now also leaves out resized cells. With the
hold, repair inserted 15 hold buffers and one slew buffer (on
``u_axi.axi_rst_q``, whose net a reused spare lengthened) and resized
nothing.

.. code-block:: text

   summary   eco_layout: 82 added, 39 spares reused, 0 resized, 52 removed, 0 moved, 102 fill removed, 263 nets rerouted
   timing    eco_layout func  ff        setup    325.2 ps  hold    -26.5 ps
   summary   eco_repair: 16 added, 0 spares reused, 0 resized, 0 removed, 0 moved, 27 fill removed, 28 nets rerouted
   timing    7_eco    func  ss        setup     66.1 ps  hold     13.3 ps
   timing    7_eco    func  ff        setup    325.2 ps  hold      3.6 ps
   timing    7_eco    shift ff_shift  setup   6641.5 ps  hold     11.7 ps

The hold figures of the change's own timing include the added margins.

5. Goals
--------

The change's goals in its sign-off configuration follow from the patch.
The cones hold 103 gates, of which 39 are spares, so 64 gates, 13 flops and
5 port buffers are added, 82 cells, with room for the repair buffers on the
new paths up to 100. The 52 gates that only the replaced logic read are
removed, with room up to 60. No 1.0 cell may move or change size. Sign-off
counts as rerouted every net whose wiring differs, which includes the
neighbours that the router moved around the new wires (478, against the
script's own 263 and 28), and the goal allows 600, about 2.5% of the
block's nets. Sign-off measured the figures below.

=================  =====  ========
Figure             Goal   Measured
=================  =====  ========
``cells_added``    100    98
``cells_removed``  60     52
``cells_moved``    0      0
``cells_resized``  0      0
``nets_rerouted``  600    478
=================  =====  ========

6. Metal-only share
-------------------

Only the 39 spare gates and the rewiring of the 19 endpoint pins could have
been made in the metal layers. The 13 flops need the base layers, since the
groups hold no flops (Specification, section 11.7), and so do the 64 gates
without a spare, the 5 port buffers and the 16 repair buffers. In a
metal-only change the 52 removed gates would stay in place, disconnected.
The two descrambler groups gave 16 of their 20 logic gates, and have two
buffers, an AOI21 and an OAI21 left.

7. Results
----------

The sign-off figures of the change are given below beside those of 1.0
(r18, the same figures as r15).

===================================  ============  ============
Figure                               1.0           1.1
===================================  ============  ============
Setup slack, func SS (ns)            +0.066        +0.066
Hold slack, func SS (ns)             +0.018        +0.013
Hold slack, func FF (ns)             +0.012        +0.011
Setup slack, shift SS (ns)           +6.335        +6.335
Hold slack, shift FF (ns)            +0.012        +0.011
``clk`` skew (ps)                    24.2          27.9
Port register spread (ps)            13.4          15.6
Placed cells                         21,331        21,377
Cell area (um2)                      3,179         3,187
Synthesized cells                    17,689        17,740
Power at SS (mW)                     21.69         21.70
IR drop (% of supply)                1.39          1.39
===================================  ============  ============

The worst hold at FF is now an AXI write-data port path of 1.0,
``s_axi_wdata[6]`` to ``u_axi.w_data[6]`` at +10.5 ps (+11.7 in 1.0),
because the write-data gate's leaf net took the five new flops and arrives
later. The worst endpoints of the changed logic in both sign-offs are given
below (``make eco-changed-paths``), on each sign-off's own parasitics and
constraints. The 1.0 rows cover the 12 endpoints that the change altered,
the 1.1 rows those and the 13 new flops.

======  =====  ======  ==========  ==================================  =========  ==============================
Layout  Mode   Corner  Setup (ps)  Worst setup endpoint                Hold (ps)  Worst hold endpoint
======  =====  ======  ==========  ==================================  =========  ==============================
1.0     func   SS      +514.2      u_axi.r_data[16]$_SDFF_PP0_/D       +51.5      u_axi.r_data[17]$_SDFF_PP0_/SI
1.0     func   FF      +828.7      u_axi.r_data[16]$_SDFF_PP0_/D       +19.3      u_axi.r_data[17]$_SDFF_PP0_/SI
1.0     shift  SS      +8938.1     u_axi.r_data[18]$_SDFF_PP0_/D       +51.5      u_axi.r_data[17]$_SDFF_PP0_/SI
1.0     shift  FF      +9466.1     u_axi.r_data[18]$_SDFF_PP0_/D       +19.3      u_axi.r_data[17]$_SDFF_PP0_/SI
1.1     func   SS      +184.0      u_descr.nrz_data_q[1]$_SDFF_PP0_/D  +46.3      u_axi.w_data[18]$_DFF_P_/D
1.1     func   FF      +679.6      u_descr.nrz_data_q[1]$_SDFF_PP0_/D  +18.4      u_axi.w_data[18]$_DFF_P_/SI
1.1     shift  SS      +6706.3     u_axi.w_data[19]$_DFF_P_/D          +46.3      u_axi.w_data[18]$_DFF_P_/D
1.1     shift  FF      +6822.2     u_axi.w_data[19]$_DFF_P_/D          +18.4      u_axi.w_data[18]$_DFF_P_/SI
======  =====  ======  ==========  ==================================  =========  ==============================

The worst setup of the changed logic is the NRZ data register of the later
bit, whose input now passes the new match qualifiers, at +184.0 ps. The
NRZ outputs lost 33 ps of setup at SS (+193.8 to +160.6 ps), because three new
cells of the change (``eco_cell_42``, ``eco_cell_45`` and ``eco_cell_69``)
read the same buffered copy of the core reset as the NRZ output gating,
whose buffer went from 9 to 12 loads (9.5 to 16.4 fF).

The own checks on the changed layout (``make eco-checks``) gave the lines
below.

.. code-block:: text

   scan-shift: 8 chains of 407 407 407 407 407 407 408 509 flops, 1233 bits compared, pass
   xcheck: RTL runs core_reset axi_reset, netlist: 8 outputs known in cycles 4 to 400 (8 unknown at cycle 0, nrz_valid high in 189 cycles), pass, 0 failures
   fanout: 0 of 3357 registers drive more than 16 sinks, largest 16 (u_adc_in.x0[3]$_DFF_P__clone14)
   stage-balance: 3 stages, slowest 926.2 ps, spread 30.0 ps (limit 150), 0 failures
   slvt-share: 0 of 21377 standard cells are SLVT, 0.0% (limit 25%; R 19131, L 2246, SL 0)
   chains 0: 407, 1: 407, 2: 407, 3: 407, 4: 407, 5: 407, 6: 408, 7: 509
   floorplan and scan checks passed

``make eco-equiv`` proved the changed netlist against the patched RTL
through the netlist with the register copies folded (13 s and 2 s).
``make eco-compare-lef`` found the abstract of 1.1 equal to that of 1.0 in
outline, pins (150 signal pins, 150 shapes) and supply pins (16 shapes),
so the SoC floorplan does not change. ``make eco-check-views-sdc`` read the
stand-alone hand-off constraints of 1.1 with its netlist and SPEF and found
every port's worst setup and hold within 0.01 ps of the project's own
constraints (largest difference 0.0000 ps, 128 ports timed in ``func`` and
129 in ``shift``). ``make eco-compare-views`` found the models and views of
1.1 within 0.6 ps of its sign-off. ``make eco-mutants`` caught 17 of 17.

8. Cells
--------

The spares reused are listed below, with the cell of the new netlist that
each stands for.

====================================  =======  ===============  ===========
Spare                                 Cell     Place (um)       In place of
====================================  =======  ===============  ===========
``spare_axi_3_aoi21x1_0``             AOI21x1  89.532, 31.320   AOI21x1
``spare_detector_4_nand2x1_1``        NAND2x1  105.300, 23.220  NAND2x1
``spare_axi_2_nand2x1_0``             NAND2x1  71.712, 28.890   INVx1
``spare_axi_1_nand2x1_1``             NAND2x1  55.242, 28.080   INVx1
``spare_descrambler_0_invx2_0``       INVx2    57.024, 30.240   INVx1
``spare_axi_2_nor2x1_0``              NOR2x1   71.550, 29.970   NOR2x1
``spare_descrambler_1_oai21x1_0``     OAI21x1  60.966, 28.890   NAND2x1
``spare_descrambler_1_invx2_0``       INVx2    60.480, 30.240   INVx1
``spare_descrambler_1_aoi21x1_0``     AOI21x1  60.696, 29.160   AOI21x1
``spare_descrambler_1_ao22x1_0``      AO22x1   60.750, 29.970   AND2x2
``spare_descrambler_1_invx2_1``       INVx2    60.480, 29.160   INVx1
``spare_axi_2_aoi21x1_0``             AOI21x1  72.036, 28.890   NOR2x1
``spare_descrambler_1_nor2x1_0``      NOR2x1   61.020, 30.240   INVx1
``spare_descrambler_0_ao22x1_0``      AO22x1   57.402, 29.970   AND2x2
``spare_axi_1_invx2_0``               INVx2    54.648, 27.810   INVx1
``spare_descrambler_1_nand2x1_1``     NAND2x1  60.426, 29.970   INVx1
``spare_descrambler_1_nor2x1_1``      NOR2x1   60.534, 30.780   INVx1
``spare_descrambler_0_nor2x1_0``      NOR2x1   58.428, 29.430   INVx1
``spare_axi_2_ao22x1_0``              AO22x1   72.144, 29.160   AND2x2
``spare_axi_2_nand2x1_1``             NAND2x1  71.982, 29.700   INVx1
``spare_detector_4_ao22x1_0``         AO22x1   105.300, 22.410  AND2x2
``spare_branch_metrics_3_ao22x1_0``   AO22x1   98.550, 22.680   AND2x2
``spare_detector_6_nor2x1_1``         NOR2x1   128.196, 27.810  INVx1
``spare_detector_6_ao22x1_0``         AO22x1   127.602, 27.270  AND2x2
``spare_branch_metrics_5_nand2x1_0``  NAND2x1  154.386, 27.270  INVx1
``spare_axi_2_invx2_1``               INVx2    71.550, 29.430   INVx1
``spare_descrambler_0_nor2x1_1``      NOR2x1   57.348, 29.430   INVx1
``spare_axi_1_ao22x1_0``              AO22x1   55.242, 27.810   AND2x2
``spare_branch_metrics_1_nand2x1_1``  NAND2x1  74.790, 16.740   INVx1
``spare_axi_1_nand2x1_0``             NAND2x1  54.918, 28.080   INVx1
``spare_axi_1_nor2x1_0``              NOR2x1   55.350, 27.000   INVx1
``spare_axi_2_nor2x1_1``              NOR2x1   71.874, 29.970   INVx1
``spare_descrambler_1_nand2x1_0``     NAND2x1  60.696, 30.240   NAND2x1
``spare_descrambler_0_nand2x1_0``     NAND2x1  57.834, 29.700   INVx1
``spare_axi_2_invx2_0``               INVx2    71.334, 29.430   INVx1
``spare_descrambler_0_nand2x1_1``     NAND2x1  57.456, 30.240   INVx1
``spare_descrambler_0_invx2_1``       INVx2    57.240, 30.240   INVx1
``spare_axi_1_invx2_1``               INVx2    55.026, 28.350   INVx1
``spare_axi_1_nor2x1_1``              NOR2x1   55.242, 28.350   INVx1
====================================  =======  ===============  ===========

The cells added are listed below. None was resized, and no 1.0 cell moved.

====================================  =======  ===============
Cell                                  Type     Place (um)
====================================  =======  ===============
``eco_cell_2``                        OR3x1    70.254, 27.270
``eco_cell_3``                        OR5x1    71.280, 27.000
``eco_cell_5``                        AO33x2   84.402, 25.380
``eco_cell_7``                        AO32x1   62.694, 26.730
``eco_cell_8``                        XOR2x2   65.448, 27.000
``eco_cell_9``                        XOR2x2   63.990, 27.810
``eco_cell_10``                       AO32x1   61.668, 27.000
``eco_cell_12``                       OR5x1    59.670, 31.860
``eco_cell_13``                       OR3x1    59.616, 30.780
``eco_cell_14``                       XOR2x2   59.940, 30.780
``eco_cell_15``                       XOR2x2   58.536, 30.240
``eco_cell_16``                       XOR2x2   58.860, 30.510
``eco_cell_17``                       AO221x1  58.698, 31.860
``eco_cell_18``                       XOR2x2   57.780, 31.590
``eco_cell_19``                       AO221x1  60.750, 31.860
``eco_cell_20``                       XOR2x2   58.104, 31.860
``eco_cell_21``                       AO221x1  60.696, 28.080
``eco_cell_22``                       XOR2x2   60.588, 26.460
``eco_cell_23``                       AO221x1  58.590, 32.130
``eco_cell_25``                       XOR2x2   58.104, 30.780
``eco_cell_27``                       AND3x1   65.016, 29.700
``u_descr.skip\[3\]$_DFF_P_``         SDFHx1   64.530, 29.430
``eco_cell_28``                       AND3x1   62.316, 29.160
``u_descr.skip\[0\]$_DFF_P_``         SDFHx1   61.668, 31.050
``u_descr.skip\[1\]$_DFF_P_``         SDFHx1   62.856, 31.860
``u_descr.skip\[2\]$_DFF_P_``         SDFHx1   61.398, 28.890
``eco_cell_29``                       AND3x1   63.774, 29.430
``eco_cell_31``                       XNOR2x2  62.478, 29.700
``eco_cell_32``                       AO21x1   62.748, 30.240
``eco_cell_34``                       OA331x1  62.802, 31.320
``eco_cell_35``                       AO332x1  62.478, 30.780
``eco_cell_37``                       XNOR2x2  62.046, 28.620
``eco_cell_38``                       OA33x2   62.910, 29.970
``eco_cell_39``                       AO221x1  63.612, 29.970
``eco_cell_42``                       OR2x2    53.946, 27.000
``eco_cell_43``                       OR2x2    47.628, 26.730
``eco_cell_45``                       OR2x2    56.862, 27.000
``eco_cell_46``                       AO21x1   61.344, 31.050
``u_csr.skip_cfg\[0\]$_SDFFE_PP0P_``  SDFHx1   61.074, 31.320
``eco_cell_50``                       OR2x2    47.952, 26.190
``eco_cell_51``                       AO221x1  62.964, 28.620
``eco_cell_52``                       AO21x1   61.452, 30.510
``u_csr.skip_cfg\[1\]$_SDFFE_PP0P_``  SDFHx1   62.154, 32.400
``eco_cell_54``                       AO332x1  62.100, 30.510
``u_csr.skip_cfg\[2\]$_SDFFE_PP0P_``  SDFHx1   61.506, 32.130
``eco_cell_56``                       AO332x1  62.640, 28.350
``u_csr.skip_cfg\[3\]$_SDFFE_PP0P_``  SDFHx1   60.750, 31.590
``eco_cell_58``                       OR5x1    90.936, 27.270
``u_axi.w_strb\[2\]$_DFF_P_``         SDFHx1   72.414, 31.050
``eco_cell_64``                       AND3x1   127.872, 26.190
``eco_cell_66``                       AND3x1   130.518, 27.540
``eco_cell_69``                       AO21x1   89.154, 26.460
``eco_cell_70``                       OA33x2   66.096, 29.160
``eco_cell_71``                       OA211x2  63.774, 30.780
``eco_cell_74``                       AO33x2   61.614, 28.350
``eco_cell_75``                       AO33x2   84.996, 24.030
``eco_cell_77``                       OA21x2   70.200, 24.030
``eco_cell_78``                       XOR2x2   62.154, 26.190
``eco_cell_80``                       AO221x1  61.074, 25.110
``eco_cell_82``                       AO32x1   64.260, 29.700
``eco_cell_84``                       AND3x1   66.636, 29.700
``eco_cell_85``                       AO21x1   63.774, 29.700
``eco_cell_87``                       AND3x1   66.960, 29.700
``eco_cell_88``                       AND5x1   80.028, 27.540
``eco_cell_89``                       AO33x2   63.180, 27.270
``eco_cell_90``                       AND4x1   62.100, 29.700
``eco_cell_91``                       XNOR2x2  60.372, 28.890
``eco_cell_92``                       XOR2x2   60.750, 31.050
``eco_cell_93``                       XOR2x2   60.480, 31.320
``u_axi.w_data\[16\]$_DFF_P_``        SDFHx1   60.858, 30.780
``u_axi.w_data\[17\]$_DFF_P_``        SDFHx1   58.482, 31.320
``u_axi.w_data\[18\]$_DFF_P_``        SDFHx1   55.728, 28.620
``u_axi.w_data\[19\]$_DFF_P_``        SDFHx1   53.298, 28.890
``eco_cell_95``                       AO32x1   63.882, 30.240
``eco_cell_98``                       AO32x1   63.666, 28.890
``eco_cell_100``                      AO32x1   62.208, 28.350
``eco_cell_102``                      AO32x1   61.290, 28.080
``eco_input_1``                       BUFx2    167.022, 24.030
``eco_input_2``                       BUFx2    167.292, 24.030
``eco_input_3``                       BUFx2    166.050, 23.760
``eco_input_4``                       BUFx2    166.320, 23.760
``eco_input_5``                       BUFx2    167.292, 26.190
``load_slew3339``                     BUFx2    163.512, 24.840
``hold3340``                          BUFx4    63.072, 32.130
``hold3341``                          BUFx4    63.450, 32.130
``hold3342``                          BUFx4    62.424, 31.320
``hold3343``                          BUFx4    63.666, 31.320
``hold3344``                          BUFx4    61.722, 28.080
``hold3345``                          BUFx4    61.992, 27.810
``hold3346``                          BUFx2    64.746, 29.700
``hold3347``                          BUFx2    64.584, 29.160
``hold3348``                          BUFx2    65.016, 29.160
``hold3349``                          BUFx2    59.076, 31.590
``hold3350``                          BUFx2    62.208, 30.780
``hold3351``                          BUFx2    55.836, 28.890
``hold3352``                          BUFx2    62.748, 28.890
``hold3353``                          BUFx2    60.804, 30.510
``hold3354``                          BUFx2    59.832, 31.320
====================================  =======  ===============

The 1.0 gates removed are listed below.

===========  =======  ==============
Cell         Type     Place (um)
===========  =======  ==============
``_20535_``  XOR2x2   58.050, 31.860
``_20538_``  AO33x2   58.644, 31.860
``_20540_``  XOR2x2   58.536, 32.130
``_20543_``  AO33x2   59.292, 31.320
``_20545_``  XOR2x2   58.482, 30.240
``_20548_``  AO33x2   58.914, 30.510
``_20550_``  XOR2x2   58.104, 30.780
``_20552_``  XOR2x2   57.726, 31.590
``_20553_``  AND5x1   58.644, 31.320
``_20556_``  AO32x1   61.992, 27.810
``_20558_``  XOR2x2   61.398, 28.080
``_20560_``  XOR2x2   60.804, 28.080
``_20562_``  XOR2x2   60.372, 28.890
``_20563_``  AND4x1   61.614, 28.350
``_20565_``  XOR2x2   62.154, 28.350
``_20568_``  AND5x1   62.478, 28.890
``_20569_``  INVx1    61.074, 31.050
``_20570_``  XOR2x2   61.236, 31.050
``_20571_``  INVx1    60.912, 31.050
``_20573_``  AO33x2   61.344, 31.320
``_20574_``  INVx1    62.154, 31.320
``_20575_``  INVx1    62.748, 31.320
``_20576_``  AO32x1   62.316, 31.320
``_20577_``  AND4x1   61.830, 31.050
``_20579_``  OA21x2   62.748, 28.350
``_20663_``  INVx1    62.640, 26.190
``_20665_``  AND3x1   62.316, 29.160
``_20670_``  XOR2x2   61.398, 28.890
``_20672_``  AND5x1   61.992, 28.890
``_20673_``  NAND2x1  61.452, 30.510
``_25740_``  AO21x1   62.316, 25.920
``_25741_``  INVx1    62.964, 25.920
``_25742_``  AO33x2   62.802, 26.190
``_28944_``  AO221x1  62.100, 29.700
``_28946_``  AO221x1  62.910, 29.970
``_28948_``  AO32x1   64.152, 30.240
``_28950_``  AO32x1   65.124, 30.240
``_34501_``  INVx1    63.990, 28.890
``_34502_``  OA331x1  63.774, 29.970
``_34503_``  AND2x2   64.476, 29.700
``_34505_``  AND2x2   64.800, 29.700
``_34506_``  INVx1    64.854, 29.430
``_34507_``  OA211x2  64.584, 29.970
``_34508_``  AO33x2   64.314, 29.160
``_34512_``  XOR2x2   61.398, 30.780
``_34513_``  AO32x1   60.912, 31.320
``_34514_``  AO221x1  60.858, 30.780
``_34515_``  OR4x1    61.992, 30.780
``_34516_``  INVx1    62.100, 30.510
``_34517_``  OR3x1    62.424, 30.780
``_34518_``  NAND2x1  62.748, 30.780
``_34585_``  OR4x1    56.322, 29.430
===========  =======  ==============

9. Not run
----------

No faults are planted for the change's own checks, which are the same
scripts as those of 1.0, where sign-off plants them. The change's timing
margins are set in the change's flow, not in the sign-off configuration,
so sign-off judges the new paths at the common limits.
