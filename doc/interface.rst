.. ==========================================================================
.. interface.rst: ports, registers and request ordering
.. ==========================================================================

==========================================
rcd Read-Channel Detector: Interface
==========================================

1. Ports
========

Every signal port lies on a short edge of the block. The ports are listed
below by interface. Budgets are the latest input arrival and output required
time after the clock edge at the block's registers, as the constraints set
them.

=======================  =====  ===  ========  ========  ==========================================
Port                     Width  Dir  Edge      Clock     Function
=======================  =====  ===  ========  ========  ==========================================
``clk``                  1      in   west      \-        core clock, 850 MHz
``rst_n``                1      in   west      clk       core reset, synchronous, active low
``adc_data0``            6      in   west      clk       earlier sample of the pair, two's complement
``adc_data1``            6      in   west      clk       later sample of the pair
``adc_valid``            1      in   west      clk       the pair is valid
``phase_code``           7      out  west      clk       interpolator phase, updated every clock
``scan_en``              1      in   west      both      scan shift enable
``scan_in``              8      in   west      both      scan chain inputs, chain 7 on ``axi_clk``
``nrz_data``             2      out  east      clk       decoded bits, bit 0 earlier
``nrz_valid``            1      out  east      clk       ``nrz_data`` is valid
``scan_out``             8      out  east      both      scan chain outputs
``axi_clk``              1      in   east      \-        AXI clock, ``clk`` divided by 2
``axi_rst_n``            1      in   east      axi_clk   AXI reset, synchronous, active low
``s_axi_awaddr``         12     in   east      axi_clk   write address, bytes
``s_axi_awvalid``        1      in   east      axi_clk
``s_axi_awready``        1      out  east      axi_clk
``s_axi_wdata``          32     in   east      axi_clk
``s_axi_wstrb``          4      in   east      axi_clk   byte strobes
``s_axi_wvalid``         1      in   east      axi_clk
``s_axi_wready``         1      out  east      axi_clk
``s_axi_bresp``          2      out  east      axi_clk   OKAY (00) or SLVERR (10)
``s_axi_bvalid``         1      out  east      axi_clk
``s_axi_bready``         1      in   east      axi_clk
``s_axi_araddr``         12     in   east      axi_clk   read address, bytes
``s_axi_arvalid``        1      in   east      axi_clk
``s_axi_arready``        1      out  east      axi_clk
``s_axi_rdata``          32     out  east      axi_clk
``s_axi_rresp``          2      out  east      axi_clk   OKAY (00) or SLVERR (10)
``s_axi_rvalid``         1      out  east      axi_clk
``s_axi_rready``         1      in   east      axi_clk
=======================  =====  ===  ========  ========  ==========================================

The port budgets follow. Minimum delays are 0 ns, drivers are
``BUFx4_ASAP7_75t_R``, and loads are 4 fF on the west edge and 10 fF on the
east edge.

==========================================  =========  ==========
Ports                                       Input      Output
==========================================  =========  ==========
``adc_*``, ``rst_n``                        470 ps
``phase_code``                                         470 ps
``nrz_*``                                              590 ps
``s_axi_*``, ``axi_rst_n``                  1,180 ps   1,180 ps
``scan_*`` in ``func`` mode                 470 ps     470 ps
every port in ``shift`` mode                3.0 ns     3.0 ns
==========================================  =========  ==========

2. Sample and Bit Streams
=========================

A pair is accepted in every cycle in which ``adc_valid`` is high and the core
is not in reset. There is no back-pressure. ``nrz_valid`` is high exactly 140
cycles after each accepted pair, with the pair's two decoded bits, and low
otherwise, with ``nrz_data`` at zero. A core reset discards every pair in
flight, including one presented in the cycle in which ``rst_n`` falls.
``phase_code`` changes 7 cycles after an accepted pair whose loop update
moves ``P[23:17]``, and holds otherwise.

A read is a run of pairs accepted in consecutive cycles, and ``adc_valid``
has no gaps within a read. The detector starts each read from equal path
metrics. With the equalizer's main tap at index ``m`` and ``h = ceil(m/2)``,
the bits of a pair leave ``140 + h`` cycles after it, in the slot of the pair
``h`` pairs later. A read must then continue for ``h`` pairs after its last
wanted pair, and the next read's first ``m`` bits are the trailing pairs'
bits.

After each restart the bits pass unchanged until the 16 bits of
``SYNC.mark`` have passed; the bits after them are descrambled from
``SEED``.

3. AXI4-Lite Slave
==================

3.1 Protocol
------------

The slave has a 12-bit byte address, 32-bit data and byte strobes, and no
``prot`` signals. Address bits ``[1:0]`` are ignored. Each channel has a
one-entry buffer, and its ready output is driven from registers alone.

* ``s_axi_awready`` and ``s_axi_wready`` are high while their buffer is
  empty and the slave is out of reset. The address and the data are accepted
  independently.
* A write is performed at the first ``axi_clk`` edge at which both buffers
  are full and no write response is waiting. At that edge the register is
  updated, both buffers empty, and ``s_axi_bvalid`` rises with the response.
* ``s_axi_arready`` is high while the read buffer is empty and the slave is
  out of reset. A read is performed at the first edge at which the buffer is
  full and no read response is waiting. At that edge ``s_axi_rdata`` samples
  the register, and ``s_axi_rvalid`` rises.
* A write response or read data stays until its ready input is high. A
  response that is taken at an edge still counts as waiting at that edge,
  so the next write or read is performed one edge later.

3.2 Responses
-------------

A read or write of a mapped address gives OKAY. Any other address, including
a write to a read-only register and a coefficient beyond ``EQ_TAPS``, gives
SLVERR. A rejected write changes nothing, and a rejected read returns zero.
Byte lanes whose strobe is clear are not written. A register bit that a
strobed lane does not cover keeps its value.

4. Register Map
===============

The registers are listed below with byte offsets and reset values at
``EQ_TAPS`` = 14. Fields are read as written except where noted. Bits that
no field covers read as zero.

=========  ===================  ======  ===================================================  ==============
Offset     Register             Access  Fields                                               Reset
=========  ===================  ======  ===================================================  ==============
``0x000``  ``ID``               RO      ``[31:16]`` 0x5243, ``[15:8]`` EQ_TAPS,              ``0x52430E02``,
                                        ``[7:0]`` revision (see below)                       ``0x52430E03``
                                                                                             in release 1.3,
                                                                                             ``0x52430E04``
                                                                                             in release 1.4
``0x004``  ``CTRL``             RW      ``[0]`` restart (write 1, reads 0),                  ``0x00000000``
                                        ``[1]`` loop_enable,
                                        ``[2]`` clear_status (write 1, reads 0)
``0x008``  ``SLICER``           RW      ``[6:0]`` threshold                                  ``0x00000010``
``0x00C``  ``GAINS``            RW      ``[3:0]`` kp, ``[11:8]`` ki                          ``0x0000020A``
``0x010``  ``SEED``             RW      ``[14:0]`` descrambler seed                          ``0x00007FFF``
``0x014``  ``SYNC``             RW      ``[15:0]`` mark, first bit in bit 15,                ``0x00000000``
                                        ``[19:16]`` skip (release 1.1 on)
``0x020``  ``STATUS``           RO      ``[0]`` eq_saturated, ``[1]`` freq_saturated,        ``0x00000000``
                                        ``[2]`` sync_found (release 1.3 on)
``0x024``  ``FREQ``             RO      ``[31:0]`` frequency register, sign-extended         ``0x00000000``
``0x028``  ``PAIRS``            RO      ``[31:0]`` accepted pairs, wrapping                  ``0x00000000``
``0x040``  ``COEF0`` ..         RW      ``[7:0]`` coefficient ``i`` at ``0x040 + 4i``,       ``COEF0``
           ``COEF13``                   ``i`` below ``EQ_TAPS``                              ``0x40``, else 0
``0x080``  ``REF0`` ..          RW      ``[7:0]`` reference level ``i`` at ``0x080 + 4i``    ``0x00000000``
           ``REF31``
=========  ===================  ======  ===================================================  ==============

``SYNC.skip`` is the number of bits from the restart tag on that carry
samples from before the tagged pair and take no part in the sync-mark search
(specification, section 7.2). Firmware sets it to the larger of the main
tap's index in the previous read and in the new read. It was added in release 1.1. In release 1.0 bits 19 to 16 of ``SYNC``
read as zero and writes to them have no effect.

``STATUS``, ``FREQ`` and ``PAIRS`` are core-clock registers, reset by
``rst_n``. The sticky flags of ``STATUS`` are set by the events that the
specification names and cleared by a write of ``CTRL.clear_status``. A flag
set and cleared in the same cycle stays set.

``STATUS.sync_found`` is set when the sync-mark search finds the mark, and
stays set until it is cleared or the core is reset. A new restart does not
clear it, so firmware clears the status before each read. It was added in
release 1.3, which is the 1.0 GHz grade corrected in its metal layers
(specification, section 14). In releases 1.0 to 1.2, and in the 850 MHz
grade, the bit reads as zero.

``ID[7:0]`` is the revision of the register map. The table below gives its
value in each release, so that firmware can tell whether ``sync_found`` is
there. Release 1.4 is revision B of the 1.0 GHz grade, a new layout of the
release 1.3 function (specification, section 15), and its registers are
those of release 1.3. Release 1.5 is revision B with its power recovered
(specification, section 16). Its registers, and every value that they
read, are those of release 1.4, and ``ID[7:0]`` stays 4, because the 1.4
layout of revision B was never handed off. Release 1.6 is revision C, the
release 1.5 function in a smaller outline (specification, section 17). Its
registers and values are those of release 1.5, and ``ID[7:0]`` stays 4,
because the function is that of revision B and the two revisions cannot
take the same place on an SoC floorplan, so firmware has no need to tell
them apart.

============================================  ========  ==============
Release                                       Revision  ``STATUS[2]``
============================================  ========  ==============
1.0 and 1.1 (850 MHz), 1.2 (1.0 GHz grade)    2         reads zero
1.3 (1.0 GHz grade, corrected)                3         ``sync_found``
1.4 and 1.5 (1.0 GHz grade, revision B)       4         ``sync_found``
1.6 (1.0 GHz grade, revision C)               4         ``sync_found``
============================================  ========  ==============

5. Requests That Meet
=====================

The outcome of every case in which requests meet on one register or resource
is stated below.

========================================  ======================================================
Case                                      Outcome
========================================  ======================================================
Read and write of one register performed  The read returns the value before the write.
at the same edge
Write address before write data, or the   Both are accepted; the write is performed once both
reverse                                   are held.
Back-to-back writes                       Performed in order, one per response. A second
                                          address and data are accepted while the first
                                          response waits, and performed after it is taken.
Read after a write's response             Returns the written value.
Write while a copy loads                  The copy loads on every core edge of the ``axi_clk``
                                          cycle after each write, so it always ends with the
                                          last value written.
Configuration changed while samples       Each stage uses its copy in the cycle stated in the
stream                                    specification; pairs in flight see the new value from
                                          that stage on.
Unmapped address, read-only register      SLVERR, no change, read data zero.
Write during a core reset                 Performed normally. The copies load, since they are
                                          not reset by ``rst_n``.
Status read during a core reset           Returns the reset values.
AXI reset during a transfer               Outputs drop in the cycle after ``axi_rst_n`` is
                                          sampled low; a write already performed stays until the
                                          registers reach their defaults; the transfer is lost.
First access after an AXI reset           Ready rises in the second ``axi_clk`` cycle with
                                          ``axi_rst_n`` high; an access presented earlier waits.
First pair after a core reset             Accepted from the second cycle with ``rst_n`` high.
Restart written while pairs stream        The first pair accepted at the port in or after the
or while bits of a read are in flight     cycle after the write carries the restart. Bits of
                                          pairs before it are treated as before the restart.
Restart written again before the tagged   The later tag starts a new search for the mark.
bits reach the descrambler
Mark and data in one pair                 A match on the earlier bit makes the later bit the
                                          first data bit, descrambled from ``SEED``.
Read starting after a gap of one cycle    The detector starts the new read from equal path
                                          metrics, and the previous read's bits are decoded from
                                          its own best state.
AXI reset of a single ``axi_clk`` cycle   The registers take their defaults at the next
                                          ``axi_clk`` edge, the first at which the registered
                                          reset is low, and the copies load them in the
                                          following ``axi_clk`` cycle.
========================================  ======================================================
