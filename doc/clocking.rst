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
Its scan_clk branch runs about 170 um from the south pins, roughly 95 ps, and is held
to the same 350 ps insertion limit as the other trees.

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

Each domain has an active-low reset pin, sampled by a two-stage synchronizer
(``ddc_sync``) in that domain. The other registers of the domain use the
synchronizer's output as a synchronous reset or have no reset. Assertion and release
both reach the registers on a clock edge, so a macro write is
either complete or not started when the reset takes effect. A domain therefore enters
reset only while its clock runs.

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
limit because its registers lie along the north edge, about 212 um from its pin, and
its tree still has to arrive with core_clk's at the registers that exchange data
with it.

Skew schedule
-------------

Registers sit at offset 0 of their clocks. The clock pins of the LO, history, tap and
NCO macros are candidates for an early offset of about 40 ps. Each of the 862 inputs
of these macros needs 50 ps of hold at all corners, and at offset 0 a large share of
them needs hold buffers at FF. The early offset removes most of that padding. It costs
40 ps of setup on the same inputs, among them the 256-bit LO write bus launched on
ctl_clk. The read paths gain 40 ps as well, but they fit without it. Their hold margin
at FF rests on the typical-only macro model, so it is an estimate.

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
     - not yet measured
     - not yet measured
   * - ctl registers
     - ctl_clk
     - all registers on ctl_clk
     - 0
     - paths to and from core_clk are timed both ways without exception
     - not yet measured
     - not yet measured
   * - acq registers
     - acq_clk
     - FIFO read side and stream port registers
     - 0
     - the stream budget counts from the mean arrival
     - not yet measured
     - not yet measured
   * - LO tables
     - core_clk
     - clock pins of ``u_lo_table_0`` and ``u_lo_table_1``
     - -40, candidate
     - hold relief on 264 inputs each, the write bus from ctl_clk among them, at a
       cost of 40 ps of setup on them
     - not yet measured
     - not yet measured
   * - history and tap tables
     - core_clk
     - clock pins of ``u_history_0``, ``u_history_1``, ``u_taps_0``, ``u_taps_1``
     - -40, candidate
     - hold relief on 73 inputs each, at a cost of 40 ps of setup on them
     - not yet measured
     - not yet measured
   * - NCO table
     - core_clk
     - clock pin of ``u_nco_table``
     - -40, candidate
     - hold relief on 42 inputs, at a cost of 40 ps of setup on them
     - not yet measured
     - not yet measured
   * - FIFO write side
     - core_clk
     - write clock pin of ``u_out_fifo_ram``
     - 0
     - 72 switching inputs, padded rather than skewed
     - not yet measured
     - not yet measured
   * - FIFO read side
     - acq_clk
     - read clock pin of ``u_out_fifo_ram``
     - 0
     - part of the acq group
     - not yet measured
     - not yet measured
   * - shift
     - scan_clk
     - all registers
     - 0
     - chains stay within one tree
     - not yet measured
     - not yet measured

Offsets are measured from the mean clock arrival of the core registers, for ctl_clk
as well because its edges are aligned with those of core_clk, and from that of the acq
registers on acq_clk. In shift each tree is measured from its own registers. A
reference group reads 0 by definition, so its row reports the skew within the group
instead. Each measured offset must be within 20 ps of intent at SS.

The first clock-tree runs, with and without the macro offset, compare the hold-buffer
area and the setup slack of the macro input buses, and settle the three candidate
rows.

At offset 0, an input whose launching register is clocked up to 80 ps before the macro
needs up to about 100 ps of padding at FF, about three hold buffers. Over the 862
inputs that is about 230 um², or 2.4% of the estimated standard-cell area against the
limit of 8% for all hold buffers. This figure is an estimate on the typical-only
macro model.
