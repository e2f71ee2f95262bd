Alkes-DDC interface
===================

The block has four clock domains, a 164-bit band input with its enables on the west
edge, a 32-bit AXI4-Lite register port on the north edge, a 64-bit AXI4-Stream master
on the east edge and the clock, reset and scan pins on the south edge. This document
gives what is seen at the ports and in the registers, fully enough to verify the
block from it. The arithmetic of the data path and the timing of a run are in the
Alkes-DDC specification, sections Word index and run, and Retune.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - core_clk
     - 1
     - in
     - 
     - 1.2 GHz core clock from the chip clock unit
   * - ctl_clk
     - 1
     - in
     - 
     - 600 MHz, core_clk divided by 2, rising edges aligned with core_clk
   * - acq_clk
     - 1
     - in
     - 
     - 800 MHz stream clock, asynchronous
   * - scan_clk
     - 1
     - in
     - 
     - 100 MHz shift clock
   * - core_rst_n, ctl_rst_n, acq_rst_n
     - 1 each
     - in
     - asynchronous
     - active-low reset of each domain
   * - band_data
     - 160
     - in
     - core_clk
     - band ``b`` lane ``l`` bit ``k`` at ``40b + 10l + k``, lane 0 earliest
   * - band_valid
     - 4
     - in
     - core_clk
     - band ``b`` carries samples in this word
   * - band_enable
     - 4
     - out
     - core_clk
     - band ``b`` is requested from the converter interface
   * - s_axil_aw*, w*, b*, ar*, r*
     - 16-bit address, 32-bit data
     - 
     - ctl_clk
     - AXI4-Lite slave, without AxPROT
   * - m_axis_tdata, m_axis_tvalid, m_axis_tready
     - 64, 1, 1
     - out, out, in
     - acq_clk
     - AXI4-Stream master, no TLAST
   * - scan_mode, scan_en
     - 1 each
     - in
     - static, scan_clk
     - scan_mode selects scan_clk for every register, scan_en shifts
   * - scan_in, scan_out
     - 16 each
     - in, out
     - scan_clk
     - scan chains; scan_out is 0 while scan_mode is 0

band_enable[b] is 1 while ENABLE is 1, the core is out of reset and band ``b`` is in
the active BAND_SEL or, while a retune is pending, in the shadow BAND_SEL. It is a
register output and follows a change of these within 4 core cycles.

Register map
------------

Addresses are byte addresses. Every access is a whole 32-bit word: a write with
WSTRB other than 0xF ends with SLVERR and changes nothing. An address that is not
a multiple of 4 ends with SLVERR, and a read of it returns 0. Bits outside a
register's fields are ignored on a write and read as 0. Reads of write-only bits
return 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - R
     - 0x414C_4B31
     - block identifier
   * - 0x0004
     - CONTROL
     - RW
     - 0
     - [0] ENABLE; [1] RETUNE, write 1 to request a retune, reads 1 while one is
       pending
   * - 0x0008
     - STATUS
     - R, W1C
     - 0
     - [0] CORE_RESET, the core is in reset, set at the second core_clk edge after
       core_rst_n falls and cleared at the fourth after it rises; [1] RETUNE_PENDING;
       [2] ACTIVE_SET, the copy of the tune now active; [3] OVERFLOW, sticky, write 1
       to clear;
       [15:8] SWAP_COUNT, swaps of the tune, at a boundary or at once, modulo 256,
       advancing at the edge at which ACTIVE_SET toggles;
       [23:16] DROP_COUNT, words dropped at the FIFO write side, saturating at 255,
       cleared with OVERFLOW (release 1.1; 0 in release 1.0);
       [4] CLIP, sticky, an output was saturated at requantization, write 1 to
       clear (release 1.3; 0 in releases 1.0 to 1.2)
   * - 0x000C
     - DECIMATION
     - RW, E
     - 3
     - [3:0] log2 R, 3 to 9; other values end with SLVERR
   * - 0x0010
     - TAP_COUNT
     - RW, E
     - 127
     - [6:0] most taps per output
   * - 0x0014
     - CIC_SHIFT
     - RW, E
     - 4
     - [3:0] extra right shift after the integrator-comb
   * - 0x0018
     - SCALE
     - RW, E
     - 0x4000
     - [15:0] unsigned gain of the crossover sum
   * - 0x001C
     - CONFIG
     - R
     - 
     - [1:0] MAC_UNITS, the number of complex MAC units (2 or 3); [7:4] REVISION,
       the revision of the function, 1 in releases 1.3 and 1.4 (release 1.3; 0 in
       releases 1.0 to 1.2)
   * - 0x0020
     - BAND_SEL
     - RW, S
     - 0x4
     - [1:0] band of channel 0; [3:2] band of channel 1
   * - 0x0024
     - LANE_ROTATE
     - RW, S
     - 0
     - [1:0] rotation of channel 0; [3:2] rotation of channel 1
   * - 0x0028
     - NCO_FREQ_0
     - RW, S
     - 0
     - phase step of channel 0 per output
   * - 0x002C
     - NCO_FREQ_1
     - RW, S
     - 0
     - phase step of channel 1 per output
   * - 0x0030
     - NCO_PHASE_0
     - RW, S
     - 0
     - phase offset of channel 0
   * - 0x0034
     - NCO_PHASE_1
     - RW, S
     - 0
     - phase offset of channel 1
   * - 0x1000 - 0x17FC
     - LO_TABLE
     - RW, S, T
     - 
     - shadow LO table, word ``a`` lane ``p`` at ``0x1000 + 32a + 4p``,
       ``{S, C}``
   * - 0x2000 - 0x21FC
     - TAPS_0
     - RW, S, T
     - 
     - shadow tap set of channel 0, tap ``t`` at ``0x2000 + 4t``, ``{im, re}``
   * - 0x2400 - 0x25FC
     - TAPS_1
     - RW, S, T
     - 
     - shadow tap set of channel 1, tap ``t`` at ``0x2400 + 4t``
   * - 0x3000 - 0x33FC
     - NCO_TABLE
     - RW, T
     - 
     - entry ``i`` at ``0x3000 + 4i``, ``{S, C}``

Access codes: E, written only while ENABLE is 0; S, a shadow copy, written only while
no retune is pending; T, a table in a core-side macro. Every other address ends with
SLVERR, and a read of it returns 0. A write to ID ends with SLVERR. A run uses the
E registers as they were at its start, up to its last output.

A shadow register reads back its shadow copy. After a retune the shadow copies hold
the tune that was active before it, so software writes every shadow copy before the
next retune. The reset values above are those of both copies.

Tables
------

A table word is wider than the bus, so writes are staged. Writes to LO lanes 0 to 6
go to a staging register and end with OKAY at once. The write to lane 7 writes the
staged lanes and its own data as one 256-bit word to the shadow LO table at the word
address of that write. Writes to an even tap ``t`` are staged, and the write to the
odd tap ``t + 1`` writes taps ``t`` and ``t + 1`` as one word. Each NCO entry is
written alone. Software therefore writes a whole LO word, lanes 0 to 7 in order, and
taps in pairs, even first. The LO table has a staging register of its own, and
TAPS_0 and TAPS_1 share one. A commit uses whatever its staging register holds.

The tap and NCO macros are shared with the data path, which has priority. A table
write or read waits for a free cycle of its macro, and its response (BVALID or
RVALID) waits with it. The data path leaves free cycles in every frame, so a table
access ends within ``2R + 16`` core cycles. A read returns the 32-bit lane or tap
from the macro, not from the staging register.

From release 1.6 the history and tap tables of the three-MAC derivative are
two-port register files (fakeregfile_128x64), as the output FIFO is. Each table
still takes at most one access per core_clk cycle, in the slots of release 1.5, so
its read and write ports are never enabled in the same cycle. A write is stored at
the core_clk edge at which the write port is enabled, and a read of the same word
in the next cycle returns the new word. The macro's model in the project's bench
does the same, so a read never meets a write of its own word. Software sees no
difference.

Collisions and order
--------------------

The slave serves one transaction at a time. When a write (AWVALID and WVALID) and a
read (ARVALID) are first seen in the same cycle, the write is served first;
otherwise transactions are served in the order in which they arrive.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - table write or read against data-path reads of the same macro
     - the data path is served; the access waits for a free cycle and then ends OKAY
   * - RETUNE written while a retune is pending
     - OKAY, and the pending request is unchanged; one swap follows
   * - write to a shadow register or shadow table while a retune is pending
     - SLVERR, nothing written
   * - write to DECIMATION, TAP_COUNT, CIC_SHIFT or SCALE while ENABLE is 1
     - SLVERR, nothing written
   * - RETUNE written while ENABLE is 0
     - the copies swap at once; RETUNE_PENDING stays 0 and ACTIVE_SET toggles
   * - ENABLE cleared while a retune is pending
     - the swap happens with that write
   * - one CONTROL write clears ENABLE and sets RETUNE while ENABLE is 1 and no
       retune is pending
     - the copies swap with that write
   * - one CONTROL write sets ENABLE and RETUNE while ENABLE is 0
     - the copies swap at once, and the run then starts on the new copy
   * - NCO_TABLE written during a run
     - the entry is used from the next read of it, so outputs around the write may
       use either value; software loads the NCO table while ENABLE is 0
   * - any table access while the core is in reset
     - ends at once with SLVERR and changes nothing, and a read returns 0; register
       accesses are served normally
   * - FIFO full when a word is ready
     - the word is dropped and STATUS.OVERFLOW is set
   * - FIFO empty
     - m_axis_tvalid stays 0
   * - a new overflow in the cycle of a write of 1 to STATUS.OVERFLOW
     - OVERFLOW stays set
   * - drops counted at the ctl_clk edge at which a write of 1 to STATUS bit 3 takes
       effect (release 1.1)
     - the count restarts from those drops, so DROP_COUNT reads 1 or 2 and OVERFLOW
       stays set; drops counted at earlier edges are cleared
   * - drops counted at the ctl_clk edge at which a STATUS read takes its data
       (release 1.1)
     - the read returns the count before that edge; the next read shows them
   * - a drop while DROP_COUNT is 255 (release 1.1)
     - DROP_COUNT stays 255 and OVERFLOW stays set
   * - a clip that reaches the ctl_clk edge at which a write of 1 to STATUS bit 4
       takes effect (release 1.3)
     - CLIP stays set
   * - a clip that reaches the ctl_clk edge at which a STATUS read takes its data
       (release 1.3)
     - the read returns CLIP as it was before that edge; the next read shows the clip
   * - a write to STATUS with one of bits 3 and 4 set (release 1.3)
     - only that field clears; OVERFLOW and DROP_COUNT, or CLIP, are kept
   * - a table read in flight when ACTIVE_SET toggles
     - the read returns the copy that was the shadow when the read was accepted
   * - write to ID or CONFIG
     - SLVERR, nothing written

Stream
------

m_axis_tvalid rises when a word is in the output register, and m_axis_tdata is stable
until the beat is accepted with m_axis_tready. Words leave in the order in which they
were formed. The FIFO holds 128 words beside the output register.

Resets
------

Each domain has an active-low reset, asserted asynchronously at the pin. Inside the
block, every register sees both the assertion and the release of its domain's reset
on its own clock edge, through a synchronizer. A pulse of any width is caught, and
acts at the first clock edges after it, so a domain whose clock is stopped during
its reset is reset once the clock runs again. Table contents survive every reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ctl_rst_n alone
     - The register file returns to its reset values, which clears ENABLE, RETUNE,
       ACTIVE_SET, OVERFLOW, DROP_COUNT, CLIP and the staging registers. Drops and
       clips that reach the register file while it is in reset are not counted. The data path stops, band_enable falls
       and no more words are formed; words already in the FIFO still stream out.
       While in reset the register port accepts nothing (AWREADY, WREADY and ARREADY
       are 0) and presents no response. An access in flight when ctl_rst_n falls is
       never answered, and a presented BVALID or RVALID falls without a handshake.
   * - core_rst_n alone
     - The data path and the FIFO are cleared and band_enable is 0. A beat already
       presented on the stream stays until it is accepted; m_axis_tvalid then stays
       0 until a new word is formed. Table accesses end with SLVERR, and
       STATUS.CORE_RESET is 1. The tune, ENABLE, a pending retune, ACTIVE_SET,
       OVERFLOW, DROP_COUNT and CLIP are kept, so with ENABLE at 1 the data path
       starts a new run on the same tables after the reset, and a pending retune is
       taken at a boundary of that run. A word dropped at one of the last two
       core_clk edges before the core domain enters reset may go uncounted, and
       then does not set OVERFLOW either. An output whose clip edge (see Clip) is
       the third core_clk edge after core_rst_n falls may or may not set CLIP.
       Earlier ones set it, and later ones are discarded and set nothing.
   * - acq_rst_n alone
     - m_axis_tvalid is 0 from the second acq_clk edge after acq_rst_n falls, and a
       beat not accepted by then is dropped. The FIFO is cleared. The data path runs
       on, and words formed while the FIFO is being cleared are dropped, set
       STATUS.OVERFLOW and are counted in DROP_COUNT. The count is otherwise kept,
       and so is CLIP. Words lost with the FIFO's contents are not drops and are not
       counted.

The FIFO is cleared by a handshake between its two sides, so that neither pointer
changes while the other side is using it. A reset of either side makes that side
request a clear. The other side stops popping (or pushing), clears its pointer on
its own clock and acknowledges. The requesting side then clears its pointer and
withdraws the request, and the other side resumes. Pushes and pops are held from the
request until the handshake is complete. With acq_clk stopped, the write side holds
and drops every word, setting STATUS.OVERFLOW, until acq_clk runs again and the
handshake completes.

Clear after an acq reset
~~~~~~~~~~~~~~~~~~~~~~~~

The table gives each step of the clear that an acq reset requests, as an edge of one
clock counted from an earlier event. Edge 1 is the first edge after the event. Where
the event is a pin or an edge of the other clock, it may be taken one edge later,
because it passes a synchronizer that can resolve either way, so each crossing adds
an uncertainty of one cycle of the receiving clock.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Edge
   * - The acq domain's registers are reset
     - acq_clk
     - 2 after acq_rst_n falls
   * - The read side requests the clear
     - acq_clk
     - 2 after acq_rst_n falls
   * - The write side drops every word that arrives
     - core_clk
     - from 3 after the request
   * - The write side clears its pointer
     - core_clk
     - 3 after the request
   * - The write side acknowledges
     - core_clk
     - 8 after the request
   * - The acq domain leaves reset
     - acq_clk
     - 3 after acq_rst_n rises
   * - The read side sees the acknowledge
     - acq_clk
     - 2 after the acknowledge, and not before 5 after acq_rst_n rises
   * - The read side clears its pointer and withdraws the request
     - acq_clk
     - 4 after it sees the acknowledge
   * - The write side writes words again
     - core_clk
     - from 4 after the withdrawal

When acq_rst_n stays low for at least 16 acq_clk cycles, the acknowledge is seen at
acq_clk edge 5 after acq_rst_n rises, and the request is withdrawn at edge 9. A word
is written into the FIFO at the core_clk edge 2R + 32 cycles after the pin edge of its
last input word, one edge after it reaches the FIFO (see the Alkes-DDC
specification, section Throughput and latency). Every word that was written before
the drops start and not yet accepted on the stream is lost with the clear, and so is
every word that arrives while the drops last. The first word kept is the first one
written at or after the edge from which the write side writes again.

Only a word dropped at the write side sets STATUS.OVERFLOW, in the same way as a word
dropped on a full FIFO. The flag is set at the next ctl_clk edge, one or two core_clk
cycles after the edge at which the word would have been written. A read returns the
flag as it stood before the ctl_clk edge at which RVALID rises. A read whose RVALID
rises 4 or more core_clk cycles after the dropping edge therefore shows the drop, and
one whose RVALID rises 2 or fewer cycles after it does not.

Drop count
~~~~~~~~~~

From release 1.1, STATUS.DROP_COUNT gives the number of words dropped at the FIFO
write side since the last clear, that is every event that sets OVERFLOW: a word
that meets a full FIFO, and a word that arrives while the FIFO is being cleared
after an acq reset. The count stops at 255 and never wraps. A write of 1 to STATUS
bit 3 clears it together with OVERFLOW.

The count is a register of the ctl_clk domain, beside OVERFLOW in the register file.
The write side runs on core_clk and holds each drop in a pair of flag registers for
two core_clk cycles. Because ctl_clk is core_clk divided by 2 with aligned rising
edges, every ctl_clk edge sees the flags of exactly the two core_clk edges before
it, and adds 0, 1 or 2 to the count. Each drop is therefore counted once, at the
same ctl_clk edge at which it sets OVERFLOW, one or two core_clk cycles after the
edge at which the word would have been written. OVERFLOW is 1 exactly when
DROP_COUNT is not 0, in every read.

A read returns the count as it stood before the ctl_clk edge at which RVALID rises,
with the same window as OVERFLOW above: a drop shows in a read whose RVALID rises
4 or more core_clk cycles after the dropping edge, and not in one whose RVALID rises
2 or fewer cycles after it. The count and the read data register are both on
ctl_clk, so all eight bits are taken at one edge and a read never mixes two values.
Only the drop flags cross from core_clk to ctl_clk, and that path is timed in both
directions, as are all paths between the two clocks.

A write of 1 to STATUS bit 3 takes effect at the ctl_clk edge at which BVALID rises.
The count is then set to the drops that reach that edge, 0, 1 or 2, so that no drop
is lost and OVERFLOW and DROP_COUNT still agree.

Clip
~~~~

From release 1.3, STATUS.CLIP tells software that SCALE is too high for the zoom
window. Every output that the output stage forms while the data path runs sets it
when its requantization saturates ``pr`` or ``pi``, that is when ``sat16`` changes
the value (Alkes-DDC specification, section Crossover sum and requantization). An
output counts whether or not its word is later written into the FIFO, so a word
dropped at the write side and the first output of a word discarded at the end of a
run also set CLIP. CLIP stays set until a write of 1 to STATUS bit 4 or a ctl reset
clears it. Bits 3 and 4 of a STATUS write act independently.

The output stage flags an output at its clip edge, the core_clk edge 2R + 31 cycles
after the pin edge of the output's last input word. For the second output of a word
this is the edge at which the word reaches the FIFO, one edge before it is written.
As for the drop flags, a pair of core_clk flag registers holds each clip for the two
cycles after its clip edge, and CLIP is a register of the ctl_clk domain in the
register file. It is therefore set at the first ctl_clk edge after the clip edge,
one or two core_clk cycles later. A read returns CLIP as it stood before the
ctl_clk edge at which RVALID rises, so a read whose RVALID rises 3 or more core_clk
cycles after the clip edge shows the clip, and one whose RVALID rises 2 or fewer
cycles after it does not.

A write of 1 to STATUS bit 4 takes effect at the ctl_clk edge at which BVALID rises.
A clip whose clip edge is 1 or 2 core_clk cycles before that edge reaches it, and
CLIP then stays set. Clips with earlier clip edges are cleared.

A run ends at the ctl_clk edge at which CONTROL.ENABLE changes to 0, the edge that
raises ``s_axil_bvalid`` for the write. Outputs whose clip edge is at most 5 core_clk
cycles after that edge are still formed and set CLIP. The outputs behind them are
discarded before requantization and set nothing, so CLIP can be cleared while ENABLE
is 0 without a new clip.

CONFIG.REVISION counts revisions of the block's function and reads 1 in release 1.3.
A layout revision that keeps the function keeps REVISION, so release 1.4, the
low-power revision of the 1.25 GHz grade that gates the macro clocks, also reads 1.
CLIP and REVISION read 0 in releases 1.0 to 1.2.

Scan mode
---------

scan_mode selects scan_clk for every register of the three domains, and scan_en
selects the shift path of the scan chains, which are stitched after placement. While
scan_mode is 1 the reset pins have no effect. Automatic test pattern generation
relies on this: every register is out of reset from the first scan_clk edge after
scan_mode rises, whatever the reset pins do, so each capture edge acts on the state
that was shifted in. This holds also for a reset pin that was asserted while its
functional clock was stopped and that has therefore not acted yet.

With scan_en at 0 each domain runs its functional logic on scan_clk from the first
edge. A stream beat presented at entry stays until m_axis_tready accepts it, and the
queued words follow in order. band_enable keeps its value, and the register port
serves accesses with the register contents held. A reset pin that is low when
scan_mode falls acts at the first edges of its functional clock, as the section
Resets describes.

A scan test can also write the tables. In shift and capture the SRAM macros are
clocked by scan_clk (their clock gates open while scan_en is 1), and their enables
and write data come from scan flops, so any macro word may change. This holds for
every release. The block therefore starts again from the steps of Alkes-DDC
integration notes, section Start-up, after a scan test, with every table written
again. The macro enables are not held low in scan mode, because the registers lose
their contents in a scan test anyway, so software configures the block again in any
case, and a hold term would add a gate to each macro's enable and write paths,
whose time the macros' early clock (about 40 ps) already shortens.
