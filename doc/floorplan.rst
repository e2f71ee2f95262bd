Alkes-DDC floorplan
===================

The block is a rectangle of about 1.6 to 1 with its long edges west and east. Data
enters as 164 band inputs along the west edge, crosses the short dimension from west
to east through the mixers, the comb and recursive stage and the band filter, and
leaves as a 64-bit stream in the middle of the east edge. The register port is on the
north edge and the clocks enter at the middle of the south edge. Each of the eight
SRAM macros sits next to the logic that reads it, with its pins facing that logic.

Coordinates below are core coordinates in microns, with the origin at the south-west
corner of the core. The die is the core plus a margin of 1.08 um (4 rows, 20 sites)
on each side, which holds the pin shapes and the ends of the supply straps.

Area and outline
----------------

Utilization is the area of standard cells, tap cells and macros over the core area,
and starts at 52%. The macro areas come from the kit's LEF views.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um²)
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 2
     - 3112.2
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 4
     - 1444.6
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 1
     - 351.1
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 1
     - 280.9
   * - Total
     -
     - 8
     - 5188.8

The core area follows from the standard-cell area ``Ac`` as

.. code-block:: none

   A = (Ac + 5188.8) / 0.52
   H = sqrt(1.6 A),  W = H / 1.6

rounded up to whole rows (0.27 um) and sites (0.054 um). The first estimate is a core
of 2445 sites by 786 rows, 132.03 x 212.22 um (28,019 um²). At 52% it holds
14,570 um² of cells and macros, which leaves 9,381 um² for standard cells, an average
of 0.19 um² over 50,000 instances. That average corresponds to about one scan flop
(0.36 um²) for each four or five logic cells (0.09 to 0.13 um²). The outline is fixed
from the first synthesis with scan flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - First estimate
     - Measured
   * - Standard-cell area with scan flops (um²)
     - 9,381
     - *not yet measured (first synthesis)*
   * - Core width x height (um)
     - 132.03 x 212.22
     - *follows from the measured area*
   * - Utilization at the first placement (%)
     - 52
     - *not yet measured*

The keep-outs around the macros take about 430 um², 1.5% of the core. They are not
counted in the utilization.

Regions
-------

The regions follow the order of the data path.

* West strip, between the two LO tables and behind the band pins. The capture
  registers sit directly behind the pins, followed by the band select and the
  operand registers. The channel 0 mixers take the north half of the strip, next to
  the read pins of ``u_lo_table_0``, and the channel 1 mixers the south half, next to
  ``u_lo_table_1``. Each table holds the LO words of both channels, so half of each
  table's read bus (128 bits) crosses the strip to the other channel's mixers, a run
  of about 120 um that the LO read budget covers.
* Centre. The parallel-input comb and the recursive stage, channel 0 north of
  channel 1.
* East half. The band filter. The channel 0 MAC unit sits west of ``u_history_0`` and
  ``u_taps_0``, the channel 1 unit west of ``u_history_1`` and ``u_taps_1``. The
  holding registers, the NCO rotation, the third MAC unit where it exists, the
  crossover sum and the output stage fill the middle of the east half, west of the
  NCO table.
* East column, between the FIFO register file and the east edge. The acq clock
  mux, the FIFO read side, its synchronizers and the stream output register.
* North edge. The AXI4-Lite slave, the register file and the table loader, under the
  register pins. The loader's 256-bit write bus to the LO tables starts at the west
  end of this region, next to ``u_lo_table_0``.

Macros
------

Each macro of this kit has all its signal pins on one edge, on M4, which is the west
edge in orientation R0. Read data leaves at the south end of that edge and the clock,
enables and address at the north end. The supply pins are M4 stripes across the whole
macro. The flow finds each macro by its
instance name and places it by the rule in the table. The first-estimate position is
the lower-left corner.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Rule
     - Orientation
     - Pins face
     - First estimate (x, y)
   * - ``u_lo_table_0``
     - fakeram7_64x256
     - north-west corner, flush with the west and north core edges
     - MY
     - east
     - 0, 165.42
   * - ``u_lo_table_1``
     - fakeram7_64x256
     - south-west corner, flush with the west and south core edges
     - R180
     - east
     - 0, 0
   * - ``u_taps_0``
     - fakeram7_128x64
     - north-east corner, flush with the east and north core edges
     - R0
     - west
     - 115.31, 190.62
   * - ``u_history_0``
     - fakeram7_128x64
     - flush with the east edge, 1.08 um below ``u_taps_0``
     - R0
     - west
     - 115.31, 167.94
   * - ``u_history_1``
     - fakeram7_128x64
     - flush with the east edge, 1.08 um above ``u_taps_1``
     - MX
     - west
     - 115.31, 22.68
   * - ``u_taps_1``
     - fakeram7_128x64
     - south-east corner, flush with the east and south core edges
     - MX
     - west
     - 115.31, 0
   * - ``u_nco_table``
     - fakeram7_256x32
     - centred on the core's height, back to back with the FIFO 1.08 um west of it
     - R0
     - west
     - 98.03, 85.11
   * - ``u_out_fifo_ram``
     - fakeregfile_128x64
     - centred on the core's height, 16.2 um in from the east edge
     - MY
     - east
     - 107.47, 89.31

The two LO tables are mirror images about the core's horizontal centre line, so the
read pins of both face the mixers in the middle of the west strip and the clock pin
of ``u_lo_table_1`` lies near the clock entry on the south edge. The history and tap
macros of each channel are stacked with their read pins towards the MAC unit. The tap
macros take the corners because they are written only from the register side, and
the history macros sit nearer the centre, where the recursive stage delivers the
samples that they store. ``u_history_1`` and ``u_taps_1`` are the mirror images of
``u_history_0`` and ``u_taps_0``.

The FIFO register file faces east because its read side belongs to acq_clk, and the
column in front of it then holds the whole acq_clk domain next to the stream pins,
which keeps that clock tree small. Its write side, 64 data bits, 7 address bits and
the enable, crosses the NCO table and the register file on M5 to M7, a run of about
20 um. The column is 16.2 um wide, so its rows are wider than 14 um after the
keep-out and get tap cells.

Keep-outs
---------

Each macro has a hard keep-out, in which no standard cell is placed, and on its pin
edge a partial blockage, which global placement fills to at most half. The rest of
the partial blockage is left for the hold buffers that the hold repair inserts at the
macro inputs.

.. list-table::
   :header-rows: 1

   * - Edge
     - Hard keep-out (um)
     - Partial blockage (um)
   * - pin edge
     - 1.08
     - 5.4 beyond the keep-out, 50% density
   * - other edges inside the core
     - 0.54
     - none
   * - edges flush with the core boundary
     - 0
     - none

Two macros that face each other with their backs or sides are placed so that their
keep-outs touch (1.08 um apart), and no row is left between them. Any other gap
between a macro and another macro or the core edge is at least 14 um, so each row
beside a macro is long enough to hold tap cells.

The partial blockage is sized from the hold padding at offset 0 of the macro clock.
With a launching clock that arrives up to 80 ps before the macro clock, an input needs
up to about 100 ps of padding at FF, three hold buffers of 0.09 um² each. The LO table
has 264 switching inputs and would need about 70 um², against 126 um² that its
partial blockage leaves free. A history or tap macro needs about 19 um² of its 58 um².

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layer
     - Pitch (um)
     - Span (um)
   * - West
     - band_data[159:0], band_valid[3:0], band_enable[3:0]
     - 168
     - M4
     - 0.624
     - y 53.7 to 158.5
   * - North
     - s_axil_aw*, w*, b*, ar*, r*
     - 114
     - M5
     - 0.576
     - x 41.4 to 107.1
   * - East
     - m_axis_tdata[63:0], m_axis_tvalid, m_axis_tready, acq_clk, acq_rst_n
     - 68
     - M4
     - 0.624
     - y 84.9 to 127.3
   * - South
     - core_clk, ctl_clk, scan_clk, core_rst_n, ctl_rst_n, scan_mode, scan_en,
       scan_in[15:0], scan_out[15:0]
     - 39
     - M5
     - 0.576, 2.304 between clocks
     - centred on x 66.0

The pitches are whole multiples of the layer's track pitch (13 tracks of M4 and 12 of
M5). Each span keeps at least 5.4 um clear of the macros on its edge, so no pin sits
in front of a macro.

West pins are ordered by lane from north to south (lane 0 first). Within a lane they
are ordered by bit, and the four bands of each bit are side by side, so each
band-select multiplexer takes four neighbouring pins. band_valid[3:0] and
band_enable[3:0] sit in the middle, between lanes 1 and 2.

North pins run from west to east in the order of the AXI4-Lite channels: write
address, write data, write response, read address and read data.

East pins are centred on the FIFO. m_axis_tdata[63:32] is north of the middle and
m_axis_tdata[31:0] south of it, with m_axis_tvalid, m_axis_tready, acq_clk and
acq_rst_n between the two halves.

South pins are ordered from west to east as scan_in[7:0], scan_out[7:0], scan_mode,
core_rst_n, core_clk, scan_clk, ctl_clk, ctl_rst_n, scan_en, scan_in[15:8] and
scan_out[15:8]. scan_clk lies between the two clocks that it replaces in shift mode,
and the core and ctl clock muxes are placed at these pins.

Power grid
----------

The block has one supply pair, VDD and VSS. The grid is built as follows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - Purpose
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (a rail on each row boundary)
     - standard-cell rails, cut at the macro keep-outs
   * - M5
     - vertical
     - 0.12
     - 2.16, over macros only
     - macro grid, joined by V4 to all M4 supply stripes of the macro
   * - M8
     - horizontal
     - 0.48
     - 10.8, VDD and VSS 5.4 apart
     - joins the M9 straps and lands the macro grids
   * - M9
     - vertical
     - 0.48
     - 21.6, VDD and VSS 10.8 apart
     - block supply pins, and via stacks down to the rails

The rails reach M9 through a via stack wherever an M9 strap crosses a rail of its
net. The M5 macro straps reach M8 through stacks at each crossing. Each M9 strap is a
block supply pin along its whole length, so the chip can connect anywhere above the
block.

The M8 pitch puts at least two straps of each net across each macro, the shortest
being 21.6 um high. The M9 pitch is set by routing rather than by drop. Each via
stack to the rails blocks the vertical tracks of M3, M5 and M7 beneath the strap, and
one strap every 10.8 um costs about 4% of those tracks.

Static drop
-----------

The limit is 3% of the supply on each rail, 21 mV at the typical corner's 0.7 V,
counted from the block's M9 pins. The estimate below uses the specification's 3 mW
per SRAM macro and an estimated 20 mW for the standard cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Measured
   * - Macro power, 8 x 3 mW (mW)
     - 24
     - taken as given
   * - Standard-cell power (mW)
     - about 20
     - *not yet measured (workload run)*
   * - Current on each rail at 0.7 V (mA)
     - about 63
     - *not yet measured*
   * - Drop along a rail between stacks, 21.6 um apart (mV)
     - 0.5
     - *not yet measured*
   * - Drop in a via stack from M9 to a rail (mV)
     - 1.0
     - *not yet measured*
   * - Drop from M9 to an LO table's supply pins (mV)
     - about 5
     - *not yet measured*
   * - Worst drop, limit 21 mV (mV)
     - about 6
     - *not yet measured*

A rail carries 0.55 uA per um of its length (the cell current spread over 51,900 um
of rail of each net) and has 15 ohm per um with M1 and M2 in parallel. An LO table
draws 4.3 mA, which flows through about 60 stacks from its M5 straps to four M8 straps
and then along M8 to the nearest M9 strap. Drop inside the macro is not modelled.

Routing layers
--------------

Signals are routed on M2 to M7, and M1 is used only inside the cells. M8 and M9 carry
only the supply grid. Over a macro, whose obstructions cover M1 to M4, signals may
cross on M5 to M7 between the macro grid straps.
