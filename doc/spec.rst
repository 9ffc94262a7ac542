.. ==========================================================================
.. spec.rst: read-channel detector specification
.. ==========================================================================

==========================================
rcd Read-Channel Detector: Specification
==========================================

1. Design
=========

The read-channel detector ``rcd`` takes two 6-bit ADC samples per core clock
from the analog front end, equalizes them, recovers the sample timing, detects
the recorded bits with a 16-state radix-4 Viterbi detector, descrambles them
and delivers two NRZ bits per core clock to the sector formatter. Firmware
programs it over an AXI4-Lite slave. The block is hardened flat in ASAP7 at
850 MHz, with four ``fakeram_32x46`` single-port SRAMs for the path memory.

The units below form the data path from the west edge to the east edge.
Section 11 gives the size of the synthesized block.

===============  ==============  ===============================================
Unit             Module          Function
===============  ==============  ===============================================
ADC input        ``rcd_adc_in``  port registers, valid qualification, core reset
Equalizer        ``rcd_eq``      transposed FIR, two-way parallel
Timing recovery  ``rcd_tr``      slicer, Mueller-Muller detector, loop filter
Branch metrics   ``rcd_bmu``     64 clipped squared errors
Detector         ``rcd_acs``     16 compare-select-add units, best state
Path memory      ``rcd_pm``      four SRAM banks, traceback, output LIFO
Descrambler      ``rcd_descr``   additive descrambler, NRZ port registers
AXI slave        ``rcd_axi``     AXI4-Lite protocol, AXI reset
Register file    ``rcd_csr``     configuration and status registers
SRAM bank        ``rcd_ram``     wrapper of one ``fakeram_32x46``
Clock gate       ``rcd_cg``      wrapper of the ASAP7 integrated clock gate
===============  ==============  ===============================================

The equalizer length is the parameter ``EQ_TAPS`` of ``rcd``. It is 14, and
any value from 10 to 14 gives the same throughput and latencies.

2. Numbers and Notation
=======================

Samples and equalizer outputs are two's-complement integers. Sample ``n`` of
the stream is ``x[n]``, and the pair presented in one clock is
``x[2k]`` on ``adc_data0`` and ``x[2k+1]`` on ``adc_data1``. Only pairs
presented with ``adc_valid`` high enter the stream, so ``k`` counts valid
pairs. Recorded bits ``b[n]`` take the values 0 and 1, one per sample.

A read is a run of pairs accepted in consecutive cycles. A pair accepted in
the cycle after one without an accepted pair starts a read, and so does the
first pair accepted after a core reset. ``adc_valid`` therefore has no gaps
within a read, and a gap always ends one. Section 3.3 gives the pairs that
must follow the last wanted pair of a read.

Clock cycle ``t`` is the core clock period that ends with rising edge
``t + 1``. A value "in cycle ``t``" is the value that a register holds after
edge ``t``. Latencies count from the cycle in which a pair is on ``adc_data``
to the cycle in which a result on an output port first depends on it.

3. Equalizer
============

3.1 Function
------------

With coefficients ``c[i]`` for ``i = 0 .. EQ_TAPS-1`` (signed 8-bit, six
fraction bits), the equalizer computes for every sample

.. code-block:: text

   acc[n] = sum over i of c[i] * x[n-i]
   y[n]   = clamp(floor((acc[n] + 32) / 64), -128, 127)

The sum is exact. With 14 taps its magnitude stays below 14 x 4,096 =
57,344, so 17 bits hold it. The division by 64 with 32 added first is
rounding half up. ``y[n]`` is the 8-bit equalized sample. Samples before the
first valid pair after a core reset count as zero.

3.2 Structure and pipeline
--------------------------

The filter is a transposed FIR in two phases. Each tap register adds the
current pair's partial products for its tap to the carry-save pair that it
receives from its neighbour, so that products and accumulation share one
stage. The tap chain and the output stage advance only on a valid pair and
hold through gaps, so ``y`` is a function of the valid samples alone.

Each sample is multiplied by the coefficients held in the equalizer's copy in
the cycle in which it is in the ADC input register. After a coefficient
write, the outputs of the next ``EQ_TAPS/2`` pairs therefore mix old and new
coefficients exactly as the transposed form does, and the reference model
does the same.

The pipeline is: ADC input register (cycle ``c+1`` for a pair on the port in
cycle ``c``), tap chain (``c+2``), round and saturate (``c+3``). A saturated
output of a valid pair sets the sticky flag ``STATUS.eq_saturated``.

3.3 Main tap
------------

Latencies in this document count with the main tap at index 0. A main tap at
index ``m`` delays the data by ``m`` samples, so the output that carries
pair ``k`` is formed when pair ``k + h`` arrives, with ``h = ceil(m/2)``.
Within a read, which has no gaps, this adds ``h`` clocks to the NRZ latency
of every bit. The NRZ bound of 144 clocks holds for main taps up to index 8,
and the phase bound of 12 clocks for main taps up to index 10.

The tap chain holds through the gap after a read, so the outputs that carry
the read's last ``m`` samples are formed only with the next read's first
``h`` pairs, and leave as that read's first ``m`` bits. A read must therefore
continue for at least ``h`` pairs after its last wanted pair. The bits of
those trailing pairs are not wanted, and the next read's first ``m`` bits
are not its own.

4. Timing Recovery
==================

4.1 Slicer and timing-error detector
------------------------------------

Each equalized sample is sliced to a ternary decision against the threshold
``T`` (``SLICER.threshold``, 0 to 127):

.. code-block:: text

   a(y) = +1 if y > T,  -1 if y < -T,  0 otherwise

For valid pair ``k`` the Mueller-Muller error over both samples is

.. code-block:: text

   e[k] = y[2k]*a(y[2k-1]) - y[2k-1]*a(y[2k])
        + y[2k+1]*a(y[2k]) - y[2k]*a(y[2k+1])

where ``y[2k-1]`` and its decision come from the previous valid pair, and
are zero after a core reset. ``e`` lies in -512 to 512 and is held in 11 bits.
Each decision uses the threshold that the copy held when its sample was
sliced.

4.2 Loop filter and phase code
------------------------------

The second-order loop filter has a 24-bit signed frequency register ``F`` and
a 24-bit phase accumulator ``P``, both zero after a core reset. With
``LOOP_ENABLE`` clear, ``e`` is taken as zero. For each valid pair, in order:

.. code-block:: text

   u    = e[k] if CTRL.loop_enable else 0
   F'   = F + u * 2^ki        saturated to -2^23 .. 2^23-1
   P'   = (P + F' + u * 2^kp) mod 2^24
   phase_code = P'[23:17]

``kp`` and ``ki`` are the 4-bit fields of ``GAINS``. An update of ``F``
that is clamped sets the sticky flag ``STATUS.freq_saturated``, and so does
an equalizer output that is clamped for ``STATUS.eq_saturated``. ``F`` is readable as ``FREQ``.

4.3 Pipeline and latency
------------------------

The stages below give the sample-to-phase latency. Every stage advances only
on a valid pair, and ``phase_code`` holds between pairs.

.. code-block:: text

   cycle c+1  ADC input register
   cycle c+2  tap chain
   cycle c+3  round and saturate (y); threshold read here
   cycle c+4  slicer register (y delayed, a(y))
   cycle c+5  error register (e); kp, ki and loop_enable read here
   cycle c+6  frequency register F and proportional term
   cycle c+7  phase register P, driving phase_code

The sample-to-phase latency is 7 clocks, against the bound of 12.

5. Branch Metrics and Detector
==============================

5.1 Target and states
---------------------

The 32 reference levels ``r[0 .. 31]`` (signed 8-bit) are the noiseless
equalized samples for each 5-bit pattern ``i = b[n-4]b[n-3]b[n-2]b[n-1]b[n]``,
oldest bit in the most significant position. The detector state after pair
``k`` is ``t = b[2k-2]b[2k-1]b[2k]b[2k+1]``, newest bit in bit 0.

A state ``t`` has four predecessors ``s = 4p + (t >> 2)`` for ``p = 0 .. 3``.
On the branch from ``s`` to ``t`` the two samples of the pair see the
patterns

.. code-block:: text

   i0 = 8p + (t >> 1)           for y[2k]
   i1 = 16(p & 1) + t           for y[2k+1]

5.2 Branch metric unit
----------------------

For each of the two samples and each reference level the unit registers the
clipped squared error (cycle ``c+4``):

.. code-block:: text

   q0[i] = min((y[2k]   - r[i])^2, 63)
   q1[i] = min((y[2k+1] - r[i])^2, 63)

The reference levels are those in the copy in cycle ``c+3``. The radix-4
branch metric of a branch is ``q0[i0] + q1[i1]``, 0 to 126.

5.3 Compare-select-add
----------------------

Each state ``t`` has four candidate registers ``C[t][p]``, 10 bits each,
all zero after a core reset. On every valid step the detector computes from
the current candidates:

.. code-block:: text

   M[t] = the smallest of C[t][0..3]          (path metric of state t)
   d[t] = the smallest p with C[t][p] = M[t]  (2-bit decision)

and loads every candidate with the metric of its predecessor plus the branch
metric of the new step:

.. code-block:: text

   C[t][p] = M[4p + (t >> 2)] + q0[i0] + q1[i1]     (mod 1024)

Comparisons are modulo 1024: ``a`` is less than ``b`` when bit 9 of
``(a - b) mod 1024`` is 1. Any state reaches any other in two steps, so the
metrics spread by at most 2 x 126 = 252 and candidates by at most 378, below
the 512 at which the modulo comparison would fail. Ties select the lowest
``p``.

A read's first step starts from equal path metrics: every ``M`` is taken as
0, so its candidates are the branch metrics alone. The samples of one read
thus never weigh the paths of the read before it.

The candidate registers load in the cycle after the branch metrics of a
valid step are registered (``c+5``). The decision word
and the metrics ``M`` are registered one cycle later (``c+6``), only when the
candidates loaded in the previous cycle, so the decisions of each step are
taken exactly once. The decision word holds ``d[t]`` in bits ``2t+1:2t``.

5.4 Best state
--------------

A two-stage comparison outside the loop finds for each valid step the state
with the smallest metric ``M`` (ties to the lowest state number). It is ready
two cycles after the decision word (``c+8``).

6. Path Memory
==============

6.1 Banks and rotation
----------------------

A free-running 7-bit clock counter, zero in the first cycle after a core
reset ends, divides time into phases of 32 clocks. In every cycle outside
reset the decision word of that cycle, valid or not, is written to bank
``(phase mod 4)`` at address ``(counter mod 32)``. A pair on the port in
cycle ``c`` has its word written in cycle ``c+6``. The SRAM word is laid out
as follows.

=========  ===================================================================
Bits       Content
=========  ===================================================================
``31:0``   decisions, ``d[t]`` in bits ``2t+1:2t``
``32``     valid: the word holds a step
``33``     read start: the step is a read's first
``37:34``  saved state: at a read start, the best state of the newest valid
           step before it since the core reset (0 if there is none), else 0
``38``     restart tag of the step's pair (section 7.1)
``45:39``  zero
=========  ===================================================================

In phase ``n`` the four banks have these roles:

======================  ===================================================
Bank                    Role in phase ``n``
======================  ===================================================
``n mod 4``             written, one word each clock
``(n-1) mod 4``         pre-traceback, words 31 down to 0
``(n-2) mod 4``         held
``(n-3) mod 4``         decoded, words 31 down to 0
======================  ===================================================

Every bank makes at most one access per clock.

6.2 Traceback
-------------

One traceback step from state ``t`` through a valid word ``w`` gives the
predecessor ``4 d_w[t] + (t >> 2)``, and the bits of that step are
``t[1]`` (earlier) and ``t[0]`` (later). Through a valid word with the
read-start flag set, the bits are taken the same way, but the predecessor is
the saved state of the word. The traceback thus leaves a read at its first
step for the best state of the read before it, and a read's last bits are
decoded from that read's own best path, whatever the next read holds. A word
whose valid flag is clear is skipped: the state is unchanged and the step yields no bits. A flag per bank,
cleared by a core reset and set when the bank's write phase ends, marks every
word of a bank that has not been written since reset as invalid, because the
SRAM keeps its contents through a reset.

The pre-traceback of phase ``n`` starts from the best state of the newest
valid step among all words written before phase ``n`` began, or from state 0
if there is none since reset. It traces bank ``(n-1) mod 4`` from word 31 to
word 0. The state that it reaches is the start state for decoding that
bank's predecessor, ``(n-2) mod 4``, in phase ``n+1``. Decoding traces its
bank the same way and writes one LIFO entry per word, newest first: the two
bits, a valid flag and the restart tag, or cleared flags for a skipped
word.

Each decoded bit is thus traced back over at least 32 and at most 64 steps
of clocks.

6.3 LIFO and latency
--------------------

The LIFO has 32 entries of four bits. It is written in alternate directions
in alternate phases, and each entry is read in the cycle in which it is
overwritten, so the entries of one phase leave in the order of their clocks
during the next. A skipped word leaves an entry with valid clear, so each bit
keeps its clock position. The bits of a pair on the port in cycle ``c``
reach the descrambler in cycle ``c + 139`` and are on ``nrz_data`` in cycle
``c + 140``, whatever the pair's position in a bank.

=============================================  ===========  ===========
Segment                                        Phase code   NRZ bit
=============================================  ===========  ===========
ADC port register                              1            1
Equalizer                                      2            2
Slicer and Mueller-Muller error                2
Loop filter and phase register                 2
Branch metrics                                                1
Candidate and decision registers                              2
Decision word to SRAM write                                   1
Four banks of 32 clocks and read alignment                    132
Descrambler and NRZ register                                  1
Total (bound)                                  7 (12)       140 (144)
=============================================  ===========  ===========

7. Descrambler
==============

A sector is read as a preamble, on which the timing loop locks, a sync mark
and the scrambled data. The descrambler passes the preamble and the sync mark
unchanged and adds the PRBS15 sequence to the data from the bit after the
mark on. ``nrz_data[0]`` is the earlier bit of a pair, and ``nrz_data`` is
zero in every cycle in which ``nrz_valid`` is low.

7.1 Restart
-----------

A restart is pending after a core reset and again after a write of
``CTRL.restart`` (section 8). The first pair accepted at the ADC port while
a restart is pending carries the restart tag and clears it. The tag stays
with the pair's detection step through the path memory (section 6) and
reaches the descrambler with the bits of that step. Bits of an earlier read
that are still in the path memory when the restart is written are thus
treated as before it. A restart pulse in the cycle in which a pending restart
tags a pair leaves a new restart pending, which tags the next accepted pair.

With a main tap at index ``m``, the first ``m`` bits from the tag on carry
samples that arrived before the tagged pair (section 3.3). They are the
previous read's last bits, or bits of the same read after a restart in
mid-read. The field ``SYNC.skip`` (section 7.2) tells the search how many
such bits to leave out.

7.2 Sync-mark search
--------------------

From the tagged bits on, the descrambler searches the bit stream for the
16-bit mark ``SYNC.mark``, whose bit 15 is the mark's first bit. The bits
from the tag on are numbered from 0, the earlier bit of the tagged step
being bit 0. The first ``skip`` bits (the value of ``SYNC.skip``, 0 to 15)
are not the read's own. They leave unchanged and take no part in a match.

After bit ``j`` the descrambler compares bits ``j-15`` to ``j`` with the
mark. A match counts only when ``j >= 15 + skip``, so it holds 16 of the
read's own bits, and it can end on either bit of a pair. The comparison
after bit ``j`` uses the mark and the value of ``skip`` that the copy holds
in the cycle in which bit ``j`` reaches the descrambler. For a write
performed at edge ``E`` that is the new value from cycle ``E+1`` on (section
8), and bits compared before are not compared again. A match after the field
is lowered in mid-search can therefore hold bits that the old value left
out. Every bit up to and including the one that completes the match leaves
unchanged. The next bit is the sector's first data bit, and the search ends
until the next tag. A new tag that arrives while data is descrambled starts
a new search.

``SYNC.skip`` resets to 0, which gives the search of release 1.0, in which
a match could hold foreign bits. Each product in the tap chain keeps the
coefficient that was in place when its sample arrived, so after a change of
the main tap the old tap's products still reach the new read's first bits.
Firmware therefore sets ``skip`` to the larger of the main tap's index in
the previous read and in the new read (after a core reset, the new read's
index). After the main tap moves down by ``d``, the read's own first ``d``
bits are lost, because their samples mix the old tap's products with the
new tap's. After any change of the main tap the detector may also decide
the first bits from ``skip`` on wrongly, so the mark must follow at least
one preamble bit from bit ``skip`` on. In the reference model only bit
``skip`` itself was wrong, across every pair of main taps from 0 to 8 (run
r41). Firmware writes the field after the previous read's mark has passed
the descrambler and before the restart, because the search of the previous
read uses the value that the copy holds when its bits arrive.

7.3 Sequence
------------

With the 15-bit state ``s``, each data bit, earlier bit first, is processed
as

.. code-block:: text

   f     = s[14] xor s[13]
   out   = in xor f
   s     = {s[13:0], f}

The sector's first data bit is processed from ``s = SEED``, whichever bit of
its pair it is, with the seed that the copy holds in the cycle in which that
bit reaches the descrambler. The state advances one step per data bit, and holds through
gaps and while the descrambler searches.

8. Configuration
================

The register file (Interface, section 4) runs on ``axi_clk`` at the east
end. Each datapath unit keeps a core-clock copy of the registers it reads,
placed with its logic. A copy is loaded, behind a clock gate, on every core
edge during the ``axi_clk`` cycle that follows a write to its group or the
AXI reset, so it holds the new value from the core cycle after the write.
Only copies feed the datapath. The groups and the cycle in which each is read
are listed below, for a pair on the port in cycle ``c``.

==============  ===============================  ==============================
Group           Registers                        Read in cycle
==============  ===============================  ==============================
equalizer       ``COEF0`` .. ``COEF13``          ``c+1``
branch metrics  ``REF0`` .. ``REF31``            ``c+3``
slicer          ``SLICER``                       ``c+3``
loop filter     ``GAINS``, ``CTRL.loop_enable``  ``c+5``
descrambler     ``SEED``, ``SYNC``               at the descrambler (``c+139``)
==============  ===============================  ==============================

For a write performed at edge ``E`` the register holds the new value in
cycle ``E`` and the copies hold it from cycle ``E+1``. A write of
``CTRL.restart`` or ``CTRL.clear_status`` gives a single-cycle pulse in the
core domain in cycle ``E``. The restart is then pending from cycle ``E+1``,
so the first pair accepted on the port in cycle ``E+1`` or later carries the
restart tag (section 7.1). The sticky flags are clear in cycle ``E+1`` unless an event in
cycle ``E`` sets them again.

The status registers follow the pipeline. For a pair on the port in cycle
``c``, ``PAIRS`` counts it from cycle ``c+2``, a saturated equalizer output
sets ``eq_saturated`` from cycle ``c+4``, and a clamped update of ``F`` sets
``freq_saturated`` from cycle ``c+7``. ``FREQ`` returns ``F`` as it is at the
edge at which the read is performed.

9. Clocks, Resets and Modes
===========================

9.1 Clocks
----------

Two clocks enter the block and are timed as one synchronous family.

===========  ==========  =========  ==========================================
Clock        Frequency   Period     Source
===========  ==========  =========  ==========================================
``clk``      850 MHz     1,176 ps   core clock, west edge
``axi_clk``  425 MHz     2,352 ps   core clock divided by 2, rising edges aligned
===========  ==========  =========  ==========================================

No path crosses between unrelated clocks, and there is no synchronizer. Paths
between the clocks are timed over one core period.

9.2 Resets
----------

Both resets are synchronous and active low, and each is registered once in
its own domain. A reset of one domain alone leaves the other running.

``rst_n`` resets the valid flags, the timing loop, the candidates and the
decision word, the clock counter and bank flags, the LIFO flags, the pending
restart (which it sets), the descrambler's search (which it starts), the
status counters and the sticky flags. The descrambler's sequence register is
not reset, because every data bit follows a mark that loads the seed. The
core is in reset in every cycle in which the registered ``rst_n`` is low, that is in the cycle after ``rst_n`` is low.
A pair is accepted in a cycle in which ``adc_valid`` is high and the core is
not in reset, so the first pair accepted after a reset can be presented in
the second cycle with ``rst_n`` high. In every cycle in which the core is in
reset ``nrz_valid`` is low, ``nrz_data`` and ``phase_code`` are 0, and a
status read returns the reset values. The configuration keeps its values.

``axi_rst_n`` resets the AXI slave and the configuration registers. While the
registered ``axi_rst_n`` is low every ready and valid output of the slave is
low. The registers take their defaults at every ``axi_clk`` edge at which the
registered reset is low. The load strobes of the copies are registered, so
the copies load on both core edges of each ``axi_clk`` cycle that follows
such an edge, and hold the defaults from the next core cycle. This holds
also for an AXI reset of a single ``axi_clk`` cycle, whose copies load in
the cycle after the reset has ended. A transfer in progress when the AXI
reset starts is abandoned.

Every clock gate in front of registers with a reset value is also enabled
while its domain is in reset.

9.3 Modes
---------

The block has two modes, with the constraints in ``constraints/``.

=========  ====================  ===============================================
Mode       Constraints           Clocks and case analysis
=========  ====================  ===============================================
``func``   ``rcd_func.sdc``      ``clk`` 1,176 ps, ``axi_clk`` 2,352 ps, ``scan_en`` = 0
``shift``  ``rcd_shift.sdc``     both clocks 10 ns, ``scan_en`` timed as an input
=========  ====================  ===============================================

10. Clock Gating and Scan
=========================

Clock gates (``ICGx1_ASAP7_75t_R`` behind ``rcd_cg``, test enable on
``scan_en``) gate each pipeline stage by its valid flag, each configuration
copy by its load strobe and each AXI register by its write strobe. The one
exception is ``SYNC.skip``, added in release 1.1 (section 12), which holds
its value by a multiplexer on the free-running ``axi_clk``, because the
change adds no clock gate to the routed block. In revision B of release
1.5 each SRAM bank has a gate of its own, which the tree stage sizes to
``ICGx5_ASAP7_75t_R`` to drive the SRAM clock pin (section 16.3). Every flop
is a scan flop in 8 chains. Chains 0 to 6 hold the ``clk`` flops, balanced by
length, and chain 7 the ``axi_clk`` flops, so that no chain crosses domains.
Chains run from ``scan_in`` on the west edge to ``scan_out`` on the east edge
and are stitched by placement. The RTL has the scan ports, with ``scan_out``
tied low until insertion.

11. Size and Floorplan
======================

11.1 Size
---------

The planned size is the count of the synthesized netlist at 14 taps, the
top of the accepted range, which comes nearest the first estimate of 48,000
cells. The estimate assumed simpler cells than the kit's full adders and
compound gates, and the Booth-coded tap products are smaller than plain
array multipliers. Nothing is added to reach a size.

The figures of the synthesized netlist are listed below. Cells are its
standard cells without the four SRAMs, as sign-off counts them (its figure
``synth_cells``, 17,689 in r15 at the second freeze), and area is the
standard-cell area from the cells' LEF. The RTL was first frozen at 14 taps. The second review's cases R11, R12 and R14 (Design
Review, section 3) then changed the architecture, and the RTL was frozen
again after those changes. The outline follows from the second freeze.

==============================  ============  ============  ============
Figure                          12 taps       14 taps,      14 taps,
                                              first freeze  freeze
==============================  ============  ============  ============
Cells                           16,318        17,338        17,689
Registers                       2,896         2,985         3,081
Standard-cell area (um2)        2,347         2,486         2,541
==============================  ============  ============  ============

11.2 Outline
------------

The outline follows from the synthesized area. The core holds the standard
cells and the four SRAMs (4 x 6.08 x 11.2 = 272 um2) at 54% utilization,
which gives a core of (2,541 + 272) / 0.54 = 5,209 um2. The die is five
times as wide as it is tall, and the core lies inside it with a margin of
one row pair (1.08 um) on every side. With the core height rounded up to
whole rows of 0.27 um, this gives the outline below.

=================  =====================  ===========
Item               Size (um)              Area (um2)
=================  =====================  ===========
Die                168.75 x 33.75         5,695.3
Core               166.59 x 31.59         5,262.6
=================  =====================  ===========

The start utilization of the core is 53.5%. Scan flops, the clock trees and
timing repair raise it to about 62% after the clock tree.

11.3 Regions and macros
-----------------------

The regions follow the data flow from west to east: the ADC port registers
and the phase code at the west edge, the equalizer with the timing loop
beside its output, the branch metrics, the detector as a compact block across
the full height, the SRAM cluster with the traceback units, the descrambler
and NRZ registers, and the AXI slave with the register file at the east
edge.

The four SRAMs form a 2 x 2 cluster around a vertical channel 14 um wide.
The west pair is mirrored (``MY``) so that every SRAM's pins, which are on
its left edge, face the channel, where the bank multiplexers and traceback
logic are placed. Each macro has a 2 um halo, and the stacked macros are
2 um apart, so the macros span 24.4 um and are centred in the core's
height. About 1.6 um of tapped rows remain between each halo and the core
edge.

11.4 Register copies
--------------------

No datapath or configuration register may drive more than 16 sinks after
placement, counted through buffers and inverters. The placement stage
copies every register above that count once global placement has placed
its loads: the loads are split into location clusters of at most 16, and
each cluster gets its own copy with the same data, clock and scan-enable
nets, placed at the cluster's centre. After the second review's changes 166
registers get 265 copies, mostly the ADC input registers, whose bits drive
the Booth digits of every tap, the equalizer outputs, which reach 64
subtractors, and the coefficient copies. The copies join the scan chains
like any other flop.

A copy of a register without a reset equals its original only from their
first common load, which for the configuration copies is the AXI reset and
for data registers the first valid pair through them. The equivalence proof
of the placed and routed netlists therefore assumes copies that power up
equal to their originals. The gate-level testbench runs from random starts
cover the netlist without that assumption.

11.5 Pins and layers
--------------------

Signal pins are on the short edges only, 31 on the west edge and 119 on the
east edge, on M4 and M6. Signals and clocks route on M1 to M7. M8 and M9
carry power only.

11.6 Power grid
---------------

The grid has M1 and M2 rails along the rows, M5 and M6 straps at a 5.4 um
pitch over the cells, M5 straps at a 1.92 um pitch over each SRAM joining its
M4 supply bars, and a mesh of M8 straps at a 5.4 um pitch for each net and
M9 straps at a 21.6 um pitch. The M9 straps are the block's ``VDD`` and
``VSS`` pins. M7 holds no power straps, so the M5 straps reach M8 through
stacked vias of at most eight rows of cuts, which keeps the M6 landing pad
within its 640 nm width rule. The SRAM straps reach M8 directly above each
macro, so an SRAM's current does not run along the thin M6 straps around
its halo. On the workload at SS the static drop is 1.23% on ``VDD`` and
1.39% on ``VSS`` (r15), which leaves 1.6% of the 3% budget to the levels
above the block. Static IR drop must stay within 3% of the supply on each
rail, with 1.2 mW for each SRAM. SLVT cells are at most 25% of the cells.

11.7 Spare cells
----------------

Spare cells allow a logic fault found after tape-out to be corrected by a
change of the metal and via layers alone. They are placed in groups in
every region of the data flow, after detailed placement of the block's own
cells, so that a correction finds a gate within a short wire of the logic
that it changes.

The spare area is 1% of the placed cell area (3,158 um2 in r10), or about
32 um2. Every group contains the cells below, 12 cells in 1.02 um2. The mix
covers most gate-level corrections: an inversion, a two-input function of
either polarity, a term added to a signal or masked out of it, a
multiplexer and a buffer for a net that a correction lengthens. The kit has
no two-input multiplexer cell, so the AO22 of a group with one of its
inverters on the select forms one.

================  =====  ===========  ==============
Cell              Count  Area (um2)   Inputs tied to
================  =====  ===========  ==============
``INVx2``         2      0.117        TIELO
``NAND2x1``       2      0.175        TIEHI
``NOR2x1``        2      0.175        TIELO
``AOI21x1``       1      0.117        TIEHI
``OAI21x1``       1      0.117        TIELO
``AO22x1``        1      0.131        TIELO
``BUFx4``         1      0.102        TIELO
``TIEHIx1``       1      0.044        none
``TIELOx1``       1      0.044        none
Group             12     1.021
================  =====  ===========  ==============

Each group has its own tie cells, so that a tie net stays short and a
correction that needs a constant finds both levels in the group. The
outputs of the spare gates are open.

The two regions with the fewest registers get the minimum of two groups
each. The other 28 groups are shared out among the remaining regions in
proportion to their registers, by largest remainder. A region is the area
covered by the placed registers of its units (register copies excluded),
and its groups are anchored at evenly spaced registers in west-to-east
order. The shares are given in the table below, with the registers of the
placed layout of commit ``917eab6``.

===========================  ========================  =========  ======
Region                       Units                     Registers  Groups
===========================  ========================  =========  ======
Equalizer and timing loop    ADC input, equalizer,     758        8
                             timing recovery
Branch metrics               branch metrics            642        6
Detector                     detector                  890        9
Path memory                  path memory               186        2
Descrambler                  descrambler               70         2
AXI slave and register file  AXI slave, register file  535        5
Total                                                  3,081      32
===========================  ========================  =========  ======

The 32 groups hold 384 cells and 32.7 um2, 1.03% of the placed cell area.
The logic spares and their tie cells are marked ``dont_touch``, so that the
clock tree, repair and routing stages keep them as placed and wired.

The whole sign-off of r15 (commit ``32212f7``) passed with the spare cells
in place, as did the project's own checks and the equivalence proof of the
routed netlist.

Spare flip-flops are left out. A first build had 24 groups, each with one
scan-less flop (``DFFHQNx1``, data and clock tied low) besides the cells
above. Sign-off's structure, equivalence, RTL, placement, routing, LVS, DRC,
gate-level simulation and timing checks accepted them on its routed layout
(commit ``e76c9db``, r14), but the scan shift check rejected each of the 24
flops as having no scan input. Every flop of the block is a scan flop in one
of the 8 chains (section 10), and a spare flop put to use by a correction
would hold state outside them. The check is therefore kept as it is, and
the groups hold combinational cells only. A correction that needs a
register must take one from the chains' own logic or be made in the base
layers. Spare scan flops stitched into the chains and clocked by the tree
were not tried.

12. Release 1.1 Change
======================

Release 1.1 adds ``SYNC.skip`` (section 7.2). It is made as an engineering
change on the routed database of release 1.0, whose RTL, constraints and
flow scripts stay unchanged, so that the build still makes the 1.0 layout.
The RTL and testbench changes are a patch applied to a copy of the 1.0
sources.

12.1 Logic
----------

The field is bits 19 to 16 of ``SYNC``, written with byte lane 2. The
change touches three units and adds 13 flops.

=================  ====================================================  =====
Unit               Change                                                Flops
=================  ====================================================  =====
AXI slave          Write data bits 19 to 16 and strobe 2, held with the  5
                   two low lanes behind the same gate
Register file      ``SYNC.skip`` register, reset to 0, held by a         4
                   multiplexer on ``axi_clk``. ``load_descr`` is also
                   set by a write of lane 2 of ``SYNC``, and reads of
                   ``SYNC`` return the field in bits 19 to 16
Descrambler        Copy of ``SYNC.skip`` behind the gate of the seed     4
                   and mark copy. The count of pairs since the tag
                   saturates at 15 instead of 8, and the match
                   qualifiers compare it with ``15 + skip``
=================  ====================================================  =====

Let ``n`` be the number of pairs that reached the descrambler from the
tagged pair on and before the current pair, so that ``n`` is 0 for the
tagged pair itself. The earlier bit of the current pair is then bit ``2n``
and the later bit is bit ``2n+1``. The match on the earlier bit is qualified
by ``2n >= 15 + skip`` and the one on the later bit by ``2n + 1 >= 15 +
skip``. At ``skip`` = 15 both need ``n`` = 15, so a 4-bit count that
saturates at 15 is enough. At ``skip`` = 0 the qualifiers reduce to ``n >=
8`` and ``n >= 7``, the conditions of release 1.0.

Latencies, throughput, the port list, the pin order and the outline are
those of release 1.0. The upper write data and strobe inputs, which 1.0
left unread, now feed the AXI slave's write data registers.

12.2 Layout change
------------------

The patched RTL is synthesized with the 1.0 synthesis script. Each register
and clock-gate enable of the new netlist whose next-state function differs
from the 1.0 routed netlist, or which is new, has its fan-in cone copied
into the 1.0 database. The copy stops at every net that the 1.0 netlist
already has with the same function, found by random simulation of both
netlists from the register outputs and inputs, so that unchanged logic
is reused. The equivalence proof of the changed netlist against the
patched RTL confirms every match. Gates of the 1.0 netlist that no longer
reach a register or an output are removed.

Each new combinational gate whose function a spare cell of a nearby group
(section 11.7) has is taken from that group and rewired, and only the rest
are new cells. The new flops are scan flops in free sites beside the logic
that they feed. Each is clocked from the leaf net of its group's clock (the
write data gate, the ``axi_clk`` leaf of the load strobes, the seed and mark
copy's gate) and joins the shortest scan chain of its clock domain beside
that chain's nearest flop, which keeps chains 0 to 6 balanced. Every chain
crosses the block from west to east, so each passes near the changed logic.
New cells are legalized with every 1.0 cell locked, the changed nets are
routed again incrementally, and the fill is replaced. Timing and repair use
parasitics extracted by OpenROAD, as sign-off does.

Repair after the change may only insert buffers. It holds the paths that
the change made or rewired to a hold margin of 12 ps at their endpoints,
just above the least hold at FF of the 1.0 layout (11.6 ps), and the new
paths from ``axi_clk`` to ``clk`` to 29 ps, the least hold at FF of the 1.0
paths between the clocks, so that the ``axi_clk`` window of the Integration
notes, section 2, is kept.

The change is signed off by its own configuration with the locked limits
and a frozen table against the 1.0 database. Ports, pins, pin order,
outline, the placement of every 1.0 cell and the clock tree are kept, with
the added flops as new sinks of the clock tree and the removed gates listed
as exceptions.


13. 1.0 GHz Grade
=================

Release 1.2 adds a faster grade of the release 1.1 detector, ``rcd_1g``,
with a core clock of 1.000 ns (2.0 GS/s) and ``axi_clk`` at 2.000 ns. Its
function, latencies in clocks, registers, ports, pin order, outline and
supply pins are those of release 1.1, so that it drops into the same place
on the SoC floorplan. The port budgets stay the same in picoseconds, because
the neighbouring blocks are unchanged. The 850 MHz layouts of releases 1.0
and 1.1 are built and signed off beside it, unchanged.

The grade is laid out anew from the release 1.1 sources by the same stage
scripts as the 850 MHz grade, with its own settings and its own build folder.
The table below lists what differs.

=========================  ======================  ======================
Item                       850 MHz grade           1.0 GHz grade
=========================  ======================  ======================
``clk`` period             1.176 ns                1.000 ns
``axi_clk`` period         2.352 ns                2.000 ns
Synthesis target           1.176 ns                1.000 ns
Flavours in layout         RVT, LVT                RVT, LVT, SLVT
Spare flops                none                    1 a group, 2 in 7 groups
SRAM power for IR drop     1.2 mW                  1.42 mW
Power limit at SS          none                    28.0 mW
=========================  ======================  ======================

13.1 Starting point
-------------------

Two layouts were timed at 1.0 ns to find where the grade starts (r22). The
first is the routed release 1.1 layout as built for 850 MHz. The second is
the grade synthesized at 1.0 ns and laid out with the settings of the
850 MHz grade, with no SLVT cell and no spare flop. Both are timed at SS on
OpenROAD's extraction with the grade's constraints, which carry the
specification's 5% derates, as every timing step of the flow does. The worst setup slack
of each group of paths is given below, with hold at FF of the second
layout. A path belongs to the group of the register that ends it, the SRAM
pins or the ports that start or end it, or the pair of clocks that it
crosses.

==============================  ==============  ==============  ===========
Path group                      1.1 layout,     Grade, 850 MHz  Grade hold
                                setup (ps)      settings,       at FF (ps)
                                                setup (ps)
==============================  ==============  ==============  ===========
Detector loop                   -109.9          84.9            18.7
Branch metrics                  -7.4            75.9            15.5
Equalizer                       -26.5           103.8           18.3
Timing loop                     -72.4           89.0            19.8
Path memory logic               133.1           181.7           19.6
SRAM read                       308.3           321.3           n/a
SRAM write                      487.3           418.1           3.4
ADC and core reset inputs       214.2           185.5           20.4
Phase code outputs              43.5            134.8           98.0
NRZ outputs                     -51.1           106.4           52.8
AXI inputs                      486.0           549.3           20.6
AXI outputs                     475.6           427.0           41.1
``clk`` to ``axi_clk``          223.5           518.7           26.3
``axi_clk`` to ``clk``          143.7           237.5           23.9
==============================  ==============  ==============  ===========

The 1.1 layout misses by up to 110 ps, in the detector loop, the timing
loop, the equalizer and the NRZ outputs. Its cells were sized for 1.176 ns
and are 89% RVT. The grade meets every group by at least 76 ps, with no
SLVT cell. Synthesis at the 1.0 ns target and the repair steps, which may
choose either RVT or LVT when they resize a cell, take the critical paths
to LVT, so that 22% of the cells are LVT against 10% in the 1.1 layout.
The NRZ outputs recover because the grade has no engineering change
loading the reset copy that gates them (section 12.2).

The least hold at FF is at the SRAM data inputs, 3.4 ps, because the SRAM
clock pins are clocked about 35 ps after the registers' mean arrival
(section 13.4). Sign-off's timing and power checks on the second layout
gave a worst setup slack of 79.6 ps at SS against the flow's 75.9 ps, the
same hold of 3.4 ps at FF, and 25.64 mW at SS on the workload, of which
0.59 mW is leakage.

13.2 Threshold voltages
-----------------------

Synthesis maps to RVT and LVT cells, as for the 850 MHz grade. The
placement, clock tree and routed repair steps may swap a cell between RVT
and LVT when they size it. SLVT cells are barred from synthesis and from
every repair step, and come only from a rule applied after each stage's
setup repair, on that stage's timing: placement estimates after placement,
propagated clocks and placement estimates after the tree, and extracted
wires after routing.

The rule takes the paths whose setup slack is below a target of 15 ps, the
worst first. On each path it moves the cells with the longest delays to the
next faster flavour until their expected gain, taken as 20% of each cell's
delay, covers what the path lacks. A path moves RVT cells to LVT first and
gets SLVT cells only when it has no RVT cell left. Cells of the clock
network, the SRAMs and the spare cells never change. The timing is read
again after each round, for at most six rounds. SLVT stops at 20% of the
cells, below the specification's 25%, so that a later change keeps some
room. A cell has the same footprint and pins in every flavour, so a swap
moves nothing and needs no new wire.

With the figures of section 13.1 no path is below the target at any stage,
so the grade is planned with no SLVT cell and about 22% LVT cells. The
power limit at SS is 28.0 mW, the 1.1 figure of 21.70 mW scaled by the
clock to 25.5 mW with 10% for the faster cells. The layout of section 13.1
takes 25.64 mW, 2.4 mW below the limit, with 0.59 mW of leakage. The rule
has no power stop of its own, because each SLVT cell adds only leakage, and
sign-off measures the power of every layout against the limit.

13.3 Size, placement and floorplan
----------------------------------

The synthesized netlist at 1.0 ns has 18,313 cells. Its standard cells take
2,588 um2 without the SRAMs, 2.5% more than the release 1.1 netlist
synthesized at 1.176 ns (2,525 um2), both as synthesis reports them. The
outline, the SRAM cluster, the pins and the power grid of sections 11.2,
11.3, 11.5 and 11.6 are kept unchanged, and so are the placement density,
the register copies at 16 sinks and the scan chains. The pin placer's
choice follows the netlist, so the grade takes the shape of every signal
pin from the routed 850 MHz layout instead, through a pin file written from
that layout's DEF.

The units are placed without regions, as in the 850 MHz grade. In the
grade's layout of r23 the timing-driven placement put the timing loop at
the east end beside the AXI slave, where the 850 MHz layouts have it beside
the equalizer output (section 11.3). Its paths meet timing there, and the
phase code outputs, which then cross the block, keep 156 ps of setup at SS.
A region for the timing loop was not tried. After routing
the cells and SRAMs of the layout of section 13.1 cover 3,549 um2, 67% of
the core, against 3,480 um2 (66%) for the routed release 1.0 layout.

The grid is unchanged, so the static drop grows with the current. At the
1.0 layout's 1.39% on ``VSS`` for 21.70 mW, the grade's 25.6 mW gives about
1.6%, and the limit of 28.0 mW about 1.8%, which leaves 1.2% of the 3%
budget to the levels above. The Integration notes give the measured drop of
the grade, which the SoC must allow for.

13.4 Clock tree
---------------

The tree builder runs with the settings of the 850 MHz grade. Its skew bound
of 5% of the period becomes 50 ps. The SRAM clock pins are taken off the
tree before it is built and hung on a copy of the nearest register leaf's
feed buffer afterwards, as in the 850 MHz grade, which clocks them about 35 ps after the
registers' mean. At 1.0 ns the SRAM write paths keep more than 400 ps of
setup slack and the read paths more than 300 ps, so the late SRAM clock
costs no setup. It narrows hold into the SRAM data inputs, which the routed
repair of the grade therefore holds to a margin of 8 ps at FF instead of
0 ps.

The paths between the two clocks set the ``axi_clk`` window of the
Integration notes. In the layout of section 13.1 their least hold at FF is
26.3 ps from ``clk`` to ``axi_clk`` and 23.9 ps the other way, which would
narrow the release 1.1 window of -29.5 to +41.6 ps to -23.9 to +26.3 ps,
so that an SoC built for 1.1 could miss hold with the grade. The routed
repair therefore holds paths from ``clk`` to ``axi_clk`` to 42 ps and
paths from ``axi_clk`` to ``clk`` to 30 ps at FF, which keeps the 1.1
window. Their setup slacks of 519 ps and 238 ps leave room for the buffers.

13.5 Hold at FF
---------------

LVT and SLVT cells are faster at FF too, so short paths lose hold margin
where a repair step sped them up. Hold is repaired after the tree at both
corners with a 20 ps margin, as for the 850 MHz grade, and again after
routing on extracted wires, with buffers that may be RVT or LVT but never
SLVT. The routed repair pads every endpoint below 8 ps at FF, and the paths
between the clocks to the margins of section 13.4.

13.6 Spare cells
----------------

The grade has the 32 spare groups of section 11.7, and each group now holds
one scan flop (``SDFHx1``), because the release 1.1 change needed 13 new
flops in the base layers: 5 write data flops and 4 ``SYNC.skip`` flops on
``axi_clk`` in the AXI region and 4 copy flops on ``clk`` in the
descrambler. To keep the spare area near 1% of the placed cell area, each
group has one ``INVx2`` and one ``NOR2x1`` fewer, so a group holds 11 cells
in 1.24 um2. The two descrambler groups and the five AXI groups each get a
second flop and a second ``AO22x1``, 0.50 um2 more. The 32 groups then hold
43.1 um2, about 1.3% of the placed cell area.

A spare flop is made after global placement and before the chains are
stitched, at its group's anchor. Its clock pin is joined to the root clock
net of its region's registers (``clk``, or ``axi_clk`` for the AXI
groups), so that the tree builder gives it a leaf like any register. Its
``SE`` pin is on ``scan_en``, its ``D`` pin is tied low by the group's tie
cell, and its ``QN`` output drives only the next link of its chain. The
spare flops are stitched into the chains by location like every other flop,
so chains 0 to 6 stay balanced, the scan shift check passes through them,
and a defect in a spare flop is found by the scan test. A correction that
uses one rewires only its ``D`` pin and adds loads to its ``QN`` output, in
metal. The flops are not marked ``dont_touch``, because the tree builder
stops on a ``dont_touch`` flop. Section 11.7 explains why a spare flop
outside the chains was rejected.

A spare flop runs on the free-running clock of its domain, so a correction
that needs a register behind a clock gate, or one that holds its value,
makes the hold multiplexer from an ``AO22x1`` and an ``INVx2`` of the same
group. A ``clk`` spare cannot serve an ``axi_clk`` register. A correction
of the size of the release 1.1 change would find 10 ``axi_clk`` flops and
10 ``AO22x1`` in the 5 AXI groups, and 4 ``clk`` flops and 4 ``AO22x1`` in
the 2 descrambler groups, enough for its 9 and 4 registers and their
multiplexers. No correction of that size has been tried. The release 1.3
correction (section 14) used 7 spares of three groups.

13.7 Repair stage
-----------------

The routed repair times the layout on OpenROAD's extraction before it
repairs. When it changes the layout, the flow extracts the new wires with
OpenROAD and times them again, so that the figures after repair are on the
same extraction as sign-off's.

13.8 Verification
-----------------

The grade runs the release 1.1 bench at 1.0 ns, and sign-off's function,
logic, layout, timing and project checks with its own configuration. The
equivalence checker proves the grade's routed netlist equal to the release
1.1 RTL, and the project's own checks (scan shift through every chain, the
four-state reset simulation, register fanout, stage balance, SLVT share and
the floorplan and scan targets) run on the grade's layout. The grade's LEF
is compared with the release 1.1 LEF in outline, pins and supply pins.

14. Release 1.3 Correction
==========================

Release 1.3 adds a status flag that tells firmware whether the sync-mark
search of the last read found its mark, and a revision that tells the
corrected grade from earlier releases. Without the flag, a sector whose
mark was missed, so that its data passed undescrambled, looks like a plain
read error. The change is made on the routed database of the 1.0 GHz grade
of release 1.2 (section 13) as a correction of the metal and via layers
alone, with the spare cells of section 13.6. The 850 MHz layouts of
releases 1.0 and 1.1 have no spare flops, so the flag would need new base
layers there. They keep the function of release 1.1.

The sources of release 1.3 are those of release 1.1 with a second patch,
``eco/rcd_1_3.patch``, applied after the release 1.1 patch. The 1.0 tree
and the release 1.1 patch are unchanged.

14.1 Function
-------------

``STATUS[2]`` ``sync_found`` is a sticky flag of the core domain. It is set
when the sync-mark search completes a match (section 7.2), on either bit of
a pair. For a match completed by a bit of the pair on the port in cycle
``c``, which reaches the descrambler in cycle ``c+139``, the flag is set
from cycle ``c+140``, the cycle in which that pair leaves the NRZ port.
``CTRL.clear_status`` clears it like the other sticky flags (section 8).
The clear is a pulse of one core cycle, and a match in that cycle sets the
flag again. ``rst_n`` resets it, and ``STATUS`` reads zero in every core
reset cycle (section 9.2). The AXI reset leaves it as it is. A new restart
tag starts a new search but does not clear the flag. The search register
leaves the searching state only on a match, and a pair that carries a tag
cannot complete one (section 7.2), so the tag wins over a match in the
same pair.

Bits of the previous read that are still in the path memory when the
restart is written are searched by the previous read's search (section
7.1). If that search has not yet found its mark, a match in those bits,
up to 139 cycles after the restart, sets the flag after a clear written
with the restart. Firmware that clears the flag for a new read therefore
writes the clear at least 140 core cycles after the previous read's last
pair, or reads ``STATUS`` once the new read's data has arrived and relies
only on a flag that the previous read had not already set.

``ID[7:0]`` is the revision. It reads 3 in release 1.3 and 2 in releases
1.0, 1.1 and 1.2, so ``ID`` reads ``0x52430E03`` in release 1.3. Firmware
that reads a revision of 3 or more can use ``STATUS[2]``. In earlier
releases that bit reads zero. The revision does not tell releases 1.0 to
1.2 apart, because they were released with the same value; firmware that
needs ``SYNC.skip`` finds it by writing the field and reading it back.

The RTL change touches the units below and adds one register. Ports, the
other registers, throughput and both latencies are unchanged.

=============  ========================================================  =====
Unit           Change                                                    Flops
=============  ========================================================  =====
Descrambler    ``sync_event`` output, high for one cycle when a pair     0
               with ``bits_valid`` completes a match on either bit
Register file  ``sync_found`` register with the other sticky flags,      1
               read in ``STATUS[2]``; ``ID[7:0]`` from 2 to 3
Top            ``sync_event`` from the descrambler to the register file  0
=============  ========================================================  =====

14.2 Gate-level correction
--------------------------

The correction is mapped by hand onto the routed netlist of release 1.2,
because every gate must come from a spare group and no cell may be added.
It taps existing nets whose functions are set out below. ``searching``'s
next state is the ``D`` input of the search register, which is
``!core_rst_n | tag | searching & !match`` (section 7.2), so a register
that searches now and not at the next edge has completed a match out of
reset, in a pair without a tag. The search
register is clocked only with ``bits_valid``, so the event is qualified
with the ``D`` input of the NRZ valid register, which is ``bits_valid``
out of core reset. With ``QN`` the flag inverted, the next state is

.. code-block:: text

   match = searching & !searching_next
   held  = !(QN | !core_rst_n)                       = sync_found & core_rst_n
   next  = match & (bits_valid & core_rst_n) | held & !clear_pulse

``clear_pulse`` is taken from the ``QN`` output of its register, and
``!core_rst_n`` from ``net574``, a chain of two buffers from the ``QN``
output of the registered core reset (``u_adc_in.core_rst_n``), which
passes the descrambler. The read data registers load only when a read is
accepted, behind their clock gate, and their ``STATUS`` and ID decodes
come from the address buffer, which holds the accepted address, so the
read data never changes while ``rvalid`` is high. The read is an OR into
the next value of two read data registers, ahead of the hold buffers that
the grade's repair put in front of them, so the new paths from ``clk``
pass the same buffers as the existing ones:

.. code-block:: text

   r_data[2] next = old | held & (STATUS selected & axi_rst_q)
   r_data[0] next = old | (ID selected & axi_rst_q)

``STATUS selected`` is the inverse of an existing decode net, and ``ID
selected & axi_rst_q`` exists as one net, used by the ID bits in the upper
lanes. The spare cells are listed below with the nets they join. Their
unused inputs stay tied as placed (section 11.7): the ``AOI21x1`` inputs
are tied high, so its ``A2`` left on the high tie net makes it a ``NOR2``,
and the inputs of the ``NOR2x1`` and ``AO22x1`` are tied low, so the two
``AO22x1`` inputs that must be high are moved to the group's high tie
net. The map
file ``eco/rcd_1_3.map`` holds the same connections and is read by the
correction script. Inputs not listed stay on their tie nets.

=================================  ==========================  ==============================================  ======================
Spare cell                         Function                    Inputs                                          Output
=================================  ==========================  ==============================================  ======================
``spare_descrambler_1_aoi21x1_0``  ``match``, as a NOR2 with   A1 ``searching`` ``QN``, B ``searching`` ``D``  ``sync_found_match``
                                   A2 tied high                (``_20481_``)
``spare_descrambler_1_nor2x1_0``   ``held``                    A flag ``QN``, B ``!core_rst_n`` (``net574``)   ``sync_found_held``
``spare_descrambler_1_ao22x1_0``   next state                  A1 ``match``, A2 NRZ valid ``D``                ``sync_found_next``
                                                               (``_10839_``), B1 ``held``, B2 ``clear_pulse``
                                                               ``QN``
``spare_descrambler_1_sdfhx1_0``   ``sync_found`` register     D ``sync_found_next``                           ``QN``, also its scan
                                                                                                               link
``spare_axi_3_nor2x1_0``           ``STATUS`` selected out of  A ``!STATUS selected`` (``_13406_``), B         ``status_read_enable``
                                   AXI reset                   ``axi_rst_q`` ``QN``
``spare_descrambler_1_ao22x1_1``   ``STATUS[2]`` OR            A1 old next value, A2 tied high, B1 ``held``,   ``_13630_`` into the
                                                               B2 ``status_read_enable``                       hold buffers
``spare_axi_4_ao22x1_0``           ``ID[0]`` OR                A1 old next value, A2 and B2 tied high, B1      ``_13550_`` into the
                                                               ``ID selected & axi_rst_q`` (``_13754_``)       hold buffers
=================================  ==========================  ==============================================  ======================

Two cells of the grade change their output net. The read data multiplexer
output of bit 2 (``_29731_``) moves to the new net ``status2_base`` and
that of bit 0 (``_29651_``) to ``id0_base``, each feeding its OR, which
takes over the net into the hold buffers. The other 1.2 cells keep every
connection apart from the new loads on the nets that the spares tap.

The spares were chosen for distance and clock domain. The second
descrambler group lies within 8 um of the search register, the NRZ valid
register and the reset buffer's net, and its flop is on the same clock
leaf (``clknet_leaf_24_clk``) as ``clear_pulse`` and the other sticky flags,
so the flag's paths see the least skew. Its two ``AO22x1`` also serve the
read OR, 3 um from the bit 2 multiplexer. The ``STATUS`` decode net runs
from the west of the block to the status read logic at x = 150 to 153 um,
so its ``NOR2`` is taken from the AXI group 3 there (149, 13.5). The ID OR
is taken from the AXI group 4 (164, 25), on the way from the bit 0
multiplexer to its hold buffers. A 1.2 flop on another leaf or a spare of
the AXI groups, which are clocked by ``axi_clk``, could not serve the flag.

Before the database is touched, the map is applied to the routed netlist
of release 1.2 (``eco/map_netlist.py``) and the result is proved equal to
the release 1.3 RTL by the equivalence checker (``make metal-map-check``).

14.3 Masks and routing
----------------------

By the rules of the Integration notes, section 8, only M2 to M7 and the
vias V1 to V6 change. The cells and fill, M1 (apart from the via landings
of changed pins), the power grid on M8 and M9, and the vias V7 and V8 are
held. The changed nets are the 6 new nets and the 16 nets that gain or
lose a pin (the 11 tapped or taken-over nets and 5 tie nets), 22 in all.
Only they are routed again, on M2 to M7. Every other net is held as
special wiring during that routing, so that the router can neither move
it nor use its tracks, and the routing of the changed nets is then spliced
into the release 1.2 DEF. The release 1.2 layout has no signal wire on M1
and no metal fill. M1 carries only the landings of V1 vias on cell pins,
and a changed net gets new landings only on the pins it connects. The fill
that is held is the filler and decap cells. A rerouted tapped net may take
another path than before, so every path through the changed nets is timed
again by sign-off, not only those of the new endpoints.

As built (r26), exactly these 22 nets were routed again and every other
net kept the text of its release 1.2 wiring. Twenty of them have new V1
vias on cell pins, about half of them on pins that kept their net, because
the router chooses new access points when it routes a net in full. The
frozen table lists those 20 nets for M1 and holds M1 for every other net. Sign-off's frozen table compares the result with
the release 1.2 layout, with zero cells added, removed, moved or resized,
at most 22 nets rerouted, and the held masks listed.

14.4 Timing
-----------

The new paths are timed at 1.0 ns on OpenROAD's extraction, setup at SS
and hold at FF, with the margins of the grade's routed repair: 8 ps within
a clock, 42 ps from ``clk`` to ``axi_clk`` and 30 ps from ``axi_clk`` to
``clk`` (section 13.4). No cell may be added, so a hold miss is mended with
a spare as delay (the ``BUFx4`` of a nearby group, or an inverter pair from
two groups) or with a longer wire. Each delay cell adds a net to the 22,
so such a mend raises the bound of section 14.3 by its nets and is written
into the map first. The endpoints had the slacks below in the release
1.2 sign-off (r23).

==========================  =======================  =============  ============
Endpoint                    New paths from           Setup at SS    Hold at FF
                                                     (ps, 1.2)      (ps, 1.2)
==========================  =======================  =============  ============
Flag register ``D``         search register inputs,  293.5 at the   45.9 at
                            NRZ valid, reset,        search         ``eq_saturated``
                            ``clear_pulse``, flag    register
``u_axi.r_data[2]`` ``D``   flag, reset (``clk``),   507.5          66.7
                            decode (``axi_clk``)
``u_axi.r_data[0]`` ``D``   ID decode (``axi_clk``)  491.9          58.5
==========================  =======================  =============  ============

The flag's next state adds an ``AOI21`` and an ``AO22`` (about 60 ps at SS
with their wires) behind the search register's ``D`` input, which leaves
about 230 ps of setup before the skew between the gated leaf of the search
register and the flag's leaf. The flag register is on the leaf of
``clear_pulse``, ``eq_saturated`` and the path memory's valid register
(``clknet_leaf_24_clk``). Its hold paths start at the search register's
inputs and at the reset register, on other leaves, and the shortest of
them passes two gates. The paths from ``clk`` into ``r_data[2]`` pass a
``NOR2``, the ``AO22`` and the three hold buffers, but skip the read
multiplexer levels that the existing paths through those buffers take
(66.7 ps at FF), so they may come out shorter by up to about 25 ps. These
estimates are not a sign-off: every new path is timed after the edit on
OpenROAD's extraction and by sign-off, and a miss is mended as above. The
``r_data[0]`` path is within ``axi_clk``.

Each register output that the correction taps gains one load: the search
register's ``QN`` goes from 5 to 6 loads, ``clear_pulse``'s from 3 to 4
and ``axi_rst_q``'s from 7 to 8, all within the fanout limit of 16.

As built (r26), the flag register keeps +188.6 ps of setup at SS and
+49.5 ps of hold at FF. The two spare gates and their wire take 98 ps
behind the search register's ``D`` input, more than the estimate of 60 ps.
The ``clk`` paths into ``r_data[2]`` keep +59.6 ps of hold at FF, 17.6 ps
above the margin, and those into ``r_data[0]`` +73.5 ps. The whole block's
worst slacks are those of release 1.2, so no spare was needed as delay.

14.5 Scan
---------

The flag register is flop 381 of the 411 flops of chain 4, between
``u_descr.nrz_data_q[1]`` and ``spare_descrambler_1_sdfhx1_1``. Its ``SI``,
``SE`` and ``QN`` links are unchanged, so the chain shifts as before and
the scan shift check reads the same lengths (411 to 412 in chains 0 to 6,
519 in chain 7). In capture the flop now takes the flag's next state
instead of a tied zero, and read data bits 0 and 2 take the new terms, so
the capture responses of test patterns written for release 1.2 differ
where they reach these registers. The SoC's test patterns must be made
again from the release 1.3 netlist. The project does not generate test
patterns.

14.6 Remaining spares
---------------------

The correction uses 7 of the 366 spare cells. The table below gives what
is left in the groups that it uses. The other 29 groups are untouched.

==============================  =========================================
Group                           Cells left
==============================  =========================================
``spare_descrambler_1``         1 ``SDFHx1``, 1 ``INVx2``, 2 ``NAND2x1``,
                                1 ``OAI21x1``, 1 ``BUFx4``
``spare_axi_3``                 all but the ``NOR2x1``
``spare_axi_4``                 all but one ``AO22x1``
==============================  =========================================

A spare flop has only a ``QN`` output, so a hold multiplexer is an
``AO22x1`` whose hold term takes the flop's ``QN`` through an ``INVx2``
and the load enable through a second inverter or a ``NOR2x1``. A second
correction of the size of release 1.1 would find 10 ``axi_clk`` flops, 9
``AO22x1``, 5 ``INVx2`` and 4 ``NOR2x1`` in the AXI groups. Its 9 registers
then need 9 inverters for their ``QN`` outputs, so 4 of them take an
``INVx2`` from a nearby group of another region. In the descrambler groups
it would find 3 ``clk`` flops, 2 ``AO22x1`` and 2 ``INVx2`` for its 4 copy
registers, and would take the fourth flop, two multiplexers and two
inverters from the two path memory groups, which lie 5 to 15 um from the
descrambler (153 to 166 um in x). Such a correction fits, but only by
reaching into neighbouring groups.

14.7 Verification
-----------------

Tests of the flag and the revision join the release 1.3 bench and are seen
failing on the release 1.1 RTL and passing on the 1.3 RTL in both
simulators: a mark completed on the earlier and on the later bit of a
pair, no mark, a clear alone, a clear and a match in the same cycle, a
clear after a found mark with traffic going on, a new restart tag, a core
reset alone in mid-traffic, an AXI reset alone, a ``STATUS`` read in the
first cycle after each reset ends, and the revision read back. Mutants of
every changed RTL line must be caught. The release 1.1 bench, which reads
2 in ``ID[7:0]`` and zero in ``STATUS[2]``, keeps running on the 850 MHz
layouts and the grade of release 1.2. The
corrected netlist is proved equal to the 1.3 RTL by the equivalence
checker and by sign-off, which also runs the bench on it. The correction
is signed off with the grade's limits and the frozen table of section
14.3, and the own checks run on the corrected layout.

15. Revision B of the 1.0 GHz Grade
===================================

Release 1.4 is revision B of the 1.0 GHz grade, ``rcd_1g_b``: a new layout
of the release 1.3 function in the grade's outline, pins, SRAM cluster and
power grid, so that its abstract equals the grade's and it drops into the
grade's place. It takes the correction of section 14 into the base layers,
restores the full spare pool, and plans four things that the grade's layout
left to the tools: where the timing loop sits, the offset between the two
clock trees, the arrival at the SRAM clock pins and the number of hold
buffers. The layouts of releases 1.0 to 1.3 are kept and built unchanged.

The sources are those of release 1.3 with a third patch,
``eco/rcd_1_4.patch``, which sets ``ID[7:0]`` to 4 (``0x52430E04``). Ports,
registers, latencies and every other read are those of release 1.3. The
layout is built in ``build/rcd_1g_b`` by the grade's stage scripts, with
the settings of ``flow/rcd_1g_b.mk``, which starts from the grade's and
changes only what this section plans. Each change is a setting that is off
for the earlier layouts.

15.1 Starting point
-------------------

The 1.4 sources were first laid out with the grade's settings unchanged
(r28). The table below gives that layout beside the grade of release 1.2,
both on OpenROAD's extraction of the routed layout. Hold buffers are the
cells that hold repair adds, counted by the stage that added them. The
loop's distance is from the centroid of the timing loop's registers to the
centre of the seven ``phase_code`` pins (``make loop-distance``); it is
46.6 um in the 850 MHz layout of release 1.0. Clock offsets are the
differences of mean arrival at the register clock pins (``make
clock-offset``).

=================================  ==============  ==============
Figure                             Grade, 1.2      Baseline, 1.4
=================================  ==============  ==============
Setup at SS after repair (ps)      +58.1           +64.3
Hold at FF after repair (ps)       +12.1           +15.2
Hold buffers, routed repair        359             360
Hold buffers, tree stage           1,169           2,104
Timing loop to pins (um)           157.8           153.8
``axi_clk`` - ``clk``, SS (ps)     +31.8           -52.4
``axi_clk`` - ``clk``, FF (ps)     +16.5           -23.3
SRAM clock - ``clk``, SS (ps)      +28.1           +36.6
SRAM clock - ``clk``, FF (ps)      +10.4           +20.7
=================================  ==============  ==============

The two layouts differ only in the revision constant, yet their
``axi_clk`` trees land 84 ps apart at SS. The tree builder balances each
clock on its own, and where a tree ends against the other follows from
placement. The hold buffers follow that offset, as the next section shows.

15.2 Hold buffers by class
--------------------------

Every hold buffer of the grade's layout was classed by the worst hold path
through it at FF (``make hold-classes``). The table gives the counts and
the cause of each class.

==============================  =======  =====  =============================================
Class                           Routed   Tree   Cause
==============================  =======  =====  =============================================
``clk`` to ``axi_clk``          80       6      the 32 read data registers ``u_axi.r_data``,
                                                held to 42 ps from 17.3 ps
``axi_clk`` to ``clk``          248      54     the configuration copies in the core
                                                (``u_bmu.ref_copy``, ``u_eq.coef`` and
                                                others), held to 30 ps
SRAM write data and address     29       181    the SRAM clock pins arrive late, 28 ps after
                                                the registers at SS
Scan                            2        764    chain links into ``SI`` at the tree stage's
                                                20 ps margin
Ports                           0        164    ADC and AXI inputs into their port registers
Total                           359      1,169
==============================  =======  =====  =============================================

The paths between the clocks are 32 endpoints from ``clk`` to ``axi_clk``
(the read data) and 548 from ``axi_clk`` to ``clk`` (configuration), all
register to register. In the grade their least setup slack at SS is
236 ps, from ``axi_clk`` to ``clk``, and each picosecond that ``axi_clk``
comes later takes one from that direction and gives one to the other, so
an offset within about 100 ps either way leaves setup to spare and hold
decides it. The crossing margins of 42 and 30 ps (section 13.4) keep release 1.1's window, within which the SoC may
deliver ``axi_clk`` against ``clk`` (-29.5 to +41.6 ps). The worst hold of
the two directions in the grade added up to 46.2 ps at FF, less than the 72
ps that the margins need, so one direction must be padded at any offset.
Padding the 32 read data registers takes far fewer buffers than padding the
548 configuration endpoints, and in the grade a shift of 5 ps either way
from its offset changed the count below the margins from 42 to 243 or 32.
In the 1.4 baseline, with ``axi_clk`` 52 ps early, 98 configuration
endpoints were still below 30 ps after the tree stage had added 1,102
buffers for them. The 850 MHz layout of release 1.0, with ``axi_clk`` 45
ps early, has 1,148 such buffers.

The grade's repair after routing padded every endpoint below 8 ps at FF
because of the late SRAM clock (section 13.5). The review of release 1.2
listed four spare flops resized to LVT by repair; none of the 366 spare
cells of the grade's layout differs from RVT, and the four LVT cells of its
table by unit were cells without a spare name counted with the spares.

15.3 Timing loop
----------------

The timing loop is held in a region beside the ``phase_code`` pins, which
the floorplan script makes by query (``UNIT_REGIONS``). Its cells are the
registers of ``u_tr`` and the logic that feeds only them or the
``phase_code`` outputs: 883 cells of 118.0 um2 in the 1.4 netlist. The
region spans half the core height centred on the pins, clamped to the
core, from the west edge of the core, and is as wide as the cells need at
a density of 0.6: 12.3 x 15.9 um, from (1.08, 16.74) to (13.42, 32.67) um.
The region is a fence for its members. The scan flops that replace the
loop's registers, the loop's register copies (by name) and every buffer
whose nets join only the loop's cells or the ``phase_code`` pins join the
region before each legalization, at placement, after the tree stage's
repair and after the routed repair, so that no part of the loop is pushed
outside it.

The loop's input, the equalizer output ``y0`` and ``y1``, is registered at
the slicer inputs of the loop, so the path from the equalizer's output
registers, which stay with the equalizer and the branch metrics about
50 um to the east, has a cycle to itself. Its other connections are
configuration and the ``FREQ`` read, which are paths between the clocks.

Every register of the loop, copies included, must lie inside the region,
with their centroid no more than 16 um from the centre of the pins,
against 46.6 um in release 1.0 (``make check-loop-region``). The setup
slack of the ``phase_code`` outputs and of the path from the equalizer into
the loop at SS is reported against the grade's.

15.4 Clock offset
-----------------

``axi_clk`` is set to arrive 28 ps after ``clk`` at FF, which the same
tree gives as about 57 ps at SS. Hold at FF decides the value. In the grade
the worst configuration endpoint moved one for one with the offset and had
28.9 ps at +16.5 ps, and about 200 such endpoints lay within 5 ps of it.
At +28 ps they keep the 30 ps margin with about 10 ps to spare, which
covers the drift between placement estimates and extraction. The 32 read
data endpoints are then padded from about 6 ps to 42 ps by the routed
repair, a few buffers each. Setup from ``axi_clk`` to ``clk`` loses the
offset and keeps more than 200 ps.

The built trees must come within 10 ps of +28 ps at FF and of +57 ps at
SS, on extraction after the routed repair. ``make check-clocks`` checks
both windows, the crossing margins and the SRAM inputs' hold at FF on the
routed layout, so an offset that drifts after routing fails there.

The tree builder takes no target between clocks. After the tree, the
stage reads the mean arrival of each clock's registers on placement
estimates, at FF from the early arrivals, and buffers the root net of
``axi_clk`` one buffer at a time until the offset reaches the target
(``CLOCK_OFFSET``). Each added buffer then takes the size among ``BUFx2``
to ``BUFx8`` that comes nearest the target, the last added first. A buffer
adds about 15 ps at FF (33 ps at SS), about as much as the window is wide,
and a smaller buffer loads the stage before it less, which takes back up to
5 ps at FF (``CLOCK_OFFSET_CELLS``). Only
``axi_clk`` is buffered, and the stage stops with an error if it is
already later than the target, so the ``clk`` tree and the timing of the
ADC, phase code and NRZ ports stay as the tree builder makes them.

The AXI registers then take their clock about 100 ps later at SS than in
the 1.4 baseline and about 100 ps later than in release 1.1, where
``axi_clk`` led by 44.9 ps. The port budgets count from the mean arrival,
so sign-off sees no change, but an SoC timed with the grade's or release
1.1's models sees later clock-to-output and a longer hold requirement at
the AXI inputs. The Integration notes give both trees' insertion delays and
the AXI ports' timing from the clock port for releases 1.1 and 1.2 and
revision B.

15.5 SRAM clock
---------------

The SRAM clock pins are hung one level higher in the tree than in the
grade: on the copy of the nearest leaf's feed buffer, without a buffer of
their own (``SRAM_CLOCK_LEVEL`` 1). In a trial layout they then arrived
13 ps after the registers at SS on placement estimates and 16 ps on
extraction, 3 ps at FF, all four within 1 ps of each other, against 28 to
37 ps in the grade and the baseline. In the grade no write data or address
input fell below 8 ps of hold at FF once the SRAM clock came 10 ps
earlier, and an earlier SRAM clock only adds to read setup. Two levels up,
on the feed buffer's own input, the SRAMs came 43 ps before the registers,
but loaded that net so that some registers under it arrived up to 82 ps
later, and that level was not taken.

With the SRAM clock early, the routed repair pads only what misses hold,
as in the 850 MHz grade (``ECO_HOLD_MARGIN`` of -0.01 ps, Tools, section
6), and keeps the crossing margins of 42 and 30 ps. The SRAM inputs keep
8 ps of hold at FF, because the SRAM model's hold figures are estimates.
The routed repair holds them to it through hold uncertainty at the SRAM
clock pins while it runs (``ECO_SRAM_HOLD_MARGIN``), and ``make
check-clocks`` checks it on the routed layout, with each SRAM's clock
arrival and slew. Without it two write data inputs kept 6.4 ps (r30), and
a margin of 8 ps on every endpoint took 297 routed buffers.

The tree stage pads hold to 10 ps instead of the grade's 20 ps (r30). At
20 ps it padded every scan link, 676 buffers on links that toggle with the
functional data. At 10 ps it added 298 buffers in all and the routed repair
22 more.

The routed repair may add at most 180 hold buffers, and the hold buffers
of both stages that remain in the routed netlist may number at most the
grade's 1,528 (``make check-hold-buffers``).

15.6 Spare cells
----------------

Revision B has the grade's pool (section 13.6): 32 groups of 11 cells and
the 14 extra cells of the descrambler and AXI groups, 366 cells with 39 scan
flops. The documents of releases 1.2 and 1.3 gave 394, which counted 28
other cells with the spares. With ``SPARE_KEEP``, the spare flops are ``dont_touch`` from the
moment they are stitched into their chains, which follows their creation
with no repair between, and are freed only for the tree builder's own
command, because it refuses a ``dont_touch`` flop. The logic spares are
``dont_touch`` from the start, as before. Once legalized at placement every
spare cell is ``FIRM``, so no later legalization moves it; in the grade's
layout 14 spares had moved by up to 0.76 um. A spare flop's ``QN`` output
is a scan chain link, which hold repair may pad in shift mode like any
other.

``make check-spares`` compares the routed spares with the pool of this
section (366 cells, 39 flops, every one RVT), with the pool that the
settings give and with the placed layout: the same names and masters, the
same places, inputs on their group's tie nets, clock and scan enable traced
back to their ports, and ``QN`` reaching the next ``SI`` pin only through
single-load buffers.

Register copies are made at 15 sinks instead of 16 (r30). The setup repair
after placement may remap a gate onto a copy's output, and at 16 one copy
of an ADC input register was left with 17 sinks.

15.7 Power
----------

Power at SS on the workload must be at most the grade's 25.67 mW, as a goal
of the sign-off configuration beside the grade's limit of 28.0 mW. The
threshold rule of section 13.2 is kept (SLVT only for paths below 15 ps of
setup, at most 20% of the cells); in the grade and the baseline it changed
no cell. The baseline took 25.69 mW on sign-off's power check, 0.02 mW over
the goal, with 2,464 hold buffers. Fewer hold buffers were expected to bring
revision B below it.

They did not (r30). The SRAMs take 17.0 mW of the total, and every layout of
the plan put the logic's 8.8 mW 0.1 to 0.3 mW above the baseline's, whether
the loop's region was at the edge, 22 um in or absent, with less setup
repair after the tree or with the scan enable held during it. Holding the
scan links to a 10 ps margin saved 0.09 mW. The best layout measured
25.81 mW, so the goal stays open, and the grade's limit of 28.0 mW is met
with 2.2 mW to spare.

15.8 Verification
-----------------

A test of the revision read fails on the 1.3 RTL and passes on the 1.4 RTL
in both simulators, and mutants of the changed RTL line are all caught.
An equivalence run shows that the 1.4 and 1.3 RTL differ only in bits 0 to
2 of the read data. The routed netlist is proved equal to the 1.4 RTL and
passes the 1.4 bench in gate-level simulation. The sign-off configuration
``signoff/rcd_1g_b.toml`` plants the same faults as the 850 MHz
configuration and one more for each check of this section (spares, loop
region, clocks and hold buffers), so that each own check is seen to fail
on revision B's layout. The layouts of releases 1.0 to 1.3 must come out
byte for byte as released (``make check-layout-hashes``).

16. Power Recovery of Revision B
================================

Release 1.5 recovers the power of revision B. Level, outline, pins, ports,
registers, latencies and every read are those of release 1.4, and
``ID[7:0]`` stays 4, because the 1.4 layout of revision B never passed the
release bars and release 1.5 is the revision B that is handed off. The
limits of revision B (``signoff/rcd_1g_b.limits.toml``) are the grade's with
power at most 24.0 mW at SS on the workload, 6.5% below the grade's layout
(25.68 mW), in place of 28.0 mW. The 1.4 layout measured 25.86 mW (r30).

The sources are those of release 1.4 with a fourth patch,
``eco/rcd_1_5.patch``, which changes only the path memory's RTL. The 1.4
testbench, cases and model pass on it unchanged. The layout is built in
``build/rcd_1g_b`` with the settings of ``flow/rcd_1g_b.mk``, which differ
from those of section 15 only as this section states.

16.1 Breakdown
--------------

``make power-breakdown`` divides sign-off's power run into classes and
units, from the run's instance table, its activity and the configuration's
fixed SRAM allowance, and fails unless the classes add up to sign-off's
total within 0.5%. The SRAM clock pins' share is the number of clock edges
in the activity times the Liberty's 1.345 pJ for each rising or falling
edge. The table below gives the 1.4 layout of revision B beside the grade's
layout, in mW at SS on the workload (r32).

==================================  =======  =========
Class                                 Grade  1.4 rev B
==================================  =======  =========
SRAM clock pins                      10.760     10.760
SRAM other pins and their nets        0.119      0.131
SRAM leakage                          0.516      0.516
SRAM fixed allowance (4 x 1.42)       5.680      5.680
Clock tree buffers                    1.226      1.279
Clock gates                           0.117      0.134
Registers clocked every cycle         0.097      0.102
Registers behind clock gates          2.563      2.597
Register output nets                  0.535      0.541
Combinational and repair cells        3.795      3.963
Hold buffers                          0.163      0.040
Spare cells                           0.033      0.033
Leakage, RVT cells                    0.027      0.025
Leakage, LVT cells                    0.045      0.053
Total                                25.675     25.855
==================================  =======  =========

The SRAMs take 17.09 mW, 66% of the total, and their clock pins 10.76 mW
of it. Every SRAM clock pin sees both edges of every cycle (2 x 10^9 edges
a second), although the bank two phases behind the write bank is held in
every cycle (section 6.1) and all four are idle in a core reset. The fixed
allowance of 1.42 mW for each SRAM comes from the limits and cannot be
recovered in the layout. The logic without the SRAMs takes 8.77 mW in the
1.4 layout and 8.60 mW in the grade, and most of the 0.17 mW between them
lies in the combinational and repair cells (r30). Every SRAM figure rests
on the SRAM's abstract Liberty model and on the allowance, so the SRAM
classes and the savings below are estimates of that model.

16.2 Changes
------------

Each change was laid out alone on the 1.4 sources with the settings of
this section and measured with ``signoff run signoff/rcd_1g_b.toml --only
power`` in a scratch folder, as in r30, before they were combined (r33).
Layouts of the same settings spread by 0.16 mW (r30). The table below
gives the estimate, the measured change against 25.855 mW, the cost and
the proof of each, in mW at SS.

==============================  ========  ========  ==============================  =========
Change                          Estimate  Measured  Cost                            Taken
==============================  ========  ========  ==============================  =========
Held bank's clock gated         -2.69     -2.69     four clock gates of ``ICGx5``,  yes
                                                    SRAM clock about 60 ps later
                                                    at the gate's input
Write data only to the writing  -0.10     -0.05     156 gates on the write data,    no
bank                                                about 15 ps on the write path
Both                            -2.79     -2.69
==============================  ========  ========  ==============================  =========

Each bank is clocked through the clock gate wrapper (``g_bank[b].u_cg_bank``)
with the bank's ``ce`` as enable, so the bank receives a clock edge exactly
in the cycles where its ``ce`` is high: the held bank and, in a core reset,
all four get none. The gate is open while ``scan_en`` is high, so shift
and capture see the clocks of release 1.4. The enable is release 1.4's
``ce``, decoded from the phase counter's registers and the core reset, and
must meet the gate's setup before the next rising edge at the gate's clock
pin, which comes a feed buffer's delay ahead of the registers' clock. The
estimate is one SRAM's 2 x 1.345 pJ in every cycle at 1.0 GHz. In the
trial each SRAM clock pin saw 1.49 to 1.50 x 10^9 edges a second on the
workload, three quarters of the 1.4 figure, and the gates' own power is
part of the measured figure.

Passing the write word to the writing bank alone was measured at -0.05 mW,
a third of the spread between layouts, and together with the gate it added
-0.003 mW to the gate alone. The breakdown's other SRAM pins fell from
0.13 to 0.07 mW, but that class also holds the address, ``ce`` and ``we``
pins, and the write word still toggles into the 156 gates. The change is
not taken, and ``wd_in`` of every bank sees the write word as in release
1.4.

The breakdown's logic items were measured alone in r30 on layouts of the
1.4 plan, and none is changed in release 1.5:

* Registers that hold without a gated clock take 0.10 mW. Those clocked in
  every cycle are the counters and pipeline valid bits, which change in
  most cycles.
* Setup repair after the tree: a margin of 15 ps in place of 30 ps (r13),
  and ``scan_en`` held during the repair (r16), gave 25.82 and 25.81 mW
  against 25.81 mW, within the spread.
* The loop's region: without it (d5, r12) the layouts measured 25.86 and
  25.90 mW against 25.84 and 25.89 mW with it. The region's extra wire does
  not show above the spread, and the region is kept (section 16.4).
* The tree takes 1.28 mW against the grade's 1.23 mW, and the tree stage's
  hold margin of 10 ps saved 0.09 mW in r30. No further change is planned.

With the held bank's clock gated the layout is expected at 23.2 mW, which
meets the limit by about 0.8 mW, five times the spread between layouts.
The logic is left as in release 1.4.

16.3 SRAM clock
---------------

Each SRAM is clocked from its own gate, which drives the SRAM's 25 fF
clock pin from 3 to 11 um away. The wrapper's gate (``ICGx1``, section 10)
would give the pin a slew of about 300 ps at SS, so the tree stage sizes
the four SRAM gates to ``ICGx5`` (``SRAM_CLOCK_GATE``), which gives 64 to
71 ps at SS and 29 to 34 ps at FF, against 44 to 62 ps at SS for the 1.4
buffers. ``make check-clocks`` bounds the SRAM clock slew at 80 ps at SS.
The gate takes the SRAM's place on the tree: its clock pin is taken off
the net before the tree is built and joined to the input of its leaf's
feed buffer afterwards (``SRAM_CLOCK_LEVEL`` 2), one level above the 1.4
layout, because the gate adds about 60 ps at SS. The gates' clock pins
load that net with about 1 fF each, where the SRAM pins' 25 fF at the same
level had delayed the registers under it by up to 82 ps in the 1.4 trials
(section 15.5).

The SRAM clock arrival is set from read setup and from the hold of the
write data and address inputs at FF. In the trial layout of the gate alone
(r33) the SRAMs arrived 6 to 22 ps after the mean of the registers at SS
and 1 to 8 ps at FF, against 13 and 3 ps in the 1.4 layout, and every
SRAM input kept 9.9 ps or more of hold at FF, above the 8 ps that the
routed repair holds them to (``ECO_SRAM_HOLD_MARGIN``). ``make
check-clocks`` reports each SRAM clock pin's arrival and slew at SS and FF.

16.4 Kept from revision B of release 1.4
----------------------------------------

The plan of section 15 is kept: the loop's region with its centroid within
16 um of the ``phase_code`` pins, the ``axi_clk`` offset windows at SS (47
to 67 ps) and FF (18 to 38 ps), the 366 spare cells with 39 flops fixed and
RVT, at most 180 routed and 1,528 hold buffers in all, and the own checks
with their planted faults. Two settings change for the reasons of section
16.3: ``SRAM_CLOCK_LEVEL`` from 1 to 2, and ``SRAM_CLOCK_GATE``, new, which
makes the four SRAM gates the one exception to the ``ICGx1`` of section
10. ``make check-clocks`` gains the bound on the SRAM clock slew, with a
planted fault that takes one SRAM gate back to ``ICGx1``.

16.5 Verification
-----------------

The 1.5 RTL is compared with the 1.4 RTL by the equivalence checker with
the SRAM's behavioural model in place of the black box, so that memory
contents are compared. All outputs must be equal. An assertion module,
bound into every run of the 1.4 testbench in both simulators (``make
revb-test``), checks two things in every cycle. Each bank takes a clock
edge exactly when its ``ce`` is high or ``scan_en`` is high. Independently
of ``ce``, no bank takes an edge in its held phase or in a core reset, and
every other bank takes one. It is seen to fail on a mutant that leaves a
bank's clock running and on one that stops it in an active cycle. The
assertion runs on the RTL, and the routed netlist passes the 1.4 testbench
in gate-level simulation. Mutants of every changed RTL line must all be
caught, and line and branch coverage must reach 90%. The power run of the
layout must show 1.5 x 10^9 edges a second or fewer at each SRAM clock pin
(``make power-breakdown``).

16.6 Result
-----------

The layout of the plan measured 23.17 mW at SS on the workload on
sign-off's power check, 2.69 mW below the 1.4 layout and 0.83 mW inside the
limit, with setup +69.1 ps and hold +5.3 ps (r34). Each SRAM clock pin saw
1.49 to 1.50 x 10^9 edges a second. The SRAMs arrived 5.7 to 21.5 ps after
the registers at SS with slews of 64.8 to 70.4 ps, and every SRAM input
kept 9.9 ps of hold at FF. The routed repair added 26 hold buffers, and
426 remain in all. The loop region, the offset windows and the spares
passed their checks as in release 1.4.

The equivalence checker did not decide the RTL against release 1.4 with
the SRAM's behavioural model (r34), so the bound check and the mutants of
section 16.5 stand in for that proof. The bank check stopped each of its
four mutants with its own message, and all 12 mutants of the changed lines
were caught.

17. Revision C of the 1.0 GHz Grade
===================================

Revision C (release 1.6, level ``rcd_1g_c``) is the release 1.5 function of
revision B laid out anew in a smaller outline of the same shape and pin
sides. Its sources are those of release 1.5 with no further patch, so the
1.5 testbench, the bound bank clock check, the cases and the model apply
unchanged, and ``ID[7:0]`` stays 4 (Interface, section 4). Its limits
(``signoff/rcd_1g_c.limits.toml``) are revision B's with the die at most
4,850 um2 in place of 5,695.4 um2, and power still at most 24.0 mW at SS on
the workload. The layout is built in ``build/rcd_1g_c`` with the settings of
``flow/rcd_1g_c.mk``, which differ from those of sections 15 and 16 only as
this section states.

17.1 Outline
------------

Revision B's synthesized cells take 2,608.9 um2 and its four SRAMs 272.4
um2, 2,881.3 um2 at the start of placement. At 65% start utilization the
core needs 4,432.8 um2. The core margin of revision B is kept (1.08 um,
four rows), so a die five times as wide as tall solves
(5h - 2.16)(h - 2.16) = 4,432.8 for a height h of 31.08 um. The core
height is then rounded to whole rows of 0.27 um. Rounded up, to 108 rows,
the die would be 156.6 x 31.32 um (4,904.7 um2), above the limit, so it is
rounded down to 107 rows:

===============================  ==================  ==================
Figure                           Revision B          Revision C
===============================  ==================  ==================
Die                              168.75 x 33.75 um   155.25 x 31.05 um
Die area                         5,695.3 um2         4,820.5 um2
Core                             166.59 x 31.59 um   153.09 x 28.89 um
Rows of the core                 117                 107
Start utilization                54.75%              65.1%
===============================  ==================  ==================

The core width is 2,835 sites of 0.054 um. The die is 15.4% below
revision B's and 29.5 um2 inside the limit.

17.2 Pins
---------

The 31 west and 119 east pins keep the grade's names, order, layers and
sides, and none lies on the long edges. The grade's pins reach 31.70 um up
the edge, above the new die, so the whole pin column is moved down by
2.688 um, fourteen steps of 0.192 um, the least common multiple of the M4
(0.048 um) and M6 (0.064 um) track pitches. Every pin thus stays on its
track, and the pins span 6.62 to 29.02 um, at least 2 um from the corners.
The east pins move with the east edge. ``make revc-pin-outline`` writes
``flow/rcd_1g_c_pins.txt`` from the grade's pin file.

The pins keep the grade's pitches:

=====  =====  ===========  ==========  ==============
Edge   Layer  Pins         Pin pitch   Track pitch
=====  =====  ===========  ==========  ==============
West   M4     28           0.096 um    0.048 um
West   M6     3            0.768 um    0.064 um
East   M4     67           0.096 um    0.048 um
East   M6     52           0.128 um    0.064 um
=====  =====  ===========  ==========  ==============

The pitch is the most common spacing within a bus. Buses are separated by
wider gaps, as in the grade.

17.3 Floorplan
--------------

The SRAM cluster is two columns of two ``fakeram_32x46`` (6.08 x 11.2 um),
2 um apart, with a 2 um halo, so that it stands 24.4 um tall, 28.4 um with
its halos. Centred in the 28.89 um core as in revision B, it would leave
0.245 um above and below, less than one row, and the rows would be cut in
three across the core height. The baseline (section 17.7) shows the
detector's ACS logic placed in three islands, west of the cluster, in the
channel and east of it. The cluster is therefore placed on the core's lower
edge (``MACRO_CLUSTER = low``), with the lower SRAMs' origins at the first
multiple of the M4 track pitch (0.048 um) at or above the core edge, 1.104
um. The SRAM pins lie 0.060 um above a multiple of 0.096 um from the
origin, so they fall on the M4 tracks, which lie 0.012 um above multiples
of 0.048 um. The halo then ends at 27.504 um, and nine whole rows (2.43 um)
run above it across the core. No row lies below the cluster. Its lower
halo reaches below the core and the die, so the placement blockage is
clipped at the core edge, and the floorplan check holds the blockage to the
halo within the core. The orientations are those of the grade: the west
column mirrored (``MY``) and the east column ``R0``, so that every pin
faces the channel. The channel keeps its place from the unit areas, as in
the grade, between x = 109.54 and 123.58 um.

The timing loop keeps its region beside the ``phase_code`` pins (box 1.08
to 14.59 um by 15.39 to 29.97 um, at 60% density), and its registers'
centroid must lie within 16 um of the pins, as in release 1.4.

The detector's 64 add-compare-select adders read the branch metrics and
reference levels by broadcast, and the detector reaches from the branch
metrics to the path memory across the channel. In the shorter core the
horizontal supply across a vertical cut clear of the SRAMs is about 740
M2, 600 M4 and 450 M6 tracks, 8.5% fewer than in revision B. The SRAMs
block M1 to M4, and over them only M6 runs horizontally, so a cut through
an SRAM column keeps M2 and M4 only in the nine rows above the halo and
has about 40% of the supply of a clear cut. The demand was measured by
global routing. The baseline, with the cluster centred, used 22.3% of all
tracks (19.7% in revision B), M4 at 36.1% and M6 at 34.0% (32.4% and
28.9%). Its tightest area, at 112%, lay in the east column's 2 um gap, and
three extra passes cleared the overflow. The plan's floorplan was placed
and routed as a trial (r37): 37.5% of M4 and 34.3% of M6 in use, no
overflow after two extra passes, 0.6% of the die above 100% with the
tightest area (114%) at the east column's lower pin corner, no detailed
routing violation, and +67.8 ps of setup after the routed repair. The
detector is therefore left without a fence, and the first full layout's
detailed routing and sign-off DRC decide.

Every object is found by query, as in the earlier levels: the SRAMs by
their master, the units by their registers' names, the pins by port name.

17.4 Power grid
---------------

The strap pitches of revision B are kept: 5.4 um for the M5, M6 and M8
straps and 21.6 um for the M9 pins. Across 155.25 um, the M9 straps make 7
pairs (8 in revision B), so there are 14 supply pins on M9. At the same
power in the smaller die, each M9 strap carries about 8/7 of its current in
revision B over a strap 8% shorter, and the layers below carry the same
power over 15.4% less area, 1.18 times the current density. The end bays
beyond the outer M9 pairs grow from about 9 to 13 um, and cells there are
fed from one side. Taking all three factors on revision B's 1.30%, the
static drop is estimated at about 2.2% on the worse rail, against the
limit of 3%. The sign-off's drop check on the first full layout decides,
and gives where the worst drop lies.

17.5 Clocks
-----------

The ``axi_clk`` offset windows of releases 1.4 and 1.5 are kept, 47 to 67
ps at SS and 18 to 38 ps at FF, as are the ``ICGx5`` SRAM gates with the
SRAM clock slew bound of 80 ps at SS, and 8 ps of hold at every SRAM input
at FF. In the baseline, the tree stage's 28 ps at FF grew by 7 ps in
routing, and the offset came to +70.1 ps at SS, outside its window, with
the SS offset 1.99 times the FF one. The tree stage is therefore set to 22
ps at FF (``CLOCK_OFFSET``), which should give about 29 ps at FF and 58 ps
at SS after routing, near the middle of both windows. The trial of the
plan (r37) measured +26.9 ps at FF and +56.0 ps at SS.

Bank 0's 13 to 16 ps lag in release 1.5 was traced in its routed database
(r34). Each SRAM gate joins the tree on the input net of the feed buffer
of the register leaf nearest to it. The register nearest to bank 0's gate
hung one buffer deeper than those nearest to the other three gates, so
bank 0's gate hung on ``clknet_4_4_0_clk``, a net below a ``BUFx4`` under
the leaf buffer that fed the other gates. Its clock pin arrived at 233.6
ps at SS, against 205.8 to 209.1 ps at the other three. Behind the
``BUFx4`` its input slew was 29.9 ps, against 58.4 to 61.8 ps at the
others, so the gate itself was 9 to 12 ps faster (74.3 ps against 83.5 to
86.5 ps), and the SRAM pin ended 13 to 16 ps late. The baseline repeated
it at bank 3, 8 ps late. The four gates now take one feed net
(``SRAM_CLOCK_COMMON``), that of the register leaf nearest the middle of
their clock pins, so that all four see one input slew, and the four SRAM
clock pins must arrive within 6 ps of each other at SS. ``make
check-clocks`` bounds the spread (``SRAM_CLOCK_WINDOW``). In the trial
(r37) the common net was a ``BUFx12`` leaf feed with eight loads (three
buffers, one detector gate and the four SRAM gates), the gates' clock pins
saw 41.7 to 42.3 ps of slew and arrived within 0.7 ps, and the SRAM pins
arrived within 1.8 ps, with slews of 63.6 to 65.3 ps at SS and at least
15.6 ps of hold at every SRAM input at FF. The SRAM's timing is that of
its typical-only Liberty model, so the SRAM clock slew, the window and
the SRAM input hold are estimates.

17.6 Kept targets
-----------------

The targets of sections 15 and 16 are kept: the 366 spare cells with 39
flops fixed and RVT, at most 180 hold buffers from the routed repair and
1,528 in all, register fanout at most 16, stage balance within 150 ps,
port-register clock spread within 50 ps, SLVT at most 25% of the cells,
and the own checks with their faults planted in revision C's
configuration. The spare pool is not scaled, because the function and its
likely changes are those of revision B.

The placed utilization (placed cells, taps and SRAMs over the core, on
the placed layout) is bounded at 70% in the earlier levels. Placement adds
scan, register copies, spares and its repair to the start of 65.1%, and
gave 75.9% in the baseline and in the trial, after which the tree and the
routed repair add about two points more. It is bounded at 80%, which
leaves about 180 um2 for the tree, the hold buffers (180 at about 0.07
um2 each) and a later change. Over the area that rows and halos leave for
cells, 3,890 um2, the trial's cells fill about 81%.

The stage balance spread rose from 42.7 ps in release 1.4 to 101.1 ps in
release 1.5. Its own report traces the rise. The slowest path of round and
saturate, the fastest stage, fell from 787.5 to 743.3 ps (44.2 ps), and
the branch metrics' rose from 823.6 to 844.4 ps and overtook the tap
chain, whose slowest path fell from 830.2 to 791.0 ps. The 1.5 layout had
26.4% of its cells LVT against 22.7% in 1.4. The spread was 92.6 ps in the
baseline and 113.9 ps in the trial, where the slowest branch metrics path
(869.9 ps) starts at a copy of the reference levels, the broadcast that
the shorter core stretches. The bound of 150 ps is kept and the figure is
reported for each layout.

17.7 Baseline
-------------

Revision B's 1.5 netlist was placed and routed in the revision C outline
with revision B's settings (cluster centred, one feed for each SRAM gate,
28 ps of offset at FF) before any other change (r36):

=======================================  ================  =================
Figure                                   Revision B (r34)  Baseline (r36)
=======================================  ================  =================
Utilization after placement              64.5%             76.1%
Utilization after the tree               65.9%             78.0%
Utilization after the routed repair      66.0%             78.1%
Global route overflow                    0                 0
Setup at global route, SS                +41.8 ps          +38.3 ps
Setup after routing, SS                  +63.3 ps          +43.7 ps
Setup after the routed repair, SS        +69.1 ps          +51.8 ps
Hold after the routed repair, FF         +5.3 ps           +7.1 ps
Hold buffers from the routed repair      26                36
``axi_clk`` offset, SS and FF            in windows        +70.1, +35.2 ps
SRAM clock arrival spread, SS            16.6 ps           8.3 ps
Detailed routing violations              0                 0
Stage balance spread                     101.1 ps          92.6 ps
Scan chains (flops)                      7 x 415, 521      7 x 415, 521
Power on the workload, SS                23.17 mW          not run
Global route wire length                 162,526 um        154,503 um
=======================================  ================  =================

The worst setup path after routing ran from the loop's ``ki`` register
into its frequency integrator (+43.7 ps, against +63.3 ps at revision B's
worst path), and the equalizer, branch metrics and detector groups kept
+58 to +63 ps. The cause of the loop path's loss was not traced. The
baseline's power was not measured, so the first full layout's sign-off
gives revision C's power against the 24.0 mW limit. Sections 17.3 and 17.5 take the
changes from this run: the cluster on the lower edge, the common SRAM
feed and the offset of 22 ps.

17.8 Verification
-----------------

The routed netlist must be proved equal to the 1.5 RTL, and must pass the
1.5 testbench in gate-level simulation. Coverage and mutants are those of
sign-off. The chains are stitched by location after placement, as in every
level, and are flushed on the routed netlist by ``make revc-scan-shift``.
Revision C's abstract may differ from the grade's in its outline, pin
positions and obstructions alone, and ``make revc-compare-lef`` holds
names, directions, layers, sides and order of the pins equal.

CI checks revision C on every landing against its own sign-off
configuration (``signoff/rcd_1g_c.toml``). It runs the lock, design, bench,
coverage and mutants, and places the layout. The placed layout is held to
the floorplan and scan targets (``make revc-ci-flow``): outline, pin sides,
keep-outs, macro orientation and the cluster's place, chains and routing
layers. The netlist at the end of global placement is proved equal to the
1.5 RTL (``make revc-equiv-gpl``), and the early sign-off holds the placed
DEF and ``constraints/rcd_1g_func.sdc`` to revision C's limits (``make
revc-early-place``).

17.9 Result
-----------

The first full layout of the plan gave ``SIGNOFF PASS`` with 29 checks
(r38) at a die of 4,820.5 um2, 15.4% below revision B's. Setup kept +68.2
ps and hold +6.5 ps (revision B: +69.1 and +5.3 ps), power on the workload
came to 23.07 mW at SS against the limit of 24.0 mW, and the static drop
to 1.65% on ``VDD`` and 1.57% on ``VSS``, both at SRAMs, below the
estimate of section 17.4. The offset was +56.0 ps at SS and +26.9 ps at
FF, the four SRAM clock pins arrived within 1.7 ps at SS with slews of
63.6 to 65.3 ps, and every SRAM input kept 15.6 ps of hold at FF. The
routed repair added 65 hold buffers, 317 in all. The loop's registers lie
9.2 um from the ``phase_code`` pins, the 366 spares are where they were
placed and RVT, the largest register fanout is 15, no cell is SLVT, and
the stage balance spread is 113.9 ps. The chains are 415 flops long, and
521 in chain 7.

The equivalence checker did not decide the final 1.5 RTL against the 1.4
RTL with the SRAM's behavioural model (r38), and did not decide that
netlist against the 1.5 RTL either, so the bound bank clock check and the
mutants of section 16.5 still stand in for that proof.
