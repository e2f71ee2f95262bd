Alkes-DDC specification
=======================

Alkes-DDC is the zoom decimator of the oscilloscope acquisition ASIC. It takes two
of the four converter bands, mixes each down with a coarse LO, decimates it by a
parallel-input comb, a recursive integrator-comb and a complex band filter, rotates
each band by a fine NCO, adds the two bands at the crossover, scales and requantizes
the sum to 16-bit I and Q, and streams the result through a two-clock FIFO. It is one
flat block, ``alkes_ddc``, with a 1.2 GHz core clock. There are two copies per ASIC,
one per channel of the oscilloscope.

The ports, the register map, collisions and resets are given in the Alkes-DDC
interface document. This document defines the arithmetic that the reference model
and the RTL share, the timing of a run, and the structure of the data path.

Number formats
--------------

All samples, LO words, taps and NCO entries are two's complement. The following
operators are used throughout.

``rshift(v, s)``
   Rounding shift, ``floor((v + 2^(s-1)) / 2^s)`` for ``s > 0``, and ``v`` for
   ``s = 0``. Ties round towards plus infinity.

``satN(v)``
   Saturation to ``N`` signed bits, ``min(max(v, -2^(N-1)), 2^(N-1) - 1)``.

``wrapN(v)``
   The value of ``v`` modulo ``2^N``, read as a signed ``N``-bit number.

``neg16(v)``
   ``sat16(-v)``, so the negation of -32768 is 32767.

Word index and run
------------------

The data path runs while CONTROL.ENABLE is 1 and the core is out of reset. Each
core_clk cycle of a run carries one input word per band. The word sampled at the
band pins on the core_clk rising edge ``E0 + w`` is word ``w`` of the run. The start
edge ``E0`` is defined as follows. Edges are counted in core_clk cycles, and the
ctl_clk edges coincide with every second core_clk edge.

* After ENABLE rises, ``E0`` is the fourth core_clk edge after the ctl_clk edge at
  which CONTROL.ENABLE changes to 1. CONTROL.ENABLE changes at the same ctl_clk edge
  at which ``s_axil_bvalid`` rises for the write, so ``E0`` is the fourth core_clk
  edge after the one that raises ``s_axil_bvalid``.
* After a core reset with ENABLE at 1, ``E0`` is the sixth core_clk edge after the
  first edge at which ``core_rst_n`` is sampled high.

When both apply, as when ENABLE rises during a core reset or just after it, ``E0``
is the later of the two edges.

A run ends when ENABLE falls or the core enters reset. All data-path state is
cleared at the start of a run, so every run begins from zero state, with the
sample history counted from word 0 (see Band filter).

Words still in the pipeline when a run ends are discarded, and so is a word of
which only the first output was formed. The stream therefore carries a prefix of
the run's words: every delivered word is correct and in order, and no word is
missing ahead of the last one delivered (FIFO overflow aside). How many words of
the tail are delivered is not specified. When a run ends because ENABLE falls, the
words already written into the FIFO are delivered unless a reset clears the FIFO
(Alkes-DDC interface, section Resets).

Band select and capture
-----------------------

Band ``b`` lane ``l`` bit ``k`` is ``band_data[40b + 10l + k]``. Lane 0 is the
earliest sample of the word. Channel ``c`` (0 or 1) takes band ``BAND_SEL[c]``. Its
sample ``s = 4w + l`` is

.. code-block:: none

   d_c[s] = band_valid[b] ? band_data lane l of band b at word w : 0,   b = BAND_SEL_c(w)

A word whose band_valid is low enters the data path as zeros, so the sample rate
never changes. ``BAND_SEL_c(w)`` is the band select active at word ``w``
(see Retune).

Coarse mixer
------------

The active LO table holds 64 words. Word ``a`` holds, for channel ``c`` and lane
``l``, a cosine ``C`` and a sine ``S`` (16 bits each) at bits
``[32p + 15 : 32p]`` and ``[32p + 31 : 32p + 16]``, with ``p = 4c + l``. The raw LO
word of word index ``w`` is ``L_w = table(w)[w mod 64]``, where ``table(w)`` is the
LO table active at word ``w``, and ``L_(-1)`` is zero.

LANE_ROTATE delays the channel's LO sequence by ``r = ROT_c(w)`` samples, 0 to 3,
where ``ROT_c(w)`` is the rotation active at word ``w``. The rotated LO of lane
``l`` is

.. code-block:: none

   lo_c(w, l) = L_w[c, l - r]        if l >= r
              = L_(w-1)[c, l - r + 4] otherwise

Samples stay in time order on lanes 0 to 3. The mixer products, 14 bits each, are

.. code-block:: none

   mi_c[s] = rshift(d_c[s] * C(lo_c(w, l)), 12)
   mq_c[s] = rshift(d_c[s] * S(lo_c(w, l)), 12)

The product of a 10-bit sample and a 16-bit word is at most ``2^24`` in magnitude,
so the rounded result always fits in 14 bits. Software writes ``S`` as minus the
sine for a down-conversion.

The table repeats every 256 samples, so the coarse LO lies on a grid of 18.75 MHz
and a window centre can be up to 9.375 MHz off the grid. The fine NCO acts only
after decimation, so at R = 16 and above some window centres cannot pass the comb
and the integrator-comb. The reachable offset for each R is derived in the document Reachable window
offset, and the driver picks the nearest coarse LO.

Parallel-input comb
-------------------

The comb is the order-3 non-recursive comb of decimation 4, whose response is
``(1 + z^-1 + z^-2 + z^-3)^3``, with the ten coefficients
``h4 = 1, 3, 6, 10, 12, 12, 10, 6, 3, 1``. It takes one word of four samples per
cycle and gives one output per cycle for I and for Q of each channel:

.. code-block:: none

   v_c[m] = sum over k = 0..9 of h4[k] * m_c[4m + 3 - k]

with ``m_c[s] = 0`` for ``s < 0``. The gain is 64, so the output is 20 bits.

Recursive integrator-comb
-------------------------

The decimation is ``R = 2^DECIMATION`` with DECIMATION from 3 to 9, so R is 8 to
512. Three integrators run at the comb rate, in 47-bit wrap-around arithmetic:

.. code-block:: none

   i1[m] = wrap47(i1[m-1] + v[m])
   i2[m] = wrap47(i2[m-1] + i1[m])
   i3[m] = wrap47(i3[m-1] + i2[m])

with zero state before ``m = 0``. The integrator output is taken at the last comb
output of each group of R, ``u[j] = i3[R j + R - 1]``, and three combs of
differential delay 1 run at that rate:

.. code-block:: none

   c1[j] = wrap47(u[j]  - u[j-1])
   c2[j] = wrap47(c1[j] - c1[j-1])
   c3[j] = wrap47(c2[j] - c2[j-1])

with ``u``, ``c1`` and ``c2`` zero before ``j = 0``. The full-precision result needs
``20 + 3 log2 R`` bits, at most 47, so the wrap-around is exact. The output is

.. code-block:: none

   x_c[j] = sat16(rshift(c3[j], 3 DECIMATION + CIC_SHIFT))

for I and Q alike. With CIC_SHIFT at its reset value of 4, a full-scale input gives
a full-scale output.

Band filter
-----------

Each channel has its own complex FIR filter, decimating by 2. Output ``n`` of
channel ``c`` is

.. code-block:: none

   acc_c[n] = sum over t = 0..T-1 of h_c,n[t] * x_c[2n + 1 - t]    (complex products)

where ``x_c[j]`` is zero for ``j < 0`` and for every sample that the current run has
not yet produced. Samples of an earlier run, or from before a core reset, never
enter an output. The tap count is ``T = min(R * MAC_UNITS - 1, 127, TAP_COUNT)``.
``h_c,n`` is the tap set of channel ``c`` active for output ``n`` (see Retune). The
real and imaginary parts of the sum are exact; the accumulators are 40 bits wide,
which holds 127 products of 16 by 16 bits with room to spare.

The sum is reduced to 18 bits and rotated by the channel's NCO phasor ``(nc, ns)``:

.. code-block:: none

   a  = sat18(rshift(re(acc_c[n]), 15))
   b  = sat18(rshift(im(acc_c[n]), 15))
   yr = sat18(rshift(a * nc - b * ns, 15))
   yi = sat18(rshift(a * ns + b * nc, 15))

Fine NCO
--------

Each channel has a 32-bit phase. Output ``n`` of a channel is rotated by the phase

.. code-block:: none

   phi_c[n] = NCO_PHASE_c + (n - n0) * NCO_FREQ_c    (mod 2^32)

where ``n0`` is the first output of the run or of the current tune (see Retune), so
the first output after ENABLE rises, after a core reset and after each retune has
exactly the phase NCO_PHASE in each channel. Bits 31:30 of the phase give the
quadrant ``q`` and bits 29:22 the index ``i`` into the NCO table, whose entry holds
``C`` in bits 15:0 and ``S`` in bits 31:16. The phasor is

.. code-block:: none

   q = 0: (nc, ns) = ( C,       S      )
   q = 1: (nc, ns) = ( neg16(S), C      )
   q = 2: (nc, ns) = ( neg16(C), neg16(S))
   q = 3: (nc, ns) = ( S,       neg16(C))

Crossover sum and requantization
--------------------------------

The two channels are added and scaled:

.. code-block:: none

   zr = yr_0[n] + yr_1[n]                      (19 bits)
   pr = sat16(rshift(zr * SCALE, 16))          SCALE unsigned, 16 bits
   pi = sat16(rshift(zi * SCALE, 16))          zi = yi_0[n] + yi_1[n]

An output clips when ``sat16`` changes the value of ``pr`` or ``pi``, that is when
``rshift(zr * SCALE, 16)`` or ``rshift(zi * SCALE, 16)`` lies outside -32768 to
32767. From release 1.3 every clipping output sets STATUS.CLIP (Alkes-DDC interface,
section Clip).

Two outputs make one stream word: bits 15:0 hold ``pr[2k]``, 31:16 ``pi[2k]``,
47:32 ``pr[2k+1]`` and 63:48 ``pi[2k+1]``. One output leaves every ``2R`` core
cycles, so at R = 8 (a decimation of 64 and a span of 75 MHz) there is one output
per 16 cycles and one word per 32.

Retune
------

The tune consists of the LO table, BAND_SEL, LANE_ROTATE, the tap sets of both
channels, NCO_FREQ and NCO_PHASE. Each has an active and a shadow copy. Software
writes the shadow copies and then sets CONTROL.RETUNE. While ENABLE is 0 the copies
swap at once. While ENABLE is 1 the request is pending until a boundary.

Boundaries are the word indices ``B = k P`` with ``P = max(64, 2R)``, counted from the
start of the run. A pending retune is taken at boundary ``B`` when, at core_clk edge
``E0 + B - 16``, the request is already pending (its write response rose at an
earlier edge) and ``band_valid`` is high for both bands of the shadow BAND_SEL.
Otherwise the next boundary is tried. When a retune is taken at ``B``:

* words ``w >= B`` use the new LO table, BAND_SEL and LANE_ROTATE (the rotation's
  previous word ``L_(B-1)`` still comes from the old table);
* outputs ``n >= B / (2R)`` use the new tap sets and the new NCO settings, with
  ``n0 = B / (2R)``;
* the sample history, the integrators and the combs run on without a break.

STATUS.RETUNE_PENDING clears, and STATUS.ACTIVE_SET toggles, at core_clk edge
``E0 + B + 2P``, when the old copies are no longer read.

Throughput and latency
----------------------

The data path takes 8 samples per core cycle (four lanes of two bands) without a
stall. The band input pin to the mixer product register is five register stages:
capture, band select, operand, and the two multiplier stages. The front of the data path gives a
recursive-stage output 15 core cycles after the pin edge of its last input word,
and the band filter and output stage push a stream word into the FIFO 2R + 16
cycles after its second output's newest sample, so a word enters the FIFO 2R + 31
core cycles after the pin edge of its last input word (47 at R = 8) and is written
at the next core_clk edge. With the FIFO empty and no beat presented,
m_axis_tvalid rises at the fifth acq_clk edge after the core_clk edge that writes
the word, or at the sixth when the write pointer's synchronizer resolves late. The
band filter's slot map and pipeline are given in the document Band filter and
output stage.

Clock domains
-------------

core_clk runs the data path, all table macros and the FIFO write side. ctl_clk is
core_clk divided by 2, edge-aligned, and runs the register port, the register file
and the table loader; paths between the two are timed both ways as synchronous
paths. acq_clk runs the FIFO read side and the stream port and is asynchronous to
both. scan_clk clocks every register in shift mode.
