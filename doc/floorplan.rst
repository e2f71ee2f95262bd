Alkes-DDC floorplan
===================

The block is a rectangle of about 1.6 to 1 with its long edges west and east. Data
enters as 164 band inputs along the west edge, crosses the short dimension from west
to east through the mixers, the comb and recursive stage and the band filter, and
leaves as a 64-bit stream at the middle of the east edge. The register port is on the
north edge and the clocks enter at the middle of the south edge. Each of the eight
SRAM macros sits next to the logic that reads it, with its pins facing that logic.

Coordinates below are core coordinates in microns, with the origin at the south-west
corner of the core, except where pins are given in die coordinates. The die is the
core plus a margin of 1.08 um (4 rows, 20 sites) on each side, which holds the pin
shapes and the ends of the supply straps. The floorplan script finds every macro,
port and clock mux by query and places it by the rules below.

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

rounded up to whole rows (0.27 um) and sites (0.054 um). The first synthesis with
scan flops gave 6,446 um² of cells and taps, so A is 22,375 um², H is 189.2 um and W
is 118.3 um. The core is 704 rows by 2198 sites, 118.69 x 190.08 um (22,561 um²), and
stays fixed from that synthesis on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core width x height (um)
     - 118.69 x 190.08
   * - Die width x height (um)
     - 120.85 x 192.24
   * - Utilization at the floorplan (%)
     - 52.0
   * - Utilization at the end of the flow (%)
     - 55

The clock tree, the port buffers and the hold buffers add the three points between
the floorplan and the end of the flow.

Regions
-------

The regions follow the order of the data path.

* West strip, between the two LO tables and behind the band pins. The capture
  registers sit directly behind the pins, followed by the band select and the
  operand registers. The channel 0 mixers take the north half of the strip, next to
  the read pins of ``u_lo_table_0``, and the channel 1 mixers the south half, next to
  ``u_lo_table_1``. Each table holds the LO words of both channels, so half of each
  table's read bus (128 bits) crosses the strip to the other channel's mixers, a run
  of up to about 120 um that the LO read budget covers.
* Centre. The parallel-input comb and the recursive stage, channel 0 north of
  channel 1, with the NCO table on the east side of the centre.
* East part. The band filter in the 30 um pool between the NCO table and the band
  tables. The channel 0 MAC unit sits west of ``u_history_0`` and ``u_taps_0``, the
  channel 1 unit west of ``u_history_1`` and ``u_taps_1``. The holding registers, the
  NCO rotation, the crossover sum and the output stage fill the middle of the pool,
  in front of the FIFO register file.
* East edge, around the FIFO register file. The acq clock mux, the FIFO read side,
  its synchronizers and the stream output registers, next to the stream pins.
* North edge. The AXI4-Lite slave, the register file and the table loader, under the
  register pins. The loader's 256-bit write bus to the LO tables starts at the west
  end of this region, next to ``u_lo_table_0``.

Global placement decides these regions from the connectivity. The script fixes only
the macros, the pins and the clock muxes.

Macros
------

Each macro of this kit has all its signal pins on one edge, on M4, which is the west
edge in orientation R0. The supply pins are M4 stripes across the whole macro. The
script places each macro by the rule in the table and then fixes it.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Rule
     - Orientation
     - Pins face
     - Lower-left corner (x, y)
   * - ``u_lo_table_0``
     - fakeram7_64x256
     - north-west corner, flush with the west and north core edges
     - MY
     - east
     - 0, 143.26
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
     - 101.97, 168.46
   * - ``u_history_0``
     - fakeram7_128x64
     - flush with the east edge, 2.16 um below ``u_taps_0``
     - R0
     - west
     - 101.97, 144.74
   * - ``u_history_1``
     - fakeram7_128x64
     - flush with the east edge, 2.16 um above ``u_taps_1``
     - MX
     - west
     - 101.97, 23.76
   * - ``u_taps_1``
     - fakeram7_128x64
     - south-east corner, flush with the east and south core edges
     - MX
     - west
     - 101.97, 0
   * - ``u_out_fifo_ram``
     - fakeregfile_128x64
     - flush with the east edge, centred on the core's height
     - R0
     - west
     - 110.33, 78.26
   * - ``u_nco_table``
     - fakeram7_256x32
     - centred on the core's height, its pin edge 36 um west of the band tables
     - MY
     - east
     - 57.61, 74.04

The two LO tables are mirror images about the core's horizontal centre line, so the
read pins of both face the mixers in the middle of the west strip. The history and
tap macros of each channel are stacked with their pins towards the MAC unit. The tap
macros take the corners because they are written only from the register side, and
the history macros sit nearer the centre, where the recursive stage delivers the
samples that they store. ``u_history_1`` and ``u_taps_1`` are the mirror images of
``u_history_0`` and ``u_taps_0``.

The FIFO register file stands between the stream pins, with its pins towards the
output stage that writes it. Its read side is on acq_clk, and the acq clock mux, the
read pointer logic and the stream registers sit south of it, next to the acq_clk pin.
The NCO table faces east into the MAC pool, whose 30 um leave room for the rotation
multipliers between the table's pins and the band tables' keep-outs.

Keep-outs
---------

Every macro has a hard keep-out of 1.08 um on all sides, in which the rows are cut,
so no standard cell or tap stands there. On its pin edge a partial blockage 6.0 um
wide, as high as the macro plus its keep-out, holds global placement to at most 30%
density. The blockage only steers global placement, which leaves room at the pins,
and it is removed before repair, so that the hold buffers of the macro inputs can
use that room.

The partial blockage was sized from the hold padding at offset 0 of the macro clock.
With a launching clock that arrives up to 80 ps before the macro clock, an input needs
up to about 100 ps of padding at FF, three hold buffers of 0.09 um² each. The LO table
has 264 switching inputs and would need about 70 um², against about 200 um² that its
partial blockage leaves free. A history or tap macro needs about 19 um² of its 95 to
100 um².

Two band tables that face the same way stand 2.16 um apart, so that their keep-outs
touch and no row is left between them. Any other gap between a macro and another macro or the
core edge is at least 14 um, so each row beside a macro is long enough to hold tap
cells.

Pins
----

Pins are spread evenly over their span. Positions are die coordinates.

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
     - 0.48
     - y 56.1 to 136.1
   * - North
     - s_axil_aw*, w*, b*, ar*, r*
     - 114
     - M5
     - 0.50
     - x 40.6 to 96.8
   * - East
     - m_axis_tdata[63:0], m_axis_tvalid, m_axis_tready, acq_clk, acq_rst_n
     - 68
     - M4
     - 0.85 south of the FIFO, 0.96 north of it
     - y 48.0 to 77.8 and 114.5 to 144.2
   * - South
     - core_rst_n, ctl_rst_n, scan_mode, scan_en, scan_in[15:0], ctl_clk,
       core_clk, scan_clk, scan_out[15:0]
     - 39
     - M5
     - 0.70 west of the clocks, 1.91 east of them, 2.0 between clocks
     - x 40.7 to 96.1

The north and south spans keep 6 um clear of the macros on their edge and the west
span 8 um clear of the LO tables, so no pin sits in front of a macro. The east spans
keep only the 1.08 um keep-out from the band tables and the FIFO, whose pins face
west.

West pins are ordered by lane from south to north (lane 0 first). Within a lane they
are ordered by bit, and the four bands of each bit are side by side, so each
band-select multiplexer takes four neighbouring pins. band_valid[3:0] and
band_enable[3:0] sit in the middle, between lanes 1 and 2.

North pins run from west to east in the order of the AXI4-Lite channels: write
address, write data, write response, read address and read data.

East pins are split by the FIFO. m_axis_tdata[31:0], m_axis_tvalid, m_axis_tready,
acq_clk and acq_rst_n run from south to north between the south band tables and the
FIFO, and m_axis_tdata[63:32] between the FIFO and the north band tables.

South pins run from west to east as core_rst_n, ctl_rst_n, scan_mode, scan_en,
scan_in[15:0], then ctl_clk, core_clk and scan_clk side by side at the middle of the
edge, then scan_out[15:0]. scan_clk lies beside the two clocks that it replaces in
shift mode.

Every digital port meets a buffer first. The flow buffers all ports after the scan
chains are stitched, including the ports that case analysis holds in the functional
constraints (scan_mode, and scan_out behind its scan_mode gate). The clock ports meet
the root buffers of their trees.

Clock muxes
-----------

Each clock mux stands at the pin of the clock that it passes in functional mode: the
core and ctl muxes in the first row at x 60.8 and 58.7 (die), beside the core_clk
and ctl_clk pins, and the acq mux at the east edge beside the acq_clk pin. A tree
therefore starts at the same point in both modes, and scan_clk reaches the core and
ctl muxes over 2 to 4 um. Only its branch to the acq mux crosses the block, about
60 um across and 77 um up. The muxes are fixed after legalization and kept from
repair, which would otherwise size or copy them.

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
     - 8.0, under the middle of each M9 strap, cut at the macro keep-outs
     - joins the rails of its net
   * - M5
     - vertical
     - 0.12
     - 2.16, over macros only
     - macro grid, joined by V4 to all M4 supply stripes of the macro
   * - M8
     - horizontal
     - 1.6
     - 5.4, VDD and VSS 2.7 apart (1.1 um of space)
     - spreads the current across the block and over the macros
   * - M9
     - vertical
     - 3.0
     - 8.0, VDD and VSS 4.0 apart
     - block supply pins

Each rail joins the M5 strap of its net wherever the two cross, through a stack two
cuts wide and one cut high. Every M5 strap, in the core and over the macros, reaches
each M8 strap of its net through a stack of at most five rows of cuts, and each M8
strap joins every M9 strap of its net. The current thus flows from M9 through M8 and
M5 to the rails. No stack passes M8 between the straps, so M8 holds only the straps
and the pads inside them. This is needed because the kit's deck asks 1 um of space
beside any M8 edge of 1 um or longer (M8.S.8) and 0.12 um beside an edge of 0.12 to
0.5 um (M8.S.6). The space between the straps of the two nets is 1.1 um for the same
reason. Each M9 strap is a block supply pin along its whole length.

The M5 strap takes the tracks that the rail stacks under the M9 strap would block in
any case, and M7 is free of supply metal except at the stacks between M5 and M8. The
rails in the keep-out rows beside a macro have no M5 strap above them over the
macro's width, so they are fed from the straps on either side of it.

The cuts of every stack through V6 stand at a pitch of 78 nm, since V6 cuts need
45 nm of spacing and the grid generator's default arrays put them 34 nm apart. The
cuts between M8 and M9 stand at 114 nm for the same reason. A stack to M8 has at
most five rows of cuts, which keeps its M6 pads within the 0.64 um that the deck
allows on M6.

Static drop
-----------

The limit is 3% of the supply on each rail, 21 mV at the typical corner's 0.7 V,
with the specification's 3 mW for each SRAM macro. The sign-off adds those 3 mW to
the power that each macro's Liberty view gives on the workload (in run full5, 3.4 mW, and 5.5 mW
for the FIFO's register file), so the measured drop is read at about twice the
macro power of the estimate. The drop is counted from the
chip's bumps, not from the whole length of the M9 pins, because M8 and M9 have
0.4 ohm per square and a feed along every pin hides the drop in the grid. The chip
is taken to feed each rail from bumps on a square lattice of 50 um pitch, the VSS
lattice offset from the VDD lattice by half a pitch in both directions, with 16 um
pads. The VDD lattice is centred on the block, which puts nine VDD and eight VSS bumps
over it. Each pad feeds the M9 straps of its net under it, at points 2 um apart
along the pad. The sign-off configuration holds these points, written by the
project's bump script from the routed layout (``make power-sources``). The block's
place under the lattice is not known: moved by 25 um east or north, the same layout
read at most 2.29% (runs gphaseA and gphaseB).

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - Macro power, 8 x 3 mW (mW)
     - 24
   * - Standard-cell power (mW)
     - about 20
   * - Current on each rail at 0.7 V (mA)
     - about 63
   * - Current from one bump (mA)
     - about 8
   * - Sheet resistance of the M8 and M9 mesh, each direction (ohm per square)
     - 1.35 (M8), 1.1 (M9)
   * - Spreading drop from a pad to half-way to the next bump (mV)
     - about 3
   * - Drop along 20 um of M8 and M9 from a bump to a macro column (mV)
     - about 4
   * - Drop from M8 through an M5 strap and a stack to a rail, and along the rail (mV)
     - about 1.5
   * - Worst drop, limit 21 mV (mV)
     - about 9

The estimate takes the sheet resistance of each strap layer as 0.4 ohm per square
times its pitch over its width, and a rail as 28 ohm per um with M1 and M2 in
parallel. Drop inside a macro is not modelled. The measured drop is given in the
README with the sign-off run that gave it.

Spare cells
-----------

The 1.25 GHz grade's layout carries spare cells for later metal-only ECOs. Release
1.0 has none. The spares stand in clusters, one at each point of a regular grid over
the core, so that every point of the core outside the macros and their keep-outs has
a spare of each kind within 25 um. The distance is counted along x plus along y, as a
routed wire runs. The spare cells amount to 0.8 to 1.3% of the other logic cells.

Each cluster holds the cells in the table, in one row, with a high and a low tie
cell in the middle of the row. Every cell is a standard-Vt cell of x1 or x2 drive.
The inverters and the NAND and NOR gates cover most logic fixes, and an inverter
also gives a select its complement. The AOI and OAI gates take an enable or a
bypass into an existing term. The kit has no 2:1 multiplexer, so an AO22 with a
spare inverter on its select stands for one (Y = A1·A2 + B1·B2, with S on B2 and its
complement on A2). The buffer serves a long wire or a hold fix, and the flop a
pipeline stage or a register bit. A cluster has two inverters because a mux or a
polarity fix usually needs one beside another gate.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
     - Count (run spares1)
     - Inputs tied high
   * - inverter
     - INVx2_ASAP7_75t_R
     - 2
     - 104
     - none
   * - buffer
     - BUFx2_ASAP7_75t_R
     - 1
     - 52
     - none
   * - NAND
     - NAND2x1_ASAP7_75t_R
     - 1
     - 52
     - A, B
   * - NOR
     - NOR2x1_ASAP7_75t_R
     - 1
     - 52
     - none
   * - AOI
     - AOI21x1_ASAP7_75t_R
     - 1
     - 52
     - A1, A2
   * - OAI
     - OAI21x1_ASAP7_75t_R
     - 1
     - 52
     - B
   * - mux
     - AO22x1_ASAP7_75t_R
     - 1
     - 52
     - none
   * - flop
     - DFFHQNx1_ASAP7_75t_R
     - 1
     - 52
     - none
   * - tie cells
     - TIEHIx1_ASAP7_75t_R, TIELOx1_ASAP7_75t_R
     - 2
     - 104
     -

Every input rests at its non-controlling value, so that moving one input from its
tie net to a signal turns a gate into an inverter of that signal. All other inputs,
the flop's D and CLK among them, are tied low. Each cluster has its own two tie
nets, which span at most 4.5 um. Outputs are left open, and the flops have no scan
connection. The spares are named ``spare_<column>_<row>_<kind><n>``, their tie cells
``spare_<column>_<row>_tie_high`` and ``_tie_low``.

The grid has as many columns and rows as a pitch of at most 20 um needs over the
core: 6 columns of 19.78 um and 10 rows of 19.01 um. A point of the open core is
within half a pitch of a grid point in each direction, 9.89 + 9.50 = 19.4 um. A cell
lies up to 2.0 um from the middle of its 4.1 um cluster, and in run spares1
legalization moved spare cells by up to 0.9 um at placement and 2.1 um by the end of
the flow, which gives 23.5 um. The rule of 25 um leaves the rest for clusters beside
a macro. A grid point on a macro or its keep-out moves its cluster to the nearest
free place beside it, if that lies within half a pitch. Otherwise the cluster is
left out, since the macro then covers the whole square around that point. Of the 60
grid points, 10 clusters moved and 8 were left out under the LO and band tables. In
run spares1 the farthest point from a spare of any kind was 22.3 um away, beside the
keep-out of ``u_taps_0``.

The clusters are added right after global placement, so that global placement is
unchanged and legalization fits them among the placed cells. The spares, their tie
cells and tie nets are marked dont_touch, so repair never sizes, reuses or removes
them. The flops' clock pins are tied, so the tree builder never reaches them. The
placed design's constraint check accepts them as the only unclocked registers, and
the clock targets leave them out.

The spare cells are not part of the utilization figure, and the floorplan check
reports their area beside it. The 52 clusters of run spares1 take 57.6 um² (0.26% of
the core).

.. list-table::
   :header-rows: 1

   * - Figure, after placement of the 1.25 GHz grade
     - Run spares0, without spares
     - Run spares1
   * - Utilization without spare cells (%)
     - 52.7
     - 52.8
   * - Spare cells and their tie cells (um²)
     - 0
     - 57.6
   * - Spare cells over the other logic cells (%)
     - 0
     - 1.09 (1.01 at the end of the flow)

``make check-spares`` holds the final layout to this rule, reading the kinds, the
share and the distance from the grade's settings. It samples the core every 1 um.
On the grade's released layout g3 it reads 468 spare cells and 104 tie cells, 0.97%
of the 48,456 other cells, with every core point within 22.3 um of a spare of each
kind. Runs spares0 and spares1 placed release 1.0's netlist with the grade's
constraints, to measure the spares' cost before the grade's own synthesis existed.

A spare counts as used when one of its inputs is on a net other than its cluster's
tie nets, or its output drives a load. The reach and share rules hold for the base
layout, where no spare is used, and on a layout with used spares the check lists each
used spare and reports the reach that remains over the unused ones for each kind
without failing on it. Such a layout still fails on an unused spare off its tie nets
or at the wrong value, and on an input of a used spare that is on no net or on a net
that nothing drives. Release 1.3 uses 26 spares, which leaves a reach of 21.2 um
for the AOI gate and 27.9 to 28.7 um for the other kinds, beyond 25 um only near
the used clusters (run m13own, ``make metal-own-checks`` on layout metal7).

Routing layers
--------------

Signals are routed on M2 to M7, and M1 is used only inside the cells. Clock nets use
M4 to M7. M8 and M9 carry only the supply grid. Over a macro, whose obstructions cover
M1 to M4, signals may cross on M5 to M7 between the macro grid straps.

Three-MAC derivative
--------------------

Release 1.5 (level alkes_ddc_mac3) has a third complex MAC unit and an outline of
its own, found by the rule of section Area and outline. Its first synthesis with
scan flops gave 46,775 standard cells of 7,240.8 um² and 82.7 um² of tap cells, so

.. code-block:: none

   A = (7240.8 + 82.7 + 5188.8) / 0.52 = 24,062 um²
   H = sqrt(1.6 A) = 196.2 um,  W = H / 1.6 = 122.6 um

The core is 727 rows by 2271 sites, 122.634 x 196.290 um (24,071.8 um²), and the die
with the 1.08 um margin is 124.794 x 198.450 um (24,765.4 um²). The sign-off
configuration of the level bounds the die at 24,800 um², and the floorplan check
holds the starting utilization within 0.5 points of 52%. Both move only with a new
synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.5
   * - Cells and taps of the first synthesis with scan flops (um²)
     - 6,446
     - 7,323.5
   * - Core width x height (um)
     - 118.69 x 190.08
     - 122.63 x 196.29
   * - Die width x height (um)
     - 120.85 x 192.24
     - 124.79 x 198.45
   * - Utilization at the floorplan (%)
     - 52.0
     - 52.0
   * - MAC pool between the NCO table and the band tables (um)
     - 30
     - 31

The macros stand as in release 1.0, against the corners and edges of the larger
core, and the MAC pool is scaled with the core width. The FIFO register file stands
12 nm west of the core edge. Flush with the edge, three of its M4 pins had no access
that kept the spacing of the kit's view to its supply stripes (layout mac3l1, 7
markers of the kit-view check), while 12 nm further west every pin has one.

The pins keep release 1.0's edges and order, spread over the spans of the new
outline by the rules of section Pins.

The third unit reads both channels' operand words, so placement puts it in the
middle of the east pool, between the two table pairs and east of the NCO table, with
channel 0's partial-sum register beside it. Each channel's own unit stays next to
its tables, and the holding registers lie between the units and the output stage.
The table gives the centre of the registers of each part on layout mac3l2.

.. list-table::
   :header-rows: 1

   * - Part
     - Registers
     - Centre x, y (um)
     - Rows spanned, y (um)
   * - Unit 0 (channel 0)
     - 369
     - 103.0, 126.4
     - 100.2 to 147.2
   * - Unit 1 (channel 1)
     - 366
     - 84.8, 60.3
     - 44.0 to 125.8
   * - Unit 2 (shared)
     - 369
     - 88.7, 94.8
     - 77.2 to 129.6
   * - Channel 0's partial-sum register
     - 81
     - 94.1, 92.8
     - 79.7 to 111.2
   * - Holding registers, channel 0
     - 90
     - 99.5, 114.4
     - 102.1 to 121.5
   * - Holding registers, channel 1
     - 90
     - 97.2, 62.8
     - 53.2 to 73.2

The NCO table spans y 78.2 to 120.2 um at x 61.6 to 70.0 um, and the band tables
x 107.0 to 123.7 um.

Register-file derivative
------------------------

Release 1.6 (level alkes_ddc_mac3rf) is the three-MAC derivative with its history and
tap tables on the kit's two-port register file, fakeregfile_128x64 (8.36 x 33.6 um,
280.9 um²), in place of fakeram7_128x64 (16.72 x 21.6 um, 361.2 um²). The macros
shrink from 5,188.8 to 4,867.8 um². The outline follows from the derivative's own
first synthesis with scan flops by the rule of section Area and outline. That
synthesis gave 46,542 standard cells of 7,214.8 um² and 86.1 um² of tap cells, so

.. code-block:: none

   A = (7214.8 + 86.1 + 4867.8) / 0.52 = 23,401 um²
   H = sqrt(1.6 A) = 193.5 um,  W = H / 1.6 = 120.9 um

Rounded up, the rule gives 717 rows by 2240 sites. The register files need one more
condition, given below, which 2240 sites do not meet, and the core takes the next
width that does, 2242 sites. The core is 717 rows by 2242 sites, 121.068 x 193.590 um
(23,437.5 um²), at 51.9% starting utilization, and the die with the 1.08 um margin is
123.228 x 195.750 um (24,122.4 um²), 2.6% less than release 1.5's. The sign-off
bounds the die at 24,300 um², and the floorplan check holds the starting utilization
within 0.5 points of 52%.

The register file's M4 pins are 24 nm wide, and pin access needs an M3 and an M5
track across each of them. The M3 and M5 tracks start at the die origin and repeat
together every 0.144 um, while the east core edge moves with the core width in steps
of one site (0.054 um). Release 1.5's FIFO register file passed the kit-view check 12
nm west of a core edge of 2271 sites (section Three-MAC derivative). Every register
file of release 1.6 keeps that position on the track grid, so its gap from the east
core edge is

.. code-block:: none

   gap = (0.012 - 0.054 x (2271 - sites)) mod 0.144 um

which is 66 nm at 2240 sites and 30 nm at 2242. The floorplan check accepts a macro
up to 50 nm from its core edge, so the core is 2242 sites wide and all five register
files stand 30 nm west of the east core edge. The router's check of the first route
of layout rf1 with the kit's views read 0 markers at all five.

.. list-table:: Macros of release 1.6 (core coordinates, um)
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Lower-left corner (x, y)
   * - ``u_lo_table_0``, ``u_lo_table_1``
     - fakeram7_64x256
     - MY, R180
     - 0, 146.76 and 0, 0
   * - ``u_taps_0``
     - fakeregfile_128x64
     - R0
     - 112.678, 159.960
   * - ``u_history_0``
     - fakeregfile_128x64
     - R0
     - 112.678, 124.248
   * - ``u_out_fifo_ram``
     - fakeregfile_128x64
     - R0
     - 112.678, 80.040
   * - ``u_history_1``
     - fakeregfile_128x64
     - MX
     - 112.678, 35.760
   * - ``u_taps_1``
     - fakeregfile_128x64
     - MX
     - 112.678, 0
   * - ``u_nco_table``
     - fakeram7_256x32
     - MY
     - 67.318, 75.816

Each channel's tables stand as in release 1.5, stacked at its east corner against
the east edge with their pins facing west, now 2 x 33.6 + 2.16 = 69.4 um high. The
FIFO register file is centred on the east edge, and the MAC pool between the NCO
table and the tables keeps its 31 um. The stream pins stand in the two slots between
the stacks and the FIFO, which shrink to 8.5 um each.

.. list-table:: Pin spans of release 1.6 (die coordinates, um, layout rf1)
   :header-rows: 1

   * - Edge
     - Pins
     - Span
     - Pitch
   * - West
     - 168
     - 56.12 to 139.64
     - 0.48
   * - North
     - 114
     - 40.62 to 107.48
     - 0.576
   * - South
     - 39
     - 40.72 to 106.52
     - 0.72 and more
   * - East, south slot (``m_axis_tdata[31:0]``, tvalid, tready, acq_clk, acq_rst_n)
     - 36
     - 71.63 to 79.88
     - 0.192 to 0.240
   * - East, north slot (``m_axis_tdata[63:32]``)
     - 32
     - 115.88 to 124.09
     - 0.240 to 0.288

The east pins stand four to six M4 tracks apart. The first floorplan was judged at
global route on layout rf1. Global routing left 3 gcell edges over their adjusted
capacity by 3 tracks, each with free tracks on it, and none of them at the slots or
the stream registers, and the stream ports kept their budgets in the sign-off. The
fallback of the plan, with the tap tables on the north and south edges, was therefore
not needed, and the floorplan check still accepts macros only at the west and east
core edges.
