.. ==========================================================================
.. r13_clock_tree.rst: clk skew after the second freeze, and hold margin
.. ==========================================================================

r13: Clock Tree Skew and Hold Margin
====================================

Between r08 (``8ee9258``) and r10 (``3a50ffd``) the sign-off skew of ``clk``
rose from 20.7 to 30.5 ps and the port-register spread from 12.4 to 22.9 ps.
The flow changed only in the outline. The layout of ``8ee9258`` was built
again at 4 threads for comparison and gave r08's figures exactly. Arrivals
below are the nominal ones at SS, as sign-off lists them per register.

1. Cause
--------

Sign-off's skew is the spread of the ``clk`` arrivals over all 2,846
registers. In r12 (``ccc6708``, the layout of r10) the latest registers are
the path memory's counters and selects next to the SRAMs, on leaves 27 and
28, 7 ps after every other leaf.

.. code-block:: text

   clk registers 2846   mean 271.5   min 264.0   max 294.4   span 30.5
   clkbuf_leaf_28_clk   15 registers (u_pm)            294.4 ps
   clkbuf_leaf_27_clk    9 registers (u_pm, u_acs)     293.6 ps
   next latest leaf      3 registers (u_csr)           287.1 ps

Both leaves hang from the feed net ``clknet_5_1__f_clk``, and so do the
clock buffers of all four SRAMs. The clock-tree stage takes the SRAM clock
pins off before the tree and gives each SRAM a buffer on the net above the
register leaf nearest to its pin. The four pins lie in a patch of the
channel 14 um wide and 13 um tall, and in this placement all four found the
same leaf.

.. code-block:: text

   u_pm.g_bank\[0\].u_ram.u_sram clocked beside clknet_leaf_28_clk, root clk
   u_pm.g_bank\[1\].u_ram.u_sram clocked beside clknet_leaf_28_clk, root clk
   u_pm.g_bank\[2\].u_ram.u_sram clocked beside clknet_leaf_28_clk, root clk
   u_pm.g_bank\[3\].u_ram.u_sram clocked beside clknet_leaf_28_clk, root clk

The four buffer inputs and their wires into the channel made that feed net
10.2 fF (6.7 fF of wire) with six loads, which the tree builder never saw.
In r08 the same join spread the SRAMs over three feeds (leaves 28, 28, 30
and 27), and its latest leaf was again the one with two SRAMs beside it
(leaf 28, 283.8 ps). The join set the top of the skew in both layouts, and
the rise came from all four SRAMs loading one feed.

2. Candidates ruled out
-----------------------

The other candidates were read from the same arrival lists.

* Skew bound. It is 5% of the period (58.8 ps) since r07, and the builder
  reported 14.3 ps (r08) and 15.3 ps (r12) of its own skew, so it bound in
  neither layout.
* Register copies. The tree is built after the copies, which are ordinary
  sinks. In r12 the 262 copies arrive from 264.0 to 294.0 ps (mean 271.5),
  the originals from 264.1 to 294.4 ps (mean 271.5).
* Clock gates. Behind their gates the registers arrive within 10 ps of the
  mean, except for the status counter ``u_csr.pairs_high``, whose 16
  registers were placed in two groups near x = 63 um and x = 162 um with the
  gate between them. Its branch needs a buffer and leaves 50 um away on each
  side, and arrives at 285.0 to 287.1 ps. The split and the gate's place are
  the same as in r08, where the builder hung the gate one level higher and
  the branch arrived at 268.2 to 270.9 ps. This branch sets the skew once the
  SRAM join is mended (section 3). It is left as built, since the counter
  advances once in 65,536 pairs and its registers lie about 17 ps from the
  mean, against sign-off's window of 58.8 ps.

3. Fix
------

The SRAM clock join (``flow/cts.tcl``) now groups the SRAMs by the feed
above their chosen leaf. Each group gets a copy of the feed's buffer, placed
among its SRAM pins and driven from the net above the feed, and each SRAM a
buffer of the leaf's kind below that copy. The SRAMs keep the registers'
depth, and no register net carries them. Commit ``c9460b1`` alone gave the
following at leaves 27 and 28 and over the tree.

.. code-block:: text

   clkbuf_leaf_28_clk   285.9 ps      clkbuf_leaf_27_clk   286.1 ps
   clk registers 2846   mean 272.4   min 264.8   max 289.4   span 24.6
   latest leaf          clkbuf_leaf_2__03370_ (u_csr.pairs_high)   289.4 ps

The worst setup path of that layout fell from +58.7 to +39.0 ps, on the
detector loop (``u_acs.g_group[3].cand_q[151]`` to ``cand_q[117]``), whose
clock arrivals had moved by about 1 ps. The setup repair after the tree
stops at zero estimated slack. It reached +28.7 ps by its own reckoning on
the r12 tree and +17.0 ps on the new one, and the sign-off margin of the
loop is whatever that last step leaves. The repair after the tree therefore
now aims 30 ps beyond the placement margin (``a9f6fe2``). The same margin on
the r12 tree alone gave +66.5 ps and left the skew at 29.8 ps.

4. Worst hold endpoints
-----------------------

The worst hold slacks are on two kinds of endpoint in every layout of this
record, and the shift mode reads the same endpoints and figures as the
functional one.

* FF, ``clk``. The SRAM write data of the path memory, from the decision
  registers ``u_acs.dec_tag`` (the restart tag, bit 38, added at the second
  freeze), ``u_acs.dec[31]`` and ``u_acs.dec[29]``: +9.5 ps in r12, +8.8 ps
  at ``a9f6fe2``. The data passes two cells (an inverter and the buffer
  that takes the bit to all four banks). The SRAM's Liberty asks 50 ps of
  hold, and at ``a9f6fe2`` its clock arrives 34 ps after the launching
  register at FF (174.0 against 140.0 ps in the report), because its buffer
  drives the 25 fF clock pin. These paths rest on the typical-only SRAM
  model and are estimates.
* FF and SS, ``axi_clk``. AXI inputs straight into their registers, the
  write data ``u_axi.w_data`` from ``s_axi_wdata`` (+8.9 ps at FF and
  +26.5 ps at SS in r12) and the read address copies ``u_axi.ar_word`` from
  ``s_axi_araddr`` (+25.8 ps at SS at ``a9f6fe2``, where the write data
  reads +15.4 ps at FF). Only the input buffer lies between port and
  register. The inputs count from the mean ``axi_clk`` arrival with a
  minimum delay of 0, and the write data registers sit behind the gate
  ``u_axi.u_w_cg`` with two buffers below it, so they are the latest
  ``axi_clk`` registers, 14 ps after the mean at SS.

Both kinds were repaired to the 20 ps hold margin over the placement
estimate, and extraction reads them 5 to 11 ps lower at FF. No hold buffer
was added by hand.

5. Results
----------

The layouts compared are these. Each sign-off figure comes from ``signoff
run signoff/rcd.toml --only timing -j 4`` on that layout, except r12's,
which come from its whole sign-off.

==============  ============  =====================================
Layout          Commit        Flow
==============  ============  =====================================
r08             ``8ee9258``   rebuilt at 4 threads
r12             ``ccc6708``   as signed off (8 threads)
join            ``c9460b1``   new SRAM clock join
margin          ``ccc6708``   r12 flow with the 30 ps repair margin,
                              not committed
r13             ``a9f6fe2``   new join and repair margin
==============  ============  =====================================

The table gives the figures of each layout. Skew and spread come from the
``clocks`` check and insertion delay is the mean ``clk`` arrival at SS.
Cells are counted in the routed DEF without fill, decap and taps, which
gives sign-off's own figure for r08 and r12.

=================================  =======  =======  =======  =======  =======
Figure                             r08      r12      join     margin   r13
=================================  =======  =======  =======  =======  =======
Setup slack, func SS (ps)          +58.4    +58.7    +39.0    +66.5    +88.6
Hold slack, func SS (ps)           +20.9    +26.5    +21.2    +27.2    +25.8
Hold slack, func FF (ps)           +10.4    +8.9     +5.9     +8.9     +8.8
``clk`` skew (ps)                  20.7     30.5     24.6     29.8     25.4
Port-register spread (ps)          12.4     22.9     17.0     22.3     17.6
Spread, func ``clk`` at SS (ps)    6.4      14.1     14.7     14.2     15.8
Insertion delay, ``clk`` SS (ps)   271.3    271.5    272.4    272.4    272.1
Clock buffers (of them for SRAMs)  216 (4)  223 (4)  224 (5)  223 (4)  224 (5)
Hold buffers                       1,786    2,055    2,073    2,059    2,079
Placed cells                       20,602   21,113   21,099   21,091   21,211
=================================  =======  =======  =======  =======  =======

The port-register figure is the largest over modes and corners, and it
comes from the shift mode, where every scan flop counts as a port register.
Sign-off's window is 5% of the period, as its ``clocks`` check prints it:
58.8 ps for ``clk`` and 117.6 ps for ``axi_clk`` in the functional mode, and
500 ps in the shift mode. The 30 ps quoted in r07 is narrower than any of
these.

The project's own checks passed on the layout of ``a9f6fe2``: the scan shift
through the 8 chains of the routed netlist, the stage balance (spread
74.6 ps, slowest the tap chain at 966.0 ps) and the SLVT share (0 of 21,211
cells). Sign-off's ``placement``, ``routing``, ``structure``, ``equiv``, ``rtl``
and ``gatesim`` checks passed on it (``--only`` those groups), with 21,211
placed cells and 3,160.2 um2 of cells, and ``make equiv-route`` proved the
routed netlist through the netlist before the copies.

6. Not run
----------

No whole sign-off was run on the new layout, so power, IR drop, DRC, LVS,
the bench, coverage, mutants and the views are unchecked there. The
``record`` check will fail on it until new figures are recorded, since
its setup slack is 51% above r10's. The hold
slack at FF is 0.1 ps below r12's, on the SRAM write data, within the
variation of the hold repair. The late ``u_csr.pairs_high`` branch is left as
built (section 2).
