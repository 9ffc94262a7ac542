.. ==========================================================================
.. r41_main_tap_change.rst: decoded bits after a main-tap change
.. ==========================================================================

r41: Decoded Bits After a Main-Tap Change
=========================================

The Specification, section 7.2, told firmware to set ``SYNC.skip`` to the
larger of the two main taps, but not which of the read's bits from there on
can be trusted. This run measures them in the reference model over every
pair of main taps, to give the preamble that a mark needs after bit
``skip``.

1. Method
---------

``make tap-change`` (commit ``879f439``) runs ``scripts/tap_change.py`` on
the model of the 1.5 sources, with the model's own AXI writes and restart.
Samples are noiseless, with binary weights 16, 8, 4, 2 and 1 on the
symbols (-1 or +1) of bits ``b[n]`` to ``b[n-4]``, and the 32 reference
levels are the same sums. Each equalizer has coefficient 64 at its main
tap and 0 elsewhere, and the timing loop is off. A chain of 40-pair reads
alternates two main taps. In the 80-cycle gap between reads firmware
writes the new main tap, ``SYNC`` with ``skip`` at the larger of the two
taps and ``CTRL.restart``. The channel runs on across the gap, so the new
read's first samples carry the previous read's last bits. Each of the 81
ordered pairs of main taps from 0 to 8 gets 2,000 reads of random bits and
2,000 reads that start with 16 bits of the 2T preamble, 324,000 reads in
all. The script fails if a write lands while a read streams, or if a gap
holds other than one restart pulse.

The decoded bits are taken where they enter the descrambler and numbered
from the tag. Output bit ``j`` of a read with main tap ``m`` is the read's
bit ``j - m``. Bits below ``m`` belong to the previous read's trailing
pairs and are not counted.

A first trial put the levels and samples on the bits (0 and 1) instead of
their symbols, which the case generator uses. It showed wrong bits at
``skip`` after moves up by 2 as well. It was dropped, and the run below
uses symbols. A copy of the script with fixed bits shows the fault: with
main tap 6 then 4, the previous read ending in ``111100101100`` and the
read starting with ``00101101010101``, the output bits are
``101111001101010101``. Output bit 6 is 0 where the read's bit 2 is 1, and
bits 4 and 5, the read's bits 0 and 1, are lost.

2. Result
---------

Moves up and unchanged taps left every bit from ``m`` on right. After a
move down by ``d``, bits ``m`` to ``skip - 1``, the read's own first ``d``
bits, were wrong in 28,582 of 72,000 reads of random bits and in 27,861 of
72,000 with a preamble start. From ``skip`` on, only bit ``skip`` itself
was ever wrong, and only after moves down by exactly 2 from a main tap of
4 or more:

.. code-block:: none

   start    prev new  skip move       reads           lost   wrong  last
   random   4    2    4    -2          2000    463 (  553)      28     0
   random   5    3    5    -2          2000    505 (  615)      37     0
   random   6    4    6    -2          2000    452 (  541)      22     0
   random   7    5    7    -2          2000    454 (  535)      33     0
   random   8    6    8    -2          2000    487 (  582)      35     0
   preamble 4    2    4    -2          2000    493 (  603)     110     0
   preamble 5    3    5    -2          2000    487 (  596)     109     0
   preamble 6    4    6    -2          2000    517 (  642)     125     0
   preamble 7    5    7    -2          2000    467 (  591)     124     0
   preamble 8    6    8    -2          2000    523 (  651)     128     0
   reads 324000; the last wrong bit from skip on is at offset 0, so a mark can start at bit skip + 1

The move from 2 to 0 left bit ``skip`` right in all 4,000 reads. A read
that starts with the preamble loses bit ``skip`` about four times as often
as one of random bits (5.5 to 6.4% against 1.1 to 1.9%). The
Specification, section 7.2, now states that the read's own first ``d``
bits are lost after a move down by ``d``, and that the mark must follow at
least one preamble bit from bit ``skip`` on.

3. Not run
----------

The figure comes from samples, not from a proof over every bit pattern.
Noise, the timing loop, equalizers with more than one tap and main taps
above 8 were not run.
