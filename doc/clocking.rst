Alkes-DDC clocking
==================

The data path, all table macros and the FIFO write side run on core_clk at 1.2 GHz.
The register port and the table loader run on ctl_clk, which is core_clk divided by 2
in the chip clock unit with its rising edges aligned to those of core_clk. The stream
port runs on acq_clk from the acquisition memory controller, asynchronous to both.
In scan shift all registers run on scan_clk.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period (ps)
     - Registers and macros
   * - core_clk
     - chip clock unit
     - 1.2 GHz
     - 833.33
     - data path, LO, history, tap and NCO tables, FIFO write side
   * - ctl_clk
     - chip clock unit, core_clk divided by 2, edge-aligned
     - 600 MHz
     - 1666.67
     - AXI4-Lite slave, register file, table loader
   * - acq_clk
     - acquisition memory controller, asynchronous
     - 800 MHz
     - 1250
     - FIFO read side, stream port
   * - scan_clk
     - tester
     - 100 MHz
     - 10000
     - all registers, in shift mode only

ctl_clk is constrained as a clock generated from core_clk with a division of 2 and is
defined on its own port. Paths between core_clk and ctl_clk are therefore ordinary
synchronous paths, timed in both directions with no exception, and each gets one
core_clk period. The two trees must arrive together at the registers on those paths
(see Skew schedule).

Clock muxes and gates
---------------------

Each domain has one clock mux (``ddc_clock_mux``), which selects scan_clk when
scan_mode is 1. The core and ctl muxes are placed at the south-edge clock pins, where
core_clk, scan_clk and ctl_clk enter side by side, so both functional trees start from
one point and neither mode has a trunk that the other lacks. A trunk across the full
height of the block would cost about 110 to 125 ps, which would break either the
350 ps insertion limit of scan_clk or the match between ctl_clk and core_clk (DR-10
of the design review). The acq mux is placed at the acq_clk pin on the east edge.
Its scan_clk branch runs about 130 um from the south pins and is held to the same
350 ps insertion limit as the other trees.

The muxes are fixed in place and kept whole by the layout, in the low threshold
flavour of the tree buffers. Repair must neither size nor copy a mux: a copy would
take scan_clk from a net of its own, and the registers behind the copies would then
be skewed in shift mode alone. scan_clk meets a root buffer of the tree's own kind at
its pin, which drives the three muxes.

Clock gates (``ddc_clock_gate``) are integrated clock-gating cells whose test enable
is driven by scan_en, so all gates are open during shift.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
     - Timed
   * - func
     - 0
     - 0
     - core_clk, ctl_clk, acq_clk
     - all paths at SS and FF, ports by their budgets
   * - shift
     - 1
     - 1
     - scan_clk through all three muxes
     - shift paths at 100 MHz, ports with half the scan_clk period outside

Scan chains do not cross a clock domain, so in shift mode only the skew within each of
the three trees matters. Chains do not end on the first stage of a synchronizer.

Resets and crossings
--------------------

Each domain has an active-low reset pin and a reset synchronizer
(``ddc_reset_sync``) in that domain. The pin clears the synchronizer's two stages
(``stage1``, ``stage2``) asynchronously, and a plain register (``rst_hold``) behind
them drives the domain's reset. The other registers of the domain use that reset as
a synchronous reset or have no reset. Assertion and release both reach the registers
on a clock edge, so a macro write is either complete or not started when the reset
takes effect. A domain therefore enters reset only while its clock runs. In scan mode
the clear is held off and the reset output is held low, so the three registers shift
like any other.

The tables are written from the ctl domain through the core domain's grants, and a
reset of either domain alone leaves every table write complete and answered OKAY,
or not started and answered SLVERR. The loader holds a table address and write data
only while its request is raised, and a ctl reset clears them at the same ctl_clk
edge as the request, so a grant needs the live request as well as its registered
copy. A table write is acknowledged at the edge that stores it, and the
acknowledge has no reset and holds until the loader drops its request, so a write
stored at the edge at which the core's reset takes effect is answered OKAY.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Pin side
   * - core_rst_n
     - core_clk
     - south
   * - ctl_rst_n
     - ctl_clk
     - south
   * - acq_rst_n
     - acq_clk
     - east

The release and the assertion are resolved differently. The pin rises at any time
against the clock, so ``stage1`` can go metastable when it loads its first 1, and the
release passes ``stage1`` and ``stage2``, two resolving registers, before it reaches
``rst_hold``. The assertion clears ``stage2`` at once, so the input of ``rst_hold``
changes at the pin's own time and ``rst_hold`` is the only register in which the
assertion can resolve. Its settling time is the setup slack of
its worst path at SS: one clock period less the clock-to-output delay, the reset's
fan-out to the farthest register, that register's setup time, the 25 ps uncertainty
and the skew between the two clock pins. The stage1 to stage2 slack is given beside
it, as the time that a second resolving register would have.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Period (ps)
     - Worst end from ``rst_hold``
     - Settling at SS (ps)
     - Stage1 to stage2 at SS (ps)
   * - ``u_core_rst_sync``
     - 833.3
     - ``u_core_control.swap_stage[0]``
     - 267.1
     - 672.3
   * - ``u_ctl_rst_sync``
     - 1666.7
     - ``u_axil_slave.s_axil_rdata[21]``
     - 960.4
     - 1508.2
   * - ``u_acq_rst_sync``
     - 1250.0
     - ``u_out_fifo.read_ptr[4]``
     - 741.3
     - 1087.8

The figures are read by ``make check-paths`` on the routed layout of run flow8
(commit eb322be) with its extracted parasitics. The core path spends 94 ps in the
clock-to-output delay of ``rst_hold``, 120 ps in the reset's fan-out buffers and
294 ps in the next-state logic of the retune swap stage, through which the reset
passes. Its capture clock arrives 20 ps before the launch clock, of which 18 ps
return as reconvergence credit, and the setup time and uncertainty take 55 ps. On
layout flow7 the worst end was the first stage of the FIFO's read pointer
synchronizer, with 222.7 ps.

The core figure is the smallest, and it is enough for a reset for three reasons.

* A late resolution affects the first edge only. The input of ``rst_hold`` stays at 1
  while the pin is low and for two more edges after it rises, so ``rst_hold`` holds a
  settled 1 from its second edge on, and every register of the domain is in reset one
  edge after that. At worst, part of the domain enters reset one cycle after the rest,
  and a register that takes an undefined value at that edge is reset at the next.
* The event occurs once for each reset, not once for each transfer as in a data
  synchronizer.
* The kit gives no resolution time constant for its registers. Taking it as at most
  half the FO4 inverter delay at SS (29.3 ps for INVx1 in the RVT Liberty tables, so
  at most 14.7 ps), 267.1 ps is at least 18 time constants. Taking the window in which the
  assertion can catch ``rst_hold`` as its setup plus hold time (about 30 ps), at most
  5 x 10\ :sup:`-10` of the assertions leave the first edge unresolved, which is once
  in about 4,000 years at one reset a minute.

A second resolving register would have 672.3 ps, about two and a half times as many
time constants, at the cost of one more cycle before the assertion takes effect.

In release 1.1 the drop count's registers and their logic hang on the core and ctl
reset trees, and the ECO could not buffer the standing reset nets. On layout eco1
(``make eco-own-checks``) the settling is 246.2 ps on core_clk, at the same worst end,
and 830.4 ps on ctl_clk, now ending at ``u_axil_slave.s_axil_rdata[22]``. The acq
figure is unchanged. 246.2 ps is at least 16 time constants, and at most 2 x
10\ :sup:`-9` of the assertions leave the first edge unresolved, once in about 1,000
years at one reset a minute, which is judged enough for the same reasons.

Each level keeps a floor under the settling of every reset assertion at SS, the
core reset's settling on its previous release: 246.2 ps for the block at 1.2 GHz,
151.2 ps for the 1.25 GHz grade, 203.6 ps for its low-power revision and 166.0 ps
for the register-file derivative. The three-MAC derivative keeps 173.2 ps, which its
first layout of release 1.7 reached, above the 158.9 ps of release 1.5. The layout steps read the
functional constraints with one more maximum delay, from each ``rst_hold``, of its
clock period less the floor and a guard of 20 ps for the change from estimated to
extracted wires. Setup repair then shortens the reset's paths that would settle in
less, and hold repair, which breaks no setup check, puts none of its delay on them
below that. The hold delay of another path into a pin that the reset also reaches
can still stand between the gate that merges the reset and the pin, as at the first
stage of the FIFO's read pointer synchronizer, whose shift-mode hold check from the
acq branch of scan_clk asks for it, but only within the aim. The aim is the flow's own: the sign-off, the views and the checks
read the constraints without it. ``make check-paths`` fails where a settling,
as reported to 0.1 ps, is under the level's floor.

The FIFO is cleared by a request and acknowledge handshake between its two sides,
so neither pointer moves while the other side uses it. What each reset does at the
ports is given in the interface document, section Resets.

The asynchronous crossings are all between core_clk and acq_clk, and each passes a
two-stage ``ddc_sync``. They are the FIFO's Gray-coded write and read pointers and the
clear request and acknowledge of the FIFO handshake. A path into the first stage of
a synchronizer, and a path from a reset pin into its synchronizer, is bounded by a
maximum delay of one core_clk period (833 ps) counted without clock latency, and has
no hold check. The bound keeps the skew between the bits of a Gray pointer below one
period of either clock.

Timing budget
-------------

The binding paths are timed at SS (0.63 V, 100 C) with 25 ps setup uncertainty, a 5%
derate on cells and nets, and 10% on the macros, whose timing model is typical-only.
A scan flop of the LVT library at SS takes about 70 ps from clock to output and needs
about 25 ps of setup. A macro read takes 218 ps (240 ps derated), and a macro input
needs 50 ps of setup and of hold.

.. list-table::
   :header-rows: 1

   * - Path
     - Fixed parts (ps)
     - Left for logic and wire (ps)
   * - West pin to capture register
     - 542 outside, 25 uncertainty, 25 setup, 15 early derate of a 300 ps capture
       clock, 30 for a register before its group's mean arrival
     - about 195
   * - band_enable register to pin
     - 542 outside, 25 uncertainty, 70 clock to output, 15 late derate, 30 for a
       register after the mean arrival
     - about 150
   * - LO macro to mixer operand
     - 240 access, 25 uncertainty, 25 setup, 10 clock derate
     - about 530, 570 with the early macro clock
   * - 47-bit integrator loop
     - 70 clock to output, 25 setup, 25 uncertainty, 10 clock derate
     - about 700
   * - History or tap macro to MAC operand
     - as for the LO read
     - about 530, 570 with the early macro clock
   * - Register to macro input
     - 70 clock to output, 55 setup, 25 uncertainty, 10 clock derate, 40 early
       macro clock
     - about 630
   * - ctl_clk staging register to LO macro input
     - as above, plus up to 80 between the ctl_clk and core_clk trees
     - about 550

The last column is before the 5% late derate on the data path, which takes a further
twentieth of it. Port budgets count from the mean clock arrival at the registers of
the port, so a port register that arrives early loses setup and one that arrives late
loses hold. The 40 ps that band_data is held after the edge covers the 8 ps hold
uncertainty and a capture register 30 ps after the mean, with the register's
negative hold time and the input wire as the only margin. The capture registers therefore sit within
30 ps of their mean arrival.

The LO read path carries the active-table select, the lane rotate and up to 120 um
of wire from the far table. The history read path carries the half-word select and
the gate that reads history words not yet written in the current run as zero. The
macro read paths fit at offset 0, using about 450 of the 833 ps.

Insertion and skew
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Insertion limit (ps)
     - Skew limit within a group (ps)
   * - core_clk
     - func
     - 350
     - 80
   * - ctl_clk
     - func
     - 420
     - 80, and matched to core_clk at the crossing registers
   * - acq_clk
     - func
     - 350
     - 80
   * - scan_clk
     - shift
     - 350 on each branch, the acq branch included
     - 80

Each scheduled offset is within 150 ps of nominal. ctl_clk has the higher insertion
limit because its registers lie along the north edge, about 190 um from its pin, and
its tree still has to arrive with core_clk's at the registers that exchange data
with it.

The tree builder builds one tree from each mux, with buffers of the LVT library and a
skew bound of 60 ps, and balances the gated branches against the rest. The ctl tree
comes out earlier than the core tree, so delay buffers between the ctl_clk pin and
the functional input of its mux bring its registers to the mean arrival of the core
registers at SS. They sit ahead of the mux, so the shift tree does not carry them.
The SRAM clock pins are taken off the register trees and get a tree of their own from
a buffer beside each mux, which brings them about 50 ps ahead of the registers. Delay
buffers in front of the buffer that drives each pin then set its scheduled offset
(see Skew schedule). Every inserted delay buffer is kept from repair.

The figures below are the insertion of each tree (latest arrival at any of its clock
pins, late derate included), as the project's target check reads it on the routed
layout of run flow8 (commit eb322be) with extracted parasitics. The skew within each tree and the core-to-ctl
offset are given with the skew schedule.

.. list-table::
   :header-rows: 1

   * - Tree
     - Mode
     - Insertion at SS (ps)
     - Insertion at FF (ps)
   * - core_clk
     - func
     - 297.2
     - 175.4
   * - ctl_clk
     - func
     - 286.2
     - 172.3
   * - acq_clk
     - func
     - 163.0
     - 95.7
   * - scan_clk, core branch
     - shift
     - 306.3
     - 177.7
   * - scan_clk, ctl branch
     - shift
     - 257.3
     - 153.5
   * - scan_clk, acq branch
     - shift
     - 230.8
     - 131.2

Skew schedule
-------------

Registers sit at offset 0 of their clocks. The clock pins of the LO, history, tap and
NCO macros are clocked 40 ps early. Each of the 862 inputs of these macros needs 50 ps
of hold at all corners, and at offset 0 a large share of them needs hold buffers at
FF. The early clock relieves that hold. Its cost is setup on the same inputs, among
them the 256-bit LO write bus launched on ctl_clk, and hold on the read paths, whose
margin at FF rests on the typical-only macro model and is therefore an estimate. The
read paths fit without the offset. The comparison that settled the offset is given
under Early macro clock.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Members
     - Intended offset (ps)
     - Reason
     - Measured at SS (ps)
     - Measured at FF (ps)
   * - core registers
     - core_clk
     - all registers on core_clk, the band port registers included
     - 0
     - reference of the core tree, and the band budgets count from the mean arrival
     - skew 24.3
     - skew 18.3
   * - ctl registers
     - ctl_clk
     - all registers on ctl_clk
     - 0
     - paths to and from core_clk are timed both ways without exception
     - -5.3
     - 0.5
   * - acq registers
     - acq_clk
     - FIFO read side and stream port registers
     - 0
     - the stream budget counts from the mean arrival
     - skew 5.8
     - skew 7.8
   * - LO tables
     - core_clk
     - clock pins of ``u_lo_table_0`` and ``u_lo_table_1``
     - -40
     - hold relief on 264 inputs each, the write bus from ctl_clk among them, for
       20 ps of setup on the address and enables
     - -43.5
     - -20.9
   * - history and tap tables
     - core_clk
     - clock pins of ``u_history_0``, ``u_history_1``, ``u_taps_0``, ``u_taps_1``
     - -40
     - hold relief on 73 inputs each, at no loss of setup on them
     - -43.3
     - -21.5
   * - NCO table
     - core_clk
     - clock pin of ``u_nco_table``
     - -40
     - hold relief on 42 inputs, whose address setup slack grows from 49 to 136 ps
     - -41.6
     - -22.5
   * - FIFO write side
     - core_clk
     - write clock pin of ``u_out_fifo_ram``
     - 0
     - 72 switching inputs, padded rather than skewed
     - -4.8
     - -2.0
   * - FIFO read side
     - acq_clk
     - read clock pin of ``u_out_fifo_ram``
     - 0
     - part of the acq group
     - -6.3
     - -5.6
   * - shift
     - scan_clk
     - all registers
     - 0
     - chains stay within one tree
     - skew 24.3, 8.2, 5.8
     - skew 18.3, 7.2, 7.8

Offsets are measured from the mean clock arrival of the core registers, for ctl_clk
as well because its edges are aligned with those of core_clk, and from that of the acq
registers on acq_clk. In shift each tree is measured from its own registers, and the
row gives the skew of the core, ctl and acq branches. A reference group reads 0 by
definition, so its row reports the skew within the group instead. The figures come
from the project's target check on run flow8 (commit eb322be). Each measured
offset must be within 20 ps of intent at SS. The offsets are set at SS, and the
delays shrink at FF, so the early groups read about half their offset there.

Early macro clock
-----------------

The clock tree was built both ways on the same placement (runs dr11zero and flow5,
before the power grid of flow7), once with the LO, history, tap and NCO tables at
offset 0 and once at -40 ps, and each layout was routed and extracted. The setup
slack is the worst over the bus at SS, the hold buffers are those that stand in
front of the macro inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Offset 0
     - Offset -40 ps
   * - Measured offset of the LO, history and tap, NCO groups at SS (ps)
     - -5.4, -4.8, -3.2
     - -40.8, -40.9, -38.9
   * - Hold buffers in the block, count and area
     - 4,087, 347.6 um² (4.9%)
     - 2,918, 245.2 um² (3.5%)
   * - Hold buffers in front of macro inputs
     - 1,856
     - 963
   * - of these, on the LO write bus (2 x 256 bits from ctl_clk)
     - 1,702
     - 899
   * - Setup slack of the LO write bus, ``u_lo_table_0`` / ``u_lo_table_1`` (ps)
     - 279.6 / 137.7
     - 297.1 / 195.9
   * - Setup slack of the LO address and enables (ps)
     - 131.0
     - 110.5
   * - Setup slack of the history and tap inputs (ps)
     - 118.2
     - 141.9
   * - Setup slack of the NCO inputs (ps)
     - 48.9
     - 135.5
   * - Setup slack of the FIFO write inputs, offset 0 in both (ps)
     - 124.5
     - 106.8
   * - Setup slack of the macro read paths (ps)
     - 226.5
     - 263.3
   * - Hold slack of the macro read paths at FF (ps)
     - 146.0
     - 113.4
   * - Worst setup and hold slack of the block, SS and FF (ps)
     - 21.0, 9.6
     - 23.3, 9.7

The early clock halves the hold buffers in front of the macro inputs and removes 29%
of all hold buffers. It costs no setup on the macro input buses as a whole, because
most of the padding that it saves sat on those same paths: only the LO address and
enables, which need little padding, lose 20 ps, and keep 110 ps. The read paths lose
33 ps of hold margin at FF and keep 113 ps, an estimate on the typical-only model. The
schedule therefore keeps the four table groups at -40 ps.

1.25 GHz grade
--------------

Release 1.2 is a 1.25 GHz speed grade of the same design on release 1.0's outline.
Only the clock periods and the port budgets change. The flow takes the grade's
functional constraints when the environment variable ``FLOW_GRADE`` is ``1g25``, and
the scan shift constraints are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (ps)
     - Relation
   * - core_clk
     - 1.25 GHz
     - 800
     - sample rate ÷4, from the chip clock unit
   * - ctl_clk
     - 625 MHz
     - 1600
     - core_clk divided by 2, edge-aligned, paths timed both ways
   * - acq_clk
     - 800 MHz
     - 1250
     - asynchronous, as in release 1.0
   * - scan_clk
     - 100 MHz
     - 10000
     - shift only, as in release 1.0

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside (ps)
     - Held after the edge (ps)
   * - ``band_data``, ``band_valid``, ``band_enable``
     - west
     - core_clk
     - 520
     - 40
   * - ``s_axil_*``
     - north
     - ctl_clk
     - 800
     - 0
   * - ``m_axis_*``
     - east
     - acq_clk
     - 563
     - 0

Paths into the first stage of a synchronizer and from a reset pin are bounded to
800 ps, one core_clk period, without clock latency. The insertion limits of 350 ps
(420 ps on ctl_clk), the 80 ps skew limit within a group, the bound of 150 ps on
scheduled offsets with 20 ps of intent, and the 8% bound on hold-buffer area are the
specification's, and the grade keeps them as given. They are not scaled with the
period. Only the offsets of the skew schedule and the reset settling are derived
again for 800 ps.

Release 1.1 at the grade's clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the grade's first layout, the routed layout of release 1.1 (eco1) was timed
with its extracted parasitics and no change to the layout, by the project's path check
(``scripts/check_paths.tcl``) and further sessions that read the layout the same way.
Run sta12 uses release 1.0's functional constraints and run sta1g25 the grade's. The
table gives the worst path of each group of the path check.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS, 1.2 GHz (ps)
     - Setup at SS, 1.25 GHz (ps)
     - Hold at FF (ps)
   * - band input to capture
     - 32.2
     - 20.9
     - 61.0
   * - capture through band select to the multipliers
     - 34.8
     - 1.5
     - 20.0
   * - LO table read to operand
     - 268.9
     - 235.6
     - 167.4
   * - integrator loops
     - 54.4
     - 21.1
     - 35.3
   * - MAC accumulator loops
     - 95.6
     - 62.3
     - 50.8
   * - MAC operand to product
     - 32.0
     - -1.3
     - 36.8
   * - NCO table read
     - 533.0
     - 499.7
     - 148.0
   * - tap table reads
     - 507.0
     - 473.6
     - 159.5
   * - history reads
     - 482.8
     - 449.5
     - 154.4
   * - ctl to core
     - 58.5
     - 25.2
     - 36.5
   * - core to ctl
     - 159.9
     - 126.5
     - 32.2
   * - FIFO read to stream registers
     - 940.6
     - 940.6
     - 172.9
   * - band enables to pins
     - 34.0
     - 22.7
     - 22.8
   * - worst path of the block, func
     - 25.7
     - -7.7
     - 10.1

Every register-to-register path on core_clk, and every path between core_clk and
ctl_clk, loses the 33.3 ps by which the period shrinks. The west port paths lose
11.3 ps, because their outside share also falls from 542 to 520 ps. Hold does not
depend on the period, so both runs give the same hold figures, and the worst is the
scan input of ``u_input_capture.sel_data[76]``. At 1.2 GHz no endpoint keeps less
than 25.7 ps. At 1.25 GHz 42 endpoints keep less than 10 ps, and 6 of them fail,
with a total of -22.0 ps. The worst of them lie outside the groups of the path check.

Paths to close
~~~~~~~~~~~~~~

The table lists each set of paths that fails or keeps less than 10 ps at SS in run
sta1g25, with the worst path, the main parts of its delay and the lever for the
grade's layout. Clock to output and setup are those of the scan flops at SS.

.. list-table::
   :header-rows: 1
   :widths: 16 8 24 28 24

   * - Paths
     - Worst (ps)
     - Worst path
     - Cause
     - Lever
   * - parallel-input comb (outside the groups), 6 endpoints under 10 ps
     - -7.7
     - ``u_comb4_1.term_i[4][0]`` to ``u_comb4_1.partial_i[1][18]``
     - The 20-bit sum of two terms is a ripple chain of 9 full adders and 4
       majority gates, mostly LVT, 658 ps after a 79 ps clock to output. The RVT
       capture flop takes 28 ps of setup.
     - The grade's synthesis at 800 ps, then SLVT on the chain and an LVT capture
       flop.
   * - recursive comb (outside the groups), 1 endpoint
     - -5.3
     - ``u_cic_0.comb2_first`` to ``u_cic_0.comb3_i[46]``
     - One flag selects zero for the delayed word on all 94 bits of I and Q. Its
       net passes an INVx4 with 27 loads and a buffer with 51 (95 ps), then three
       RVT OA gates (151 ps), before the 47-bit subtract.
     - SLVT on the RVT gates and a buffer tree for the flag. If that is short, the
       RTL change is one copy of ``comb2_first`` for each of I and Q.
   * - MAC operand to product, 23 endpoints
     - -1.3
     - ``u_band_filter.g_unit[1].u_mac.operand_b_im[4]`` to
       ``u_band_filter.g_unit[1].u_mac.product_ri[23]``
     - The 18 by 16 bit multiply in one stage: a select net with 27 loads, the
       partial product adders and the final adder, partly LVT, 659 ps after a
       76 ps clock to output. The capture flop is RVT (31 ps of setup) on a gated
       leaf 11 ps earlier than the launch leaf after reconvergence credit.
     - SLVT on the LVT adders, LVT capture flops. Another multiplier stage would
       move the band filter's slot schedule and is not needed at this margin.
   * - capture through band select to the multipliers, 9 endpoints
     - 1.5
     - ``u_mixer.sample[36]`` to ``u_mixer.sine_high[3][20]``
     - The operand register drives 10 loads (95 ps clock to output), an AND2x2
       drives 30 (60 ps, 105 ps slew), two LVT full adders take 144 ps and the
       carry chain 284 ps. The RVT capture flop takes 32 ps of setup.
     - Sizing of the operand register and the 30-load gate, SLVT on the two full
       adders and the capture flops. No stage can be added, because the five
       stages from the pin to the mixer product are fixed and all in use.
   * - mixer product sum (outside the groups), 1 endpoint
     - 4.3
     - ``u_mixer.cosine_high[6][3]`` to ``u_mixer.mix_i[97]``
     - The launching register is an RVT x1 flop (105 ps clock to output), and
       three RVT OA gates take 157 ps.
     - SLVT on the launching registers and the RVT gates. As above, no stage can
       be added.
   * - output scale (outside the groups), 2 endpoints
     - 5.1
     - ``u_output_stage.scale_held[5]`` to ``u_output_stage.scaled_im[27]``
     - The scale multiply in one stage: an AO33x2 drives 22 loads (76 ps) and an
       LVT AO222 takes 75 ps. The RVT capture flop takes 37 ps of setup.
     - Sizing of the 22-load gate, SLVT on the adders and LVT capture flops.

Each of these paths is a carry chain or a wide select that synthesis mapped for
833 ps. The grade's synthesis times them at 800 ps, and SLVT cells on their cones
take a small part of the room between the 10.4% of cells that release 1.1 uses and
the 32% limit, so none is expected to need an RTL change. SLVT cells are faster at FF
as well, so hold repair follows every setup repair as in release 1.0, with its 10 ps
margin.

The band inputs keep 280 ps inside the block, against 291.3 ps at 1.2 GHz, and their
worst path keeps 20.9 ps. Every band input passes three or four hold buffers (579
in all, 20% of the block's 2,949), 128 ps on average at SS and 49 ps at FF. They are
there for scan shift, whose constraints hold the inputs 0 ps after the mean arrival
of scan_clk where func holds them 40 ps, while the D pins of the capture registers
keep their hold check with scan_en at 1. Without the buffers the hold slack at FF
would be about -28 ps in shift and 14 ps in func. Because a buffer is about 2.6 times
slower at SS than at FF, each picosecond of hold that it gives at FF costs 2.6 ps of
setup at SS. A capture group clocked early costs about 2 ps at SS for each
picosecond at FF, and it may move at most 30 ps from the mean arrival (see Timing
budget), so it would replace about one buffer per input and return less than
10 ps. The grade therefore keeps the capture registers at offset 0 and leaves the
early group for a layout in which the band input keeps less than 10 ps.

Schedule for 800 ps
~~~~~~~~~~~~~~~~~~~

The grade keeps the skew schedule of release 1.0 as the section Skew schedule gives
it: the LO, history, tap and NCO tables at -40 ps and every other group at 0. An
offset is a time, not a share of the period, so it costs and relieves the same at
800 ps as at 833.33 ps, and only the slack around it shrinks. The figures below
are those of run sta1g25, with the four table groups at -40 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup at SS of the LO write bus from the table loader on ctl_clk,
       ``u_lo_table_0`` / ``u_lo_table_1`` (ps)
     - 266.8 / 215.1
   * - Worst setup at SS of the LO address and enables (ps)
     - 136.0
   * - Worst setup at SS of the history and tap inputs (ps)
     - 85.5, address of ``u_taps_0`` from the register port on ctl_clk
   * - Worst setup at SS of the NCO inputs (ps)
     - 92.2
   * - Worst setup at SS of the FIFO inputs, offset 0 (ps)
     - 360.1
   * - Worst setup at SS of the macro read paths (ps)
     - 235.6
   * - Hold buffers in front of macro inputs, of these on the LO write bus
     - 911, 853
   * - Worst hold at FF of the inputs of the four early table groups (ps)
     - 22.8, NCO address
   * - Worst hold at FF of the macro read paths (ps)
     - 148.0, an estimate on the typical-only model

The offsets stay at -40 ps. At offset 0 the macro inputs would gain 40 ps of setup
that none of them needs, since the tightest keeps 85.5 ps with the offset, and would
lose about 20 ps of hold at FF, which cost 893 more hold buffers in front of the
macro inputs in release 1.0 (runs dr11zero and flow5). A larger offset is not taken
either, because the tightest macro inputs come from ctl_clk, whose tree may arrive
up to 20 ps from core_clk's in the grade's layout. None of the paths in Paths to
close passes a macro pin, so no offset would help them. The ctl registers stay at
offset 0 as well: ctl to core keeps 25.2 ps and core to ctl 126.5 ps, and an earlier
ctl tree would spend hold on the LO write bus, which already has 853 hold buffers.
The target check reads the same schedule table for the grade and measures the
offsets on the grade's layout. On eco1 with the grade's constraints it reads the
offsets of release 1.1 (-43.5, -43.3 and -41.5 ps at SS for the LO, history and tap,
and NCO groups), since the tree's arrivals do not depend on the period.

Reset settling and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The settling of each reset assertion, as Resets and crossings defines it, is given
below from run sta1g25.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Period (ps)
     - Worst end from ``rst_hold``
     - Settling at SS (ps)
     - Stage1 to stage2 at SS (ps)
   * - ``u_core_rst_sync``
     - 800.0
     - ``u_core_control.swap_stage[0]``
     - 212.9
     - 638.9
   * - ``u_ctl_rst_sync``
     - 1600.0
     - ``u_axil_slave.s_axil_rdata[22]``
     - 763.8
     - 1441.6
   * - ``u_acq_rst_sync``
     - 1250.0
     - ``u_out_fifo.read_ptr[4]``
     - 741.3
     - 1087.8

The reset paths take as long as in release 1.1 (587.1 ps on core_clk), so the core
and ctl figures lose what their periods lose. 212.9 ps is at least 14 time constants
on the bound of Resets and crossings, and at most 2 x 10\ :sup:`-8` of the assertions
leave the first edge unresolved (a 30 ps window in an 800 ps period), once in about
100 years at one reset a minute. That is judged enough for the same three reasons as
release 1.0's figure, provided that the grade's layout keeps the core path as
short. A second resolving register, an RTL change that delays the assertion by one
cycle, would give 638.9 ps.

On the grade's own layout (layouts g2 and g3, ``make GRADE=1g25 own-checks``) the reset
paths came out longer than on eco1. The figures at SS are:

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Worst end from ``rst_hold``
     - Path (ps)
     - Settling at SS (ps)
     - Stage1 to stage2 at SS (ps)
   * - ``u_core_rst_sync``
     - ``u_out_fifo.u_read_sync.stage1[8]``
     - 646.7
     - 153.3
     - 639.7
   * - ``u_ctl_rst_sync``
     - ``u_axil_slave.s_axil_rdata[19]``
     - 639.0
     - 961.0
     - 1439.6
   * - ``u_acq_rst_sync``
     - ``u_out_fifo.read_gray[3]``
     - 652.6
     - 597.4
     - 1089.7

The core figure is 10.4 time constants on the same bound, so at most 1 x
10\ :sup:`-6` of the assertions leave the first edge unresolved, about once in two
years at one reset a minute. The worst end is the first stage of the FIFO's read
pointer synchronizer, which takes the combined core and acq reset at the east edge,
far from the core reset synchronizer. A late resolution still affects only the first
edge, and a register that takes an undefined value there is reset at the next, so
the figure is accepted for a reset, but it falls short of what release 1.0 and the
plan above gave and is listed as a weakness of the grade. A bound on the reset's
fan-out in the layout, or the second resolving register (an RTL change, 639.7 ps),
would restore it.

The crossings keep their synchronizers, and their bound falls with the period to
800 ps, so that the bits of a Gray pointer stay within one period of the faster
clock. In run sta1g25 the longest bounded path (``u_out_fifo.read_gray[7]`` into
``u_read_sync``) keeps 485.8 ps of the bound, and the first stage of that
synchronizer leaves its second stage 595.6 ps (629.0 ps in run sta12). The FIFO
clear counts its settling in cycles of the side that clears, and the acknowledge must
trail the cleared pointer by more than one period of the receiving clock plus the
bound. On the write side it trails by at least 4 core_clk cycles (3,200 ps), more
than 2,050 ps, and on the read side by at least 2 acq_clk cycles (2,500 ps), more
than 1,600 ps. Both hold at the grade's ratio of 1250 to 800 ps, as they do at
release 1.0's.

Hold in shift at FF
~~~~~~~~~~~~~~~~~~~

The flow repairs hold to a 10 ps margin, and its own final timing of layout g3 reads
+10.0 ps in shift at FF. The sign-off reads +1.9 ps on the same layout. Both figures
belong to the same path, from ``scan_in[1]`` to the scan input of
``u_band_filter.even_sample[48]``, the head of a scan chain. Run holdshift1 is the
sign-off's timing on g3 (``--only timing``). Run holdshift2 times g3 in a layout session
as the finish step does: the flow's four scenes, the constraints read before the wires,
and the flow's extraction of the routed layout. The two runs were then made to differ
in one term at a time. Run holdshift3 repeats holdshift2 on the sign-off's parasitics,
and run holdshift5 then loads the fast corner and the shift mode alone and reads the
parasitics before the constraints, as the sign-off does. Slack is in ps. The last three
columns add up to the difference between the two runs.

.. list-table::
   :header-rows: 1
   :widths: 16 30 9 9 12 12 12

   * - Start
     - End
     - Flow (holdshift2)
     - Sign-off (holdshift1)
     - Extraction (holdshift3)
     - Port reference (holdshift5)
     - Timer
   * - ``scan_in[1]``
     - ``u_band_filter.even_sample[48]`` (SI)
     - 10.0
     - 1.9
     - -4.5
     - -3.4
     - -0.3
   * - ``scan_in[2]``
     - ``u_input_capture.cap_data[1]`` (SI)
     - 11.8
     - 5.8
     - -2.3
     - -3.4
     - -0.3
   * - ``scan_in[3]``
     - ``u_band_filter.g_unit[1].u_mac.acc_im[35]`` (SI)
     - 14.1
     - 8.9
     - -1.6
     - -3.4
     - -0.3
   * - ``scan_in[6]``
     - ``u_input_capture.cap_data[99]`` (SI)
     - 16.0
     - 10.0
     - -2.4
     - -3.4
     - -0.3
   * - ``band_data[120]``
     - ``u_input_capture.cap_data[120]`` (D)
     - 13.8
     - 10.2
     - +0.1
     - -3.4
     - -0.3
   * - ``u_cic_1.delay2_q[46]``
     - ``u_cic_1.comb2_q[36]`` (SI)
     - 11.1
     - 10.4
     - -0.7
     - 0.0
     - 0.0
   * - ``u_core_control.band_enable[0]``
     - ``u_mixer.sine_low[3][5]`` (SI)
     - 11.2
     - 10.6
     - -0.6
     - 0.0
     - 0.0

Two terms of similar size make the gap, and both fall on the paths from the ports. The
hold uncertainty (8 ps), the derates (0.95 and 1.05 early and late), the library corner
and the hold time of the capture flop (9.3 ps on the worst path) are the same in both
timings. Neither includes crosstalk. The clock reaches both ends of the worst path
through the core mux on its scan_clk input in both, by the same cells, and its arrival
differs only by the wires. The routed wires did not eat the margin either, because the
flow's own timing after the detailed route still reads 10.0 ps.

The first term is the reference of the port delays. The shift constraints hold the data
inputs 0 ps after the mean arrival of scan_clk, and that mean is taken as the arrival
of the register clocked closest to it. The route and finish steps read the constraints
before any wire parasitics are loaded, so the flow chooses
``u_comb4_0.partial_q[0][3]``, which lies 0.1 ps from the mean at FF without wires but
3.4 ps after it with the extracted wires of either extraction (run holdshift6). The
sign-off reads the parasitics first and chooses ``u_cic_0.integrator1_q[34]``, which lies
at the mean. The inputs in shift therefore change 3.4 ps later in the flow's timing than
at sign-off, and every path from a port gains that much hold in the flow. Paths between
registers do not depend on the reference. Run holdshift4 reads the flow's own
parasitics before the constraints, as the sign-off does, and the worst path falls from
10.0 to 6.8 ps there.

The second term is the extraction. Both extract with the kit's one set of rules, but
the flow uses the layout tool's own extraction and the sign-off uses OpenROAD's, with
its own via resistance. On g3 the flow's extraction reads 57.9 pF of wire capacitance
against 53.3 pF at sign-off (8.6% more, and 16% more on the median net), with the
resistance within 2%. On the worst path the data are 3.3 ps slower in the flow, mostly
on the net of about 90 um from the input buffer of ``scan_in[1]`` at the south edge to
the hold buffer beside the flop (8.1 fF against 6.8 fF). The capture clock, on the
gated branch of ``u_band_filter.u_even_gate``, arrives 2.3 ps earlier in the flow's
timing. The reference register also arrives 1.1 ps earlier, which takes back part of
this, and the flow keeps 4.5 ps more hold in all. The term is largest on the long nets from the ``scan_in`` ports to the chain
heads, about 0.7 ps between registers and none on the band inputs, whose buffers sit
at the west edge beside their capture registers.

The two timers agree within 0.3 ps given the same parasitics and the same order of
reading (runs holdshift5 and holdshift1). The gap is therefore not a fault of either
timing. The flow reads the layout more favourably for hold than the sign-off does in
two ways, and on g3 the two together cost the paths from the ports in shift up to
8.1 ps of the flow's 10 ps margin.

Release 1.3 puts a spare buffer of the grade (BUFx2, clusters 4_1 and 0_2) into the
scan inputs of the two worst paths, ``u_band_filter.even_sample[48]`` and
``u_input_capture.cap_data[1]``, as part of its metal-only change. The sign-off then
reads +8.9 ps in shift at FF and +10.4 ps in func at FF (run m13), against +1.9 and
+5.4 ps on g3. The worst path in shift is now the third of the table, from
``scan_in[3]``, and the fourth, from ``scan_in[6]``, follows at +10.0 ps. Both come
over nets of about 90 um that use M6, and a buffer on either would reroute the whole
net and change the frozen M6 and V5 masks (the first layout run of the change,
metal4, failed the sign-off's frozen layers on exactly these two nets). They keep
the gap, which the table explains. The band inputs behind them keep about 10 ps,
and a buffer there would cost about 40 ps of their 60 ps of setup at SS.

Low-power revision
------------------

Release 1.4 puts a clock gate in front of each of the nine macro clock pins, so that
a macro sees only the edges at which it is enabled (Alkes-DDC power). The gate is an
ICGx8DC of the low threshold flavour in a wrapper of its own
(``ddc_macro_clock_gate``). The register clock gates hold an ICGx1, which into a
macro pin of about 25 fF gives about 200 ps of delay and a slew over the kit's
320 ps at SS. The gate's enable is the macro's own enable, and its test enable is
``scan_en``, as for the register gates.

Macro branch behind the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock step takes the gates' clock pins off the register trees together with any
ungated macro pin, and builds the early branch of each clock to the gates, from a
root buffer beside the clock mux (``sram_root_core_clk``, ``sram_root_acq_clk``).
Each gate is placed beside its macro's clock pin, 2.6 um from it, and is the last
driver of the pin, with no buffer behind it. Delay buffers go ahead of the gate and
take the macro pin's name (``clock_delay_<instance>_<pin>``). The offset is measured
at the macro pin behind its gate, from the mean arrival of the registers at SS, as
for every other group. The branch reaches the gates 78 to 83 ps ahead of the core
registers, and a gate takes 36 to 40 ps at SS, so the table pins land at -40 ps
without delay buffers and the schedule keeps its intents.

The clock-tree trial (``make GRADE=1g25lp clock-trial``) reads the first placement
with its tree (run lptrial1, commit d8ec018). Times are in ps, and the enable slack
is that of the gate's clock-gating setup check at ENA.

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Slew SS / FF
     - Gate delay SS / FF
     - Offset SS (intent)
     - Enable slack SS / FF
   * - ``u_history_0``, ``u_history_1``
     - 33.9 / 17.1, 34.0 / 17.2
     - 38.6 / 20.2, 39.1 / 20.6
     - -41.3, -41.7 (-40)
     - 269.0 / 531.8, 334.4 / 550.0
   * - ``u_nco_table``
     - 33.9 / 17.1
     - 38.8 / 20.3
     - -44.3 (-40)
     - 256.1 / 514.8
   * - ``u_taps_0``, ``u_taps_1``
     - 34.0 / 17.2, 33.8 / 17.1
     - 38.8 / 20.4, 38.0 / 19.6
     - -39.8, -41.4 (-40)
     - 158.6 / 453.1, 150.9 / 444.9
   * - ``u_lo_table_0``, ``u_lo_table_1``
     - 34.0 / 17.1, 33.8 / 17.0
     - 38.7 / 20.3, 38.1 / 19.7
     - -40.1, -40.1 (-40)
     - 143.6 / 452.1, 121.4 / 439.7
   * - ``u_out_fifo_ram`` wclk
     - 35.2 / 19.0
     - 37.5 / 19.5
     - -7.9 (0)
     - 139.7 / 465.7
   * - ``u_out_fifo_ram`` rclk
     - 33.4 / 16.9
     - 36.0 / 19.2
     - -6.9 (0)
     - 357.4 / 505.9

On the release layout lp2 the target check reads the table groups at -47.3 (LO),
-47.3 (history and tap) and -49.0 ps (NCO) at SS, and the FIFO's write and read pins
at -13.8 and -7.7 ps, each within 20 ps of intent, with gate delays of 35.1 to
38.2 ps and pin slews of 42.9 to 43.8 ps. Hold repair after the tree moves the
registers' mean, which the trial's figures predate.

The own target check follows the clock through each gate on the final layout. It
fails on a macro pin slew over 320 ps, measured as the cell kit measures it (10% to
90%; the SRAM views give 20% to 80%), on a gate whose clock pin hangs on a register
tree, on a buffer between a gate and its pin and on an ungated macro pin.

Enable budget
~~~~~~~~~~~~~

The gate's latch must hold the enable before the gate's clock rises, and the gate's
clock leads the registers by the schedule's offset and the gate's own delay. The
budget of the enable path at a gate is therefore the period less the setup
uncertainty (25 ps), the gate's clock lead, the gate's enable setup (87 to 100 ps
for the ICGx8DC at SS) and the clock-to-output of the launching register. The
table gives it at SS for the trial's layout; the path is the enable logic's own
delay and the margin is the budget less the path. The margin reads about 30 ps more
than the slack, because the slack also counts the launching register's own clock
arrival and the timer's reconvergence credit.

.. list-table::
   :header-rows: 1

   * - Gate
     - Lead
     - Setup
     - Launch
     - Budget
     - Path
     - Margin
     - Launched by
   * - ``u_history_0``
     - 78.6
     - 98.9
     - 97.4
     - 500.1
     - 200.3
     - 299.9
     - ``history_ce[0]`` of the slot sequencer
   * - ``u_history_1``
     - 79.1
     - 100.3
     - 131.9
     - 463.6
     - 98.2
     - 365.4
     - ``history_ce[1]``
   * - ``u_nco_table``
     - 78.8
     - 99.3
     - 114.3
     - 482.7
     - 193.8
     - 288.9
     - ``tab_ack``
   * - ``u_taps_0``
     - 78.8
     - 99.3
     - 117.3
     - 479.6
     - 293.3
     - 186.3
     - ``request_target[0]``
   * - ``u_taps_1``
     - 78.0
     - 97.2
     - 114.3
     - 485.6
     - 304.1
     - 181.4
     - ``tab_ack``
   * - ``u_lo_table_0``
     - 78.7
     - 99.2
     - 109.4
     - 487.7
     - 314.9
     - 172.8
     - ``request_set`` of the LO table
   * - ``u_lo_table_1``
     - 78.1
     - 98.0
     - 109.4
     - 489.5
     - 338.9
     - 150.6
     - ``request_set``
   * - FIFO write gate
     - 37.5
     - 92.8
     - 116.5
     - 528.2
     - 347.0
     - 181.2
     - ``write_ptr[5]``
   * - FIFO read gate (1,250 ps)
     - 36.0
     - 87.0
     - 563.0
     - 539.0
     - 152.5
     - 386.5
     - port ``m_axis_tready`` (input delay)

Every enable, the LO table's access request and the NCO grant among them, keeps at
least 150 ps of margin with the macro's own enable term, so none is computed a cycle
earlier, and every macro sees exactly the edges of release 1.3 at which it is
enabled.

Hold at FF without an ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 removes both terms of the gap in Hold in shift at FF in the flow itself.
The route step reads the constraints of both modes again once the global routes are
loaded, so the port budgets count from the register that the sign-off chooses with
the wires, and the flow repairs hold to 15 ps, the grade's 10 ps and the 4.5 ps by
which the layout tool's extraction reads the worst port path better than the
sign-off's. On layout lp2 the constraints read again took the flow's hold at global
route from its repaired margin to -9.8 ps, and the repair brought it back to
+15.0 ps. The sign-off reads +12.5 ps at FF in both modes (run lp2), on a path
between two scan flops, so no scan input is the worst path any longer. The repair
costs no hold-buffer area against g3 (3.4% of the cell area against 4.0%).

Three-MAC derivative
--------------------

Release 1.5 runs at the specification's clocks with release 1.0's schedule and
release 1.4's macro clock gates and clock step. Core, ctl and acq registers are at
offset 0, and the LO, history, tap and NCO macro pins at -40 ps, measured at each
macro pin behind its gate. The flow reads the constraints again after global routing
and repairs hold to 15 ps, as release 1.4's does.

The clock-tree trial (``make GRADE=mac3 clock-trial``) on the first placement of
layout mac3l4 with its tree gives the figures below (run mac3l4own). Times are in ps,
and the enable slack is that of the gate's clock-gating setup check at ENA.

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Slew SS / FF
     - Gate delay SS / FF
     - Offset SS (intent)
     - Enable slack SS / FF
   * - ``u_history_0``, ``u_history_1``
     - 33.6 / 16.9, 33.7 / 17.0
     - 36.7 / 18.9, 36.8 / 19.0
     - -32.0, -30.9 (-40)
     - 383.1 / 607.2, 387.8 / 600.8
   * - ``u_nco_table``
     - 33.7 / 17.0
     - 36.8 / 19.0
     - -31.6 (-40)
     - 237.8 / 533.2
   * - ``u_taps_0``, ``u_taps_1``
     - 33.7 / 17.0, 33.7 / 17.0
     - 36.8 / 18.9, 36.8 / 18.9
     - -31.3, -31.7 (-40)
     - 138.5 / 475.4, 86.7 / 435.5
   * - ``u_lo_table_0``, ``u_lo_table_1``
     - 33.6 / 16.9, 33.6 / 17.0
     - 36.8 / 18.9, 36.8 / 18.9
     - -30.1, -29.5 (-40)
     - 207.2 / 505.9, 182.5 / 475.0
   * - ``u_out_fifo_ram`` wclk
     - 35.2 / 18.9
     - 37.4 / 19.4
     - +3.9 (0)
     - 198.6 / 488.8
   * - ``u_out_fifo_ram`` rclk
     - 33.5 / 17.0
     - 36.1 / 19.2
     - -6.2 (0)
     - 372.8 / 506.3

The table pins land 8 to 11 ps nearer offset 0 than in release 1.4's trial
(lptrial1), within the 20 ps tolerance. Why the branch leads the registers by less
on the larger outline was not examined. On the final layout
the target check reads the table groups at -33.1 (LO), -33.3 (history and tap) and
-31.5 ps (NCO) at SS, the FIFO's write and read pins at +3.1 and -6.5 ps, gate
delays of 35 to 38 ps and pin slews of 43 to 44 ps (run mac3l4own).

.. list-table:: Insertion on layout mac3l4, SS (run mac3l4own)
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - Limit (ps)
   * - core_clk
     - 313.1
     - 350
   * - ctl_clk
     - 314.4
     - 420
   * - acq_clk
     - 171.5
     - 350
   * - scan_clk through the core, ctl and acq muxes
     - 323.4, 268.6, 200.0
     - 350

On layout mac3l2 the ctl branch of scan_clk read 354.1 ps at SS, over its limit.
Timing-driven global placement had put a BUFx2 on the scan_clk net 32 um north of
the pins, which fed the ctl and acq muxes with a 121 ps edge, so the ctl mux passed
scan_clk 100 ps later than the core mux. The derivative's settings keep the net from
the scan_clk pin to the muxes, and once the port has its root buffer the net behind
it, out of repair, as the muxes already are. All three muxes now take the root
buffer's net directly. The setting is the derivative's alone, so the layouts of
the earlier releases stay as they were.

The sign-off reads hold at FF of +12.4 ps in func and +10.5 ps in shift on layout
mac3l4 (run mac3l4), against the goals of 8 ps set in the level's configuration
before the layout runs.

Register-file derivative
------------------------

Release 1.6 puts the history and tap tables on the two-port register file, so each
table has a read clock (rclk) and a write clock (wclk), each with its own macro clock
gate. The gates grow from nine to thirteen, and every one of them is the last driver
of its pin, as in release 1.4. Both pins of a band table stay in the tables' group at
-40 ps, because every macro input needs 50 ps of hold and the 72 write inputs of each
table are the ones that need the relief. The write inputs were already timed to the
early table clock in release 1.5, so their setup and hold budgets do not change. The
target check reads the schedule of the derivative from the table below, with the
write pins as a group of their own.

Skew schedule of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Members
     - Intended offset (ps)
     - Reason
     - Measured at SS (ps)
     - Measured at FF (ps)
   * - core registers
     - core_clk
     - all registers on core_clk, the band port registers included
     - 0
     - reference of the core tree, and the band budgets count from the mean arrival
     - skew 28.9
     - skew 18.0
   * - ctl registers
     - ctl_clk
     - all registers on ctl_clk
     - 0
     - paths to and from core_clk are timed both ways without exception
     - -8.8
     - -4.4
   * - acq registers
     - acq_clk
     - FIFO read side and stream port registers
     - 0
     - the stream budget counts from the mean arrival
     - skew 4.3
     - skew 6.7
   * - LO tables
     - core_clk
     - clock pins of ``u_lo_table_0`` and ``u_lo_table_1``
     - -40
     - hold relief on 264 inputs each, the write bus from ctl_clk among them, for
       20 ps of setup on the address and enables
     - -42.1
     - -18.6
   * - history and tap tables, read side
     - core_clk
     - read clock pins of ``u_history_0``, ``u_history_1``, ``u_taps_0``, ``u_taps_1``
     - -40
     - hold relief on the 8 read inputs of each table, at no loss of setup on them
     - -44.0
     - -21.0
   * - history and tap tables, write side
     - core_clk
     - write clock pins of ``u_history_0``, ``u_history_1``, ``u_taps_0``, ``u_taps_1``
     - -40
     - hold relief on the 72 write inputs of each table, whose budgets are release 1.5's
     - -43.9
     - -20.9
   * - NCO table
     - core_clk
     - clock pin of ``u_nco_table``
     - -40
     - hold relief on 42 inputs, whose address setup slack grows from 49 to 136 ps
     - -43.0
     - -20.2
   * - FIFO write side
     - core_clk
     - write clock pin of ``u_out_fifo_ram``
     - 0
     - 72 switching inputs, padded rather than skewed
     - -4.4
     - -1.1
   * - FIFO read side
     - acq_clk
     - read clock pin of ``u_out_fifo_ram``
     - 0
     - part of the acq group
     - -8.9
     - -5.7
   * - shift
     - scan_clk
     - all registers
     - 0
     - chains stay within one tree
     - skew 28.9, 13.4, 4.2
     - skew 18.0, 11.8, 6.6

The figures are read by ``make GRADE=mac3rf check-targets`` on layout rf2 (run
rf2own). Each measured offset is within 20 ps of intent at SS.

Why the table pins lead by less
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.4 (lp2) the table pins led the core registers by 47 to 49 ps at SS, in
release 1.5 (mac3l4) by 31 to 35 ps. Without its delay buffers the gated branch is
much the same in both, 222.9 and 213.5 ps from the clock pin to a table pin at SS on
the final layouts. The core register tree of the larger
outline is slower in its two upper levels, by 5 to 7 ps a level, so the register
mean arrived 18 ps later, and the table pins stood at -55 to -61 ps before any delay
buffer. The clock step then put one BUFx2 of the low threshold in front of each table
gate. That buffer moves a pin by 25 to 30 ps, not the 15 ps that the step took for
its first step, so the pins landed at -29 to -32 ps, and a delay buffer can only make
a pin later. Each buffer also loads the branch that the earlier pins hang on, and the
step did not measure those pins again, so they drifted by up to 7 ps more.

On the first layout of release 1.6 (rf1) the branch drives twelve gates along 194 um
of east edge. It reached the table pins 7 to 13 ps later than release 1.4's, mostly
in the wire of its second level, and about half the core registers sat one tree
level higher, 5 ps earlier on average. The pins arrived 7 to 14 ps after their target
at the clock step (-26 to -33 ps), where no delay buffer helps. The level's settings
therefore build the macro branch from SLVT buffers, which brings it about 23 ps
earlier, and let the clock step choose each delay cell from BUFx2 (regular and low
threshold), BUFx3 and BUFx6f of the low threshold, keeping the cell that leaves the
pin nearest its target, or none, in two passes over all pins. On layout rf2 the table
pins stand at -37.7 to -41.9 ps after the clock step and at -42.1 to -44.0 ps on the
final layout. The earlier releases keep their clock step unchanged.

.. list-table:: Clock-tree trial of release 1.6 on layout rf2 (ps)
   :header-rows: 1

   * - Macro pin
     - Slew SS / FF
     - Gate delay SS / FF
     - Offset SS (intent)
     - Enable slack SS / FF
   * - ``u_history_0`` wclk, rclk
     - 35.0 / 18.9, 33.3 / 16.8
     - 34.4 / 18.3, 33.7 / 17.8
     - -40.5, -41.2 (-40)
     - 463.5 / 640.4, 442.5 / 634.8
   * - ``u_history_1`` wclk, rclk
     - 34.7 / 18.7, 33.5 / 17.0
     - 34.4 / 18.2, 33.9 / 17.9
     - -41.4, -41.9 (-40)
     - 182.8 / 510.2, 208.9 / 517.2
   * - ``u_taps_0`` wclk, rclk
     - 34.9 / 18.9, 33.3 / 16.9
     - 34.4 / 18.3, 33.8 / 17.8
     - -37.7, -38.4 (-40)
     - 278.2 / 536.4, 183.8 / 491.4
   * - ``u_taps_1`` wclk, rclk
     - 34.8 / 18.7, 33.4 / 16.9
     - 34.4 / 18.2, 33.8 / 17.8
     - -40.8, -41.4 (-40)
     - 151.1 / 461.6, 142.7 / 459.1
   * - ``u_nco_table``
     - 33.2 / 16.7
     - 33.7 / 17.7
     - -41.2 (-40)
     - 256.3 / 549.0
   * - ``u_lo_table_0``, ``u_lo_table_1``
     - 33.2 / 16.7, 33.2 / 16.7
     - 33.7 / 17.8, 33.7 / 17.8
     - -34.6, -37.6 (-40)
     - 165.9 / 495.1, 79.4 / 434.7
   * - ``u_out_fifo_ram`` wclk
     - 35.2 / 18.9
     - 37.4 / 19.4
     - -1.6 (0)
     - 183.0 / 498.3
   * - ``u_out_fifo_ram`` rclk
     - 33.4 / 16.9
     - 35.7 / 19.1
     - -7.3 (0)
     - 383.6 / 517.2

The trial (``make GRADE=mac3rf clock-trial``, run rf2own) reads all thirteen gated
pins on the placement with its tree. The lowest enable slack is the south LO table's
79.4 ps at SS. On the final layout the pin slews are 42.6 to 43.2 ps, the insertion
of core_clk, ctl_clk and acq_clk is 297.5, 281.0 and 161.2 ps, and the scan_clk
branches through the three muxes 307.9, 291.5 and 189.0 ps, all at SS. The sign-off
reads hold at FF of +10.9 ps in both modes (run rf2), against the goals of 8 ps set
in the level's configuration before the layout runs.

Release 1.7
-----------

Release 1.7 lays every level out again with the skew schedule of its previous
release: the macro clock pins at -40 ps and every other group at 0. The target check
reads each level's schedule from the section that its settings name, as before. The
offsets of the release layouts, from the project's target check (``make
own-checks`` of each level), are:

.. list-table:: Measured offsets of release 1.7 at SS and FF (ps)
   :header-rows: 1

   * - Group
     - 1.2 GHz (e17)
     - 1.25 GHz (e17g)
     - low power (e17lp)
     - three MACs (e17m3)
     - register files (e17rf)
   * - core registers
     - skew 27.4 / skew 17.9
     - skew 26.9 / skew 14.4
     - skew 22.4 / skew 12.7
     - skew 21.5 / skew 12.9
     - skew 21.6 / skew 11.9
   * - ctl registers
     - 5.2 / 5.1
     - -0.3 / 0.9
     - 7.9 / 6.3
     - -0.7 / -0.3
     - 2.4 / 3.4
   * - acq registers
     - skew 9.2 / skew 9.4
     - skew 1.7 / skew 5.3
     - skew 5.9 / skew 7.0
     - skew 4.8 / skew 7.2
     - skew 3.3 / skew 6.3
   * - LO tables
     - -43.7 / -23.8
     - -41.7 / -23.9
     - -28.1 / -18.9
     - -28.4 / -17.5
     - -45.1 / -19.2
   * - history and tap tables
     - -43.5 / -24.4
     - -42.0 / -24.7
     - -27.4 / -19.3
     - -28.6 / -18.5
     - none / none
   * - history and tap tables, read side
     - none / none
     - none / none
     - none / none
     - none / none
     - -41.8 / -18.0
   * - history and tap tables, write side
     - none / none
     - none / none
     - none / none
     - none / none
     - -40.5 / -17.1
   * - NCO table
     - -41.4 / -25.2
     - -40.8 / -26.1
     - -25.3 / -19.6
     - -27.5 / -19.5
     - -35.9 / -16.9
   * - FIFO write side
     - -4.3 / -4.5
     - -5.6 / -6.3
     - -7.7 / -9.7
     - -10.3 / -10.0
     - -3.6 / 0.6
   * - FIFO read side
     - -4.3 / -4.2
     - -5.1 / -4.2
     - -5.0 / -5.3
     - -6.7 / -6.7
     - -8.3 / -5.4

Offsets are measured as in section Skew schedule. A reference group reads its skew.
Every offset at SS is within 20 ps of its intent. The history and tap tables of the
register-file derivative read as two groups, the read and the write pins.

The mend of release 1.7 keeps the core's reset out of the table grants, and the
layout steps keep each level's floor of section Resets and crossings. The settling
of the core reset's assertion on the release layouts, from the project's path
check, is:

.. list-table:: Core reset settling of release 1.7 at SS
   :header-rows: 1

   * - Level (layout)
     - Period (ps)
     - Worst end from ``rst_hold``
     - Floor (ps)
     - Settling (ps)
     - Stage1 to stage2 (ps)
   * - 1.2 GHz block (e17)
     - 833.3
     - ``u_out_fifo.u_read_sync.stage1[8]``
     - 246.2
     - 306.2
     - 672.1
   * - 1.25 GHz grade (e17g)
     - 800.0
     - ``u_out_fifo.u_read_sync.stage1[5]``
     - 151.2
     - 202.7
     - 640.4
   * - low-power revision (e17lp)
     - 800.0
     - ``u_out_fifo.u_read_sync.stage1[8]``
     - 203.6
     - 289.1
     - 640.6
   * - three-MAC derivative (e17m3)
     - 833.3
     - ``u_out_fifo.u_read_sync.stage1[4]``
     - 173.2
     - 236.0
     - 672.3
   * - register-file derivative (e17rf)
     - 833.3
     - ``u_out_fifo.u_read_sync.stage1[8]``
     - 166.0
     - 223.8
     - 673.4

The core figure is the smallest at every level, and its worst end is the first
stage of the FIFO's read pointer synchronizer at the east edge. The ctl and acq
figures are at least 720 ps. Judged as in section Resets and crossings, with a
time constant of at most 14.7 ps and a window of 30 ps, the grade keeps 13.8 time
constants, so at most 4 x 10\ :sup:`-8` of the assertions leave the first edge
unresolved, once in about 50 years at one reset a minute. The derivatives keep 15.2
(register files) and 16.1 (three MACs), with at most 9 x 10\ :sup:`-9`, the
low-power revision 19.7 and the 1.2 GHz block 20.8, with at most 1 x
10\ :sup:`-10`. Every level keeps more than its floor, so at least what its previous
release was judged on. At the first stage of the read pointer synchronizer the
shift-mode hold delay of the crossing from the acq branch of scan_clk still stands
between the gate that merges the core reset into the stage and its data input (on
the grade seven buffers, 238 ps at SS), within the flow's aim. Ahead of that gate the reset's fan-out takes 204 ps there,
from the output of ``rst_hold`` to the output of the gate.
