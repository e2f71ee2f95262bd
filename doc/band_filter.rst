Band filter and output stage
============================

The band filter (``ddc_band_filter``) computes, for each channel, the decimate-by-2
FIR sum of the Alkes-DDC specification, section Band filter, and rotates it by the
fine NCO of section Fine NCO. The output stage (``ddc_output_stage``) adds the two
channels, scales and requantizes the sum as in section Crossover sum and
requantization, and pairs two outputs into one stream word.

Structure
---------

The filter contains ``MAC_UNITS`` complex MAC units (2 or 3), a slot sequencer, one
NCO per channel and five macros.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_history_0``, ``u_history_1``
     - ``ddc_sram_128x64``
     - one word per frame of the channel, the even CIC output in bits 31:0 and the
       odd one in bits 63:32, each ``{Q, I}``
   * - ``u_taps_0``, ``u_taps_1``
     - ``ddc_sram_128x64``
     - two tap sets, word ``{set, k}`` holds tap ``2k`` in bits 31:0 and tap
       ``2k + 1`` in bits 63:32, each ``{im, re}``
   * - ``u_nco_table``
     - ``ddc_sram_256x32``
     - ``{S, C}`` for 256 angles of the first quadrant
   * - ``u_sequencer``
     - ``ddc_slot_sequencer``
     - slot counter, slot map, history pointer and fill count
   * - ``g_unit[u].u_mac``
     - ``ddc_mac_unit``
     - one complex product per cycle, 18 by 16 bits, and a 40-bit accumulator
   * - ``g_nco[c].u_nco``
     - ``ddc_nco``
     - phase counter and quadrant mapping of channel ``c``

The history word of frame ``n`` holds ``x[2n]`` and ``x[2n+1]``. Tap word ``k``
pairs with the history word of frame ``n - k``. Its even tap multiplies the odd
sample and its odd tap the even sample, so one read of each macro serves two taps.
A channel needs ``K = ceil(T/2)`` history and tap words per output, at most 64.

Each unit is pipelined in four stages: operand register, four real products,
complex sum and accumulator. The accumulator add closes in one cycle. The same
multipliers perform the rotation, with the reduced 18-bit sum as one operand and the
NCO phasor as the other.

Frame timing
------------

A frame is the ``2R`` core cycles in which one output of each channel is formed. The
frame of output ``n`` starts when the CIC presents ``x[2n+1]``. In this section cycle
0 is the cycle in which ``cic_valid`` is high with that sample. Both channels share
the frame.

Each frame has ``2R`` slots. Slot ``s`` passes through the following stages, which
form the filter's pipeline.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers loaded at the end of cycle
     - Work
   * - plan
     - ``s + 1``
     - slot map, macro address, enables and operation tags
   * - access
     - ``s + 2``
     - history, tap or NCO macro access
   * - operand word
     - ``s + 3``
     - read data, or zero, into the channel's operand words
   * - unit operand
     - ``s + 4``
     - half of the word, or the rotation operands, into each unit
   * - product
     - ``s + 5``
     - four real products
   * - complex sum
     - ``s + 6``
     - real and imaginary parts, 35 bits
   * - accumulate
     - ``s + 7``
     - 40-bit accumulator, or the rotated output

The newest history word (word 0) is written in slot 0 and enters the operand word
from its write register, so the write costs no extra macro cycle.

Slot map
--------

Two slots take one history word, even tap first. The rotation takes slot 5. Word
``K_h`` is the half word, of which only the even tap is used, and it shares the
pair of slots 4 and 5 with the rotation. ``K_h`` is ``R - 1`` with two units and
``3R/2 - 1`` with three. Words at or above ``K`` are not read and enter as zero, and
an odd tap at or above ``T`` enters as zero.

With two units, unit ``c`` serves channel ``c`` for the whole frame and both
channels follow the same map. In pair ``p`` the word is ``p`` for ``p < 2``,
``K_h`` for ``p = 2`` and ``p - 1`` above. The map at R = 8 is as follows.

.. list-table::
   :header-rows: 1

   * - Slot
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - word read
     - 0
     -
     - 1
     -
     - 7
     -
     - 2
     -
     - 3
     -
     - 4
     -
     - 5
     -
     - 6
     -
   * - tap of unit ``c``
     - 0
     - 1
     - 2
     - 3
     - 14
     - rot
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13

With three units, unit 2 serves channel 0 in slots 0 to ``R - 1`` and channel 1 in
slots ``R`` to ``2R - 1``. In its half of the frame a channel reads one word per
slot, the channel's own unit takes the even tap and unit 2 the odd tap. In the
other half the channel's own unit works in pairs of slots as with two units. In
slot 5 unit 0 rotates while unit 2 takes the even tap of channel 0's half word. The
map at R = 8 is as follows.

.. list-table::
   :header-rows: 1

   * - Slot
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - channel 0 word read
     - 0
     - 1
     - 2
     - 3
     - 4
     - 11
     - 5
     - 6
     - 7
     -
     - 8
     -
     - 9
     -
     - 10
     -
   * - tap of unit 0
     - 0
     - 2
     - 4
     - 6
     - 8
     - rot
     - 10
     - 12
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
     - 21
   * - tap of unit 2
     - 1
     - 3
     - 5
     - 7
     - 9
     - 22
     - 11
     - 13
     - 7
     - 9
     - 11
     - 13
     - 15
     - 17
     - 19
     - 21
   * - channel 1 word read
     - 0
     -
     - 1
     -
     - 11
     -
     - 2
     -
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - tap of unit 1
     - 0
     - 1
     - 2
     - 3
     - 22
     - rot
     - 4
     - 5
     - 6
     - 8
     - 10
     - 12
     - 14
     - 16
     - 18
     - 20

Unit 2 serves channel 0 in slots 0 to 7 and channel 1 from slot 8. The maps at
larger R follow the same rules. Slots that reach words at or above ``K`` are idle,
so at R = 64 with two units the frame is full (127 taps and the rotation), and from
R = 128 on part of every frame is idle.

The NCO table is read for channel 0 in slot 8 and for channel 1 in slot 9.

Holding register and rotation
-----------------------------

A unit restarts its accumulator with the product of slot 0 of the next frame. In
that cycle (the end of cycle ``2R + 7``) the finished sum of frame ``n`` is added
to the third unit's share and stored in the channel's holding register, 40 bits
for each of I and Q. With two units the share is zero. With three units channel 1's
share is unit 2's accumulator, which restarts in the same cycle, and channel 0's
share is a partial register loaded when unit 2 turns to channel 1 (the end of
cycle ``R + 7``).

The held sum is rounded and saturated to 18 bits in the next cycle, and the
rotation in slot 5 of frame ``n + 1`` uses it with the phasor of output ``n``. The
sum of frame ``n`` is therefore never rotated in frame ``n``, and every slot of the
units except slot 5 is free for taps, which gives ``T = R x MAC_UNITS - 1`` at
R = 8. A frame without a new sample pair, which follows the last pair of a run,
still performs the rotation but reads and writes no macro.

History zero-forcing
--------------------

The sequencer counts the history words written since the run's first CIC output
(``cic_first``), up to 64. A word whose age ``k`` is not below the count is not read,
and its operand word is loaded with zero. Samples of an earlier run, or from before
a core reset, therefore never enter an output, and the history macro needs no
clearing.

NCO and retune
--------------

Output ``n`` uses the tap set and the NCO copy given by ``cic_set`` of ``x[2n+1]``.
The tap set selects the upper address bit of the tap macro. The NCO selects
``NCO_FREQ`` and ``NCO_PHASE`` of that copy in cycle 1, steps its phase counter in
cycle 2 and adds the phase offset in cycle 3. The counter is cleared instead of
stepped for the run's first output and for an output whose set differs from that
of the output before it, so these outputs have exactly the phase ``NCO_PHASE``.

The table entry is read in slot 8 or 9 and mapped to the quadrant of phase bits
31:30 in the two cycles after the read. The phasor register then holds until the
rotation in slot 5 of the next frame.

Table access
------------

Table writes and reads from the register side arrive on the table channel
(``tab_req``, ``tab_ack``, four-phase). The request and its target are sampled into
core registers, and the access takes the first cycle in which the slot map leaves
the addressed macro idle. The acknowledge rises two cycles after the access, with
the read data in ``tab_rdata``, and falls after the request falls.

.. list-table::
   :header-rows: 1

   * - Macro
     - Free slots at R = 8, two units
     - Free slots at R = 8, three units
   * - ``u_taps_0``
     - odd slots
     - 9, 11, 13 and 15
   * - ``u_taps_1``
     - odd slots
     - 1, 3, 5 and 7
   * - ``u_nco_table``
     - all but 8 and 9
     - all but 8 and 9

The longest run of busy tap slots is nine (channel 0 with three units), so the
acknowledge rises at most 12 core cycles after the request, well inside the bound
of ``2R + 16`` cycles in the Alkes-DDC interface, section Tables. While no run is
active every cycle is free.

Output stage
------------

The output stage takes ``bf_valid`` with both channels' rotated outputs, forms the
19-bit crossover sum in the first cycle, multiplies it by ``SCALE`` in the second
and rounds and saturates to 16 bits in the third. The first output of a pair is
held in the low half of the word. The second completes the word, which is pushed
into the FIFO. ``bf_first`` marks the run's first output, which always starts a
word, so the pairing restarts at each run.

When ``run`` falls, the sequencer and the output stage return to idle. Outputs that
are still in the pipeline are dropped, and a half-filled word is discarded.

Latency
-------

The latency is counted from cycle 0 of the frame of output ``n``, in which the filter
input presents ``x[2n+1]``. ``bf_valid`` is high in cycle ``2R + 13``, and the push of
the word that completes with output ``n`` is in cycle ``2R + 16``. A word's first
output waits one more frame for its partner.

.. list-table::
   :header-rows: 1

   * - R
     - ``bf_valid`` (cycles)
     - push (cycles)
   * - 8
     - 29
     - 32
   * - 16
     - 45
     - 48
   * - 32
     - 77
     - 80
   * - 64
     - 141
     - 144
   * - 128
     - 269
     - 272
   * - 256
     - 525
     - 528
   * - 512
     - 1037
     - 1040

The latency from the band pins adds the fixed delay of the front end from the last
input word of the output to the CIC output that presents ``x[2n+1]``.
