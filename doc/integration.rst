Alkes-DDC integration notes
===========================

``alkes_ddc`` is handed to the chip as a flat hard block, placed twice, once for each
channel of the oscilloscope. Each copy takes the four converter bands on its west
edge, is programmed over AXI4-Lite on its north edge, and streams 64-bit words with
acq_clk on its east edge. core_clk, ctl_clk, scan_clk, the core and ctl resets and
the scan pins enter on the south edge (see Alkes-DDC floorplan, section Pins).

Figures below name the run or make target that gave them. The layout is that of run
flow8 (commit eb322be), and the sign-off figures come from run full5 on it.

Pins
----

The block is 120.852 um wide and 192.24 um high. Signal pins sit in the 1.08 um
margin around the core. Their positions and order are given in Alkes-DDC floorplan,
section Pins, and their shapes in the LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - West
     - band_data[159:0], band_valid[3:0], band_enable[3:0]
     - M4
   * - North
     - s_axil_* (all five AXI4-Lite channels)
     - M5
   * - East
     - m_axis_tdata[63:0], m_axis_tvalid, m_axis_tready, acq_clk, acq_rst_n
     - M4
   * - South
     - core_clk, ctl_clk, scan_clk, core_rst_n, ctl_rst_n, scan_mode, scan_en,
       scan_in[15:0], scan_out[15:0]
     - M5
   * - Whole block
     - VDD, VSS (the M9 straps, see Supply)
     - M9

The LEF obstructs M1 to M8 over the whole block, and M9 holds the supply straps, so
chip signals are routed around the block.

Hand-off views
--------------

``make final views`` builds every view from the final database. The timing models
are written in one session for each mode and corner, with only that corner loaded,
because with several corners loaded the fast model takes the slow delays and hides
hold misses at the chip. They are written without the input drivers of the
constraints, which the model would otherwise count into every arc through the
driver of the clock port. Each arc therefore refers to the block's pin, at the
transition that the chip delivers there. The SDC files keep the drivers and loads.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Mode
     - Make target
   * - GDS
     - ``build/flow/6_final.gds``
     - 
     - 
     - ``final``
   * - LEF
     - ``views/alkes_ddc.lef`` (committed), ``build/flow/views/alkes_ddc.lef``
     - 
     - 
     - ``views``, ``refresh-views``
   * - Liberty
     - ``views/alkes_ddc_func_slow.lib``, ``_typical.lib``, ``_fast.lib``
       (committed, and in ``build/flow/views``)
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - func
     - ``views``, ``refresh-views``
   * - Liberty
     - ``views/alkes_ddc_shift_slow.lib``, ``_typical.lib``, ``_fast.lib``
       (committed, and in ``build/flow/views``)
     - SS, TT, FF
     - shift
     - ``views``, ``refresh-views``
   * - Verilog netlist
     - ``build/flow/views/alkes_ddc.v``
     - 
     - both
     - ``views``
   * - SPEF
     - ``build/flow/views/alkes_ddc_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - SS, TT, FF (the kit has one RC set)
     - 
     - ``views``
   * - SDC
     - ``build/flow/views/alkes_ddc_func.sdc``
     - reference registers chosen at SS
     - func
     - ``views``
   * - SDC
     - ``build/flow/views/alkes_ddc_shift.sdc``
     - reference registers chosen at SS
     - shift
     - ``views``
   * - Skew schedule
     - Alkes-DDC clocking, section Skew schedule
     - SS, FF
     - func, shift
     - ``check-targets``

The kit has no layouts of the SRAM macros, so the GDS holds each of them as a cell
drawn from the shapes of the view that the layout read. The netlist is the routed netlist with scan chains, without tap and
fill cells. The SDC files are the block's constraints as the timer reads them, with
each port budget on a reference register near the mean clock arrival.

The LEF and the six timing models are committed in ``views/``. ``make refresh-views``
copies them from the build, and the sign-off's rebuilt check holds the committed
copies to each rebuild (Liberty figures within 1% or 0.5 ps). The GDS, netlist and
SPEF are never committed. Each model session also leaves the mean clock arrival of
its clocks beside the model (``.arrival``), which the model check reads.

The models leave out path exceptions that name inner pins with -through or -to. In
this block these are the bounds on the FIFO synchronizers, which are internal
paths, so the models may only be tighter than the block.

Port budgets
------------

Each budget is the time spent outside the block, counted from the mean clock arrival
at the block's registers on that port. The Liberty model refers these to the clock
pins, so the block's insertion delay appears in its arcs. The chip's clock to the
converter interface, the register master and the acquisition memory controller must
be balanced against the mean arrivals given under Clock unit.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max (ps)
     - Output delay, min and max (ps)
   * - band_data, band_valid, band_enable
     - core_clk
     - 40, 542
     - -40, 542
   * - s_axil_*
     - ctl_clk
     - 0, 833
     - 0, 833
   * - m_axis_*
     - acq_clk
     - 0, 563
     - 0, 563
   * - scan_in, scan_out in func
     - clock of the chain
     - 0, 50% of the period
     - 0, 50% of the period
   * - all ports in shift
     - scan_clk
     - 0, 5000
     - 0, 5000

The band inputs are held for 40 ps after the edge, and the converter interface needs
band_enable held for 40 ps after the edge in the same way. Inputs are modelled as
driven by a BUFx4_ASAP7_75t_L, and each output drives 5 fF.

Timing model against the budgets
--------------------------------

``make check-model`` holds every port arc of the six models to these budgets, and
runs in ``make signoff``. It reads the budgets, periods, uncertainties and loads
from the SDC of the mode, and the mean arrival ``L`` of the port's clock beside each
model. With period ``T``, setup uncertainty 25 ps and hold uncertainty 8 ps, the
limits are:

* an input's setup arc at most ``T - 25 - max - L``, and its hold arc at most
  ``L + min - 8``;
* an output's late clock-to-output time at most ``T - 25 - max + L``, and its early
  clock-to-output time at least ``L - min + 8``.

Arcs are read at 15 ps of transition on the clock and data pins, a little over what
the constraints' driver gives at SS, and at the constraints' 5 fF load. The tables give
the worst port of each group, from ``make check-model`` on layout flow8. Every one of
the 4,440 port arcs is within its limit at SS, TT and FF. ``make check-model-fault``
shows the check refusing a model whose band_data[0] setup arc was moved 300 ps
later.

Functional mode:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, max and min (ps)
     - Setup arc and limit, SS (ps)
     - Setup arc and limit, FF (ps)
     - Hold arc and limit, SS (ps)
     - Hold arc and limit, FF (ps)
   * - band_* inputs
     - core_clk
     - 542, 40
     - -52.5 ≤ 4.6
     - -52.8 ≤ 113.0
     - 171.3 ≤ 293.7
     - 114.4 ≤ 185.4
   * - band_* outputs
     - core_clk
     - 542, -40
     - 472.3 ≤ 528.0
     - 259.2 ≤ 419.7
     - 413.5 ≥ 309.7
     - 233.5 ≥ 201.4
   * - m_axis_* inputs
     - acq_clk
     - 563, 0
     - 141.8 ≤ 519.5
     - 88.5 ≤ 579.6
     - 59.8 ≤ 134.5
     - 56.0 ≤ 74.4
   * - m_axis_* outputs
     - acq_clk
     - 563, 0
     - 413.3 ≤ 804.5
     - 203.5 ≤ 744.4
     - 345.5 ≥ 150.5
     - 180.0 ≥ 90.4
   * - s_axil_* inputs
     - ctl_clk
     - 833, 0
     - 62.9 ≤ 552.2
     - 1.9 ≤ 654.8
     - 189.6 ≤ 248.4
     - 121.9 ≤ 145.9
   * - s_axil_* outputs
     - ctl_clk
     - 833, 0
     - 467.1 ≤ 1065.1
     - 254.1 ≤ 962.6
     - 411.2 ≥ 264.4
     - 228.0 ≥ 161.9
   * - scan_* inputs
     - acq_clk
     - 625, 0
     - 15.3 ≤ 457.5
     - 2.9 ≤ 517.6
     - 58.2 ≤ 134.5
     - 36.1 ≤ 74.4
   * - scan_* inputs
     - core_clk
     - 416.67, 0
     - -32.7 ≤ 130.0
     - -43.6 ≤ 238.3
     - 206.7 ≤ 253.7
     - 122.2 ≤ 145.4
   * - scan_* inputs
     - ctl_clk
     - 833.34, 0
     - -56.2 ≤ 551.9
     - -55.0 ≤ 654.4
     - 164.9 ≤ 248.4
     - 106.7 ≤ 145.9

Shift mode:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, max and min (ps)
     - Setup arc and limit, SS (ps)
     - Setup arc and limit, FF (ps)
     - Hold arc and limit, SS (ps)
     - Hold arc and limit, FF (ps)
   * - band_* inputs
     - scan_clk
     - 5000, 0
     - -60.4 ≤ 4709.2
     - -55.5 ≤ 4821.3
     - 180.6 ≤ 257.8
     - 116.8 ≤ 145.7
   * - band_* outputs
     - scan_clk
     - 5000, 0
     - 480.8 ≤ 5240.8
     - 261.5 ≤ 5128.7
     - 421.8 ≥ 273.8
     - 236.4 ≥ 161.7
   * - m_axis_* inputs
     - scan_clk
     - 5000, 0
     - 83.7 ≤ 4709.2
     - 57.6 ≤ 4821.3
     - 127.9 ≤ 257.8
     - 91.6 ≤ 145.7
   * - m_axis_* outputs
     - scan_clk
     - 5000, 0
     - 478.0 ≤ 5240.8
     - 237.5 ≤ 5128.7
     - 406.6 ≥ 273.8
     - 212.5 ≥ 161.7
   * - s_axil_* inputs
     - scan_clk
     - 5000, 0
     - 87.6 ≤ 4709.2
     - 17.8 ≤ 4821.3
     - 160.8 ≤ 257.8
     - 103.1 ≤ 145.7
   * - s_axil_* outputs
     - scan_clk
     - 5000, 0
     - 439.6 ≤ 5240.8
     - 236.3 ≤ 5128.7
     - 384.1 ≥ 273.8
     - 211.1 ≥ 161.7
   * - scan_* inputs
     - scan_clk
     - 5000, 0
     - -30.5 ≤ 4709.2
     - -28.0 ≤ 4821.3
     - 215.9 ≤ 257.8
     - 124.6 ≤ 145.7
   * - scan_* outputs
     - scan_clk
     - 5000, 0
     - 639.1 ≤ 5240.8
     - 338.1 ≤ 5128.7
     - 415.3 ≥ 273.8
     - 219.6 ≥ 161.7

In functional mode scan_out is held at 0 and has no arc, and s_axil_bresp[0] and
s_axil_rresp[0] are constant 0 in both modes. The reset pins have no port budget.
Their arcs in the model come from the 833 ps bound on each reset path. The block's
own sign-off counts each budget from one register near the mean, with that
register's late arrival for setup and its early arrival for hold, which is stricter
than the mean.

Clock unit
----------

The block needs from the chip clock unit:

* core_clk at 1.2 GHz.
* ctl_clk, core_clk divided by 2, with its rising edges aligned to rising edges of
  core_clk at the block's pins. The block times the paths between the two domains as
  synchronous with no offset between the pins, so a skew between the pins comes out
  of the slack of those paths. On layout flow8 (``make views``, worst of SS, TT and
  FF) ctl_clk may arrive at most 37.1 ps before core_clk (hold of a ctl_clk register
  to an LO table input at FF) or 34.2 ps after it (hold of a core_clk register to a
  register of the register file at FF).
* The register port belongs to ctl_clk. The chip must launch and capture s_axil_* on
  ctl_clk as it arrives at the boundary, or on its phase there, not on core_clk.
* acq_clk at 800 MHz from the acquisition memory controller, asynchronous to the
  other two. It may stop. The FIFO then fills, and later words are dropped and set
  STATUS.OVERFLOW.
* scan_clk at 100 MHz from the tester, in shift mode only.

The block's own trees add the delays below. The mean arrival is what the port budgets
count from and what the chip balances its port clocks against. It comes from ``make
views`` on layout flow8, without a driver at the clock pin. The latest arrival and
the skew within each group come from the project's target check on flow8 (see
Alkes-DDC clocking, sections Insertion and skew, and Skew schedule).

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival, SS / TT / FF (ps)
     - Latest arrival, SS / FF (ps)
     - Skew within the group, SS / FF (ps)
   * - core_clk
     - 261.7 / 192.8 / 153.4
     - 297.2 / 175.4
     - 24.3 / 18.3
   * - ctl_clk
     - 256.4 / 191.3 / 153.9
     - 286.2 / 172.3
     - 8.2 / 7.2
   * - acq_clk
     - 142.5 / 104.1 / 82.4
     - 163.0 / 95.7
     - 5.8 / 7.8
   * - scan_clk (shift)
     - 265.8 / 194.6 / 153.7
     - 306.3 / 177.7 (core branch)
     - 24.3 / 18.3 (core branch)

Skew schedule
-------------

Registers sit at offset 0 of their clocks. The clock pins of the LO, history, tap and
NCO tables are clocked 40 ps early to relieve hold on their inputs. These offsets
stay inside the block, because the macros are driven from the block's own trees and
no macro pin is a port. The chip sees them only through the port arcs and needs no
clock of its own for them. The reasons for each group are given in Alkes-DDC
clocking, section Skew schedule. The figures are offsets from the mean arrival of the
core registers, measured by the project's target check on layout flow8.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Intended offset (ps)
     - Measured at SS (ps)
     - Measured at FF (ps)
   * - core registers
     - core_clk
     - 0
     - reference (skew 24.3)
     - reference (skew 18.3)
   * - ctl registers
     - ctl_clk
     - 0
     - -5.3
     - 0.5
   * - acq registers
     - acq_clk
     - 0
     - reference (skew 5.8)
     - reference (skew 7.8)
   * - LO tables
     - core_clk
     - -40
     - -43.5
     - -20.9
   * - history and tap tables
     - core_clk
     - -40
     - -43.3
     - -21.5
   * - NCO table
     - core_clk
     - -40
     - -41.6
     - -22.5
   * - FIFO write and read sides
     - core_clk, acq_clk
     - 0
     - -4.8, -6.3
     - -2.0, -5.6

Resets
------

Each domain has an active-low reset pin, which may be asserted and released at any
time and in any order, with or without its clock running. The pin clears the
domain's two-stage synchronizer asynchronously, so a low pulse of any width that
reaches it is caught. The reset reaches the domain's registers through a register on
their clock, so they are reset on the second rising edge of that clock after the pin
falls, and a domain whose clock is stopped is reset once the clock runs again. After
the pin rises the registers leave reset on the third rising edge and run from the
fourth. Table contents survive every reset.

The kit gives the synchronizer's clear pin no minimum pulse width, and the pulse
passes a port buffer and a gate before it. The chip should therefore hold a reset
low for at least one period of the domain's clock. The testbench's core reset run
also applies a pulse shorter than one core_clk period, which is caught. A reset pin
needs no timing relation to any clock. Its path to the synchronizer is bounded to
833 ps inside the block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Band ports
     - Register port
     - Stream port
   * - ctl_rst_n alone
     - south
     - ENABLE is cleared, so band_enable falls and the data path stops
     - AWREADY, WREADY and ARREADY stay 0 and no response is given, so an access
       presented meanwhile waits. ctl_rst_n is the port's ARESETn, and the AXI4-Lite
       master is reset with it, because an access in flight when it falls is never
       answered
     - words already in the FIFO still stream out
   * - core_rst_n alone
     - south
     - band_enable is 0
     - served, but table accesses end with SLVERR and STATUS.CORE_RESET reads 1.
       Software waits for it to read 0 before any table access
     - a presented beat stays until accepted, then m_axis_tvalid stays 0 until a
       new word is formed
   * - acq_rst_n alone
     - east
     - unchanged
     - unchanged, but STATUS.OVERFLOW is set by the words dropped meanwhile
     - m_axis_tvalid is 0, a presented beat is dropped and the FIFO is cleared

The full effect of each reset, including the FIFO clear handshake, is given in the
interface document, section Resets.

Scan
----

The block has 16 scan chains, each from scan_in[i] to scan_out[i]. A chain holds the
registers of one clock domain only, and all chains shift on scan_clk. The lengths
come from the placement log of layout flow8, and ``make check-scan`` shifts through
every chain of the final netlist.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Scan flops in each chain
   * - 0 to 12
     - core_clk
     - 534 (chains 3, 6, 9 and 12: 533)
   * - 13, 14
     - ctl_clk
     - 334
   * - 15
     - acq_clk
     - 117

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional mode
     - Shift mode
     - Use
   * - scan_mode
     - 0
     - 1
     - selects scan_clk in all three clock muxes, keeps the reset synchronizers out of
       reset, and lets the last flop of each chain drive scan_out (0 while scan_mode
       is 0)
   * - scan_en
     - 0
     - 1
     - selects the scan input of every scan flop and opens every clock gate

scan_mode and scan_en are static in each mode. Only shift is timed, at 100 MHz with
half the scan_clk period outside the block on every port. A capture cycle (scan_en
low with scan_mode high) is not timed by the block.

A scan test leaves the registers and the SRAM tables with arbitrary contents, in
every release. The chip must run the steps of section Start-up after it, writing
every table again (Alkes-DDC interface, section Scan mode).

Supply
------

The block has one supply pair, VDD and VSS at 0.7 V nominal. Its supply pins are the
M9 straps, which run the full height of the block (see Alkes-DDC floorplan, section
Power grid). Static drops add in a hierarchy, so the chip limit is shared out between
the levels. The block's share is 3% of the supply on each rail (21 mV), counted from
the chip's bumps over the block. The chip must feed the block at least as densely as
the lattice below, and its own drop, from its supply to those bumps, must stay within
the chip's limit minus the block's share.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Supply pins
     - VDD and VSS straps on M9, 3.0 um wide, 8.0 um pitch, VDD and VSS 4.0 um apart
     - LEF
   * - Bump lattice that the static drop assumes
     - each rail on a 50 um square lattice, the VSS lattice offset from the VDD
       lattice by half a pitch both ways, 16 um pads on the M9 straps, the VDD
       lattice centred on the block (nine VDD and eight VSS bumps)
     - Alkes-DDC floorplan, section Static drop
   * - Power of one block on the workload, typical corner
     - 69.4 mW
     - full5
   * - Macro power counted in it
     - 53.3 mW, the Liberty views' 29.3 mW plus 3 mW for each of the eight macros
     - full5
   * - Static drop, VDD / VSS
     - 11.0 / 11.8 mV (1.57% / 1.69%)
     - full5
   * - Static drop with the lattice moved 25 um east or north
     - at most 2.29%
     - gphaseA, gphaseB

The SRAM models have a typical view only, so the power and the drop are estimates.

SRAM views
----------

The kit's LEF views of fakeregfile_128x64, fakeram7_256x32 and fakeram7_128x64
start their M4 supply stripes at 0.048 um, and their signal pins end at 0.024 um. A
pin that lies level with a stripe is therefore 24 nm from the stripe's end, against
the 40 nm of rule M4.S.2. This holds for 52 of the register file's 210 signal pins,
19 of the 256x32's 75 and 34 of the 128x64's 138. The gap lies between a pin and a
stripe of the same view. It is a property of the kit's views and shows at the
macro's pin edge whatever the block draws, so no wire can remove it. The layouts
read run-time copies of these views with the stripes moved to start at 0.096 um
(``KIT_COPIES`` in the Makefile, built in the layout folder's ``kit/``). The GDS
merge and the sign-off of each release read the same views as its layout.

The chip does not need the macros' LEFs to place the block. A chip step that does
read them, such as a GDS merge or a check on abstract views, may read the views
below for each release.

.. list-table::
   :header-rows: 1

   * - Release (layout)
     - Views read by the layout, the GDS merge and the sign-off
     - Views that a chip step may read
   * - 1.0 (flow8) and 1.1 (eco1)
     - the copy of the register file's view, and the kit's views of the 256x32 and
       the 128x64
     - the same views
   * - 1.2 (g3) and 1.3 (metal7)
     - the copies of all three views
     - the kit's views or the copies
   * - 1.4 (``make GRADE=1g25lp``)
     - the copies of all three views
     - the kit's views or the copies
   * - 1.7, every level
     - the copies of all three views
     - the kit's views or the copies

``make check-kit-views`` runs the router's check on the routed layout twice, once
with the kit's views of all three SRAMs and once with the views that the layout
read. It classes each marker as one of a view (between two shapes of one view) or as
one at a shape that the block draws (a wire, a via or fill), and fails on the second
kind. The router's check does not check a macro's shapes against each other, so it
finds no marker of the first kind on any layout, and the 24 nm gaps above are not
in its counts. Releases 1.0 to 1.2 are reported as released and not changed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Markers at block shapes, kit's views
     - Markers at block shapes, the layout's views
     - Run
   * - flow8 (release 1.0)
     - 1 (register file)
     - 0
     - kitviews1
   * - eco1 (release 1.1)
     - 1 (register file)
     - 0
     - kitviews1
   * - g3 (release 1.2)
     - 0
     - 0
     - kitviews1
   * - metal7 (release 1.3)
     - 0
     - 0
     - m13own
   * - lp1 (first layout of release 1.4, not released)
     - 2 (register file)
     - 0
     - lp1own
   * - lp2 (release 1.4)
     - 0
     - 0
     - lp2own
   * - e17, e17g, e17lp, e17m3, e17rf (release 1.7)
     - 0
     - 0
     - e17own, e17gown, e17lpown, e17m3own, e17rfown

The one marker of releases 1.0 and 1.1 is an M4 spacing marker between the register
file's VDD stripe and the via pad of the net to ``wdata_in[60]`` at the FIFO RAM's
west edge, where 65 nm stand against the 72 nm that the rule asks beside a wide
stripe (run record regfile_view). It lies in the block's wiring, so a chip step on
these two releases that reads the kit's view of the register file will report it,
and must read the copy instead. The block's shapes of releases 1.2 and 1.3 keep the
rules against the kit's views as well as against the copies, so a chip step on
these releases finds no marker in the block's wiring with either.

Release 1.4 keeps the same property as releases 1.2 and 1.3. It is shown by the
same check run on release 1.4's routed layout
(``make GRADE=1g25lp check-kit-views``, one of the release's own checks), which
fails on any marker at a block shape with the kit's views or with the copies. Its
first layout, lp1, had two such markers at the register file, where the router had
put via pads against the stripe ends that only the kit's view has. The route step
of release 1.4 therefore runs a second detailed route with keep-outs where the
kit's views have those stripe ends, and removes them before the database is saved.

A chip step that checks the macros' shapes themselves, such as a DRC deck run on a
GDS merged with the kit's views, will also see the 24 nm gaps, as M4.S.2 markers at
the pin edges of the register file, of the NCO table (256x32) and of the four
history and tap tables (128x64), on the layout of every release. These markers lie
inside the macros, between a pin and a stripe of the kit's view, and not in the
block's wiring. Because the kit has no layouts for the SRAMs, the merge writes each
SRAM cell from the view that it reads. The GDS of releases 1.0 and 1.1 therefore
holds the kit's stripes of the 256x32 and the 128x64. The default window sample of
their sign-off held none of these pins, and a DRC run on release 1.0's layout with
another sample (run drc10s2) found 30 such markers, all at pins of the NCO table and
of one history table. The GDS of releases 1.2 to 1.4 is merged with the copies of
all three views and holds none of the gaps.

Start-up
--------

#. Release the three resets with their clocks running.
#. Read ID (0x414C_4B31) and CONFIG.MAC_UNITS, and wait until STATUS.CORE_RESET is 0.
#. With ENABLE at 0, write DECIMATION, TAP_COUNT, CIC_SHIFT and SCALE.
#. Write the 256 entries of NCO_TABLE. The table has no shadow copy, so it is loaded
   before the first ENABLE.
#. Write the shadow tune. This is the LO table (each word as lanes 0 to 7 in order),
   both tap sets (taps in pairs, even tap first), BAND_SEL, LANE_ROTATE, NCO_FREQ_0,
   NCO_FREQ_1, NCO_PHASE_0 and NCO_PHASE_1.
#. Write CONTROL with RETUNE set and ENABLE clear. The copies swap at once and
   STATUS.ACTIVE_SET toggles.
#. Write CONTROL with ENABLE set. band_enable rises for the two active bands, and the
   data path takes words whose band_valid is low as zeros until the converter
   interface delivers them.

Retune
------

A retune moves the window without a gap in the stream, including a move to another
pair of bands.

#. Wait until CONTROL.RETUNE reads 0, and note STATUS.SWAP_COUNT.
#. Write all shadow copies of the tune, as in step 5 of the start-up. After a retune
   the shadow copies hold the previous tune, so all copies are written, not only those
   that change.
#. Write CONTROL with both ENABLE and RETUNE set. band_enable now covers the active
   and the new bands.
#. Wait until STATUS.RETUNE_PENDING is 0 and SWAP_COUNT has advanced by one. The swap
   waits for a boundary at which both new bands deliver data (band_valid high), so the
   converter interface must start the newly enabled bands.

While a retune is pending, a write to a shadow copy ends with SLVERR and changes
nothing.

Coarse LO grid
--------------

The coarse LO can only be set to a multiple of 18.75 MHz, so the window centre is up
to 9.375 MHz from the nearest grid point. The driver picks the nearest grid point for
the coarse LO and sets the remaining offset on the fine NCO. At R = 8 all offsets
are reachable. From R = 16 on, the reachable offset halves with each doubling of R,
from 6.8 MHz at R = 16 to 0.21 MHz at R = 512. A window farther from the grid than
the limit for its R passes with more droop at one edge and a stronger alias at its
centre than the specification's criteria allow, and the driver should report it as
not reachable at that span. The limits and criteria are tabulated in Reachable window
offset.

Release 1.1
-----------

Release 1.1 adds one register field, STATUS[23:16] DROP_COUNT, the number of words
dropped at the FIFO write side since the last clear, saturating at 255 (Alkes-DDC
interface, section Drop count). Software that cleared OVERFLOW by a write of 1 to
STATUS bit 3 now clears the count with it. Bits 23:16 read 0 in release 1.0, so a
driver that masks them sees no other change. Nothing else in the register map, the
ports or the reset and scan behaviour changes.

The change was made as a functional ECO on the routed database of release 1.0
(``make eco-final``, run record eco1). Every standing cell, port and pin keeps its
place, so the block's outline, pins and pin layers are those of release 1.0, and
the chip's floorplan, bump lattice and routing to the block need no change. The
LEF of release 1.1 (``views/release-1.1/alkes_ddc.lef``) has the same size and the
same PIN sections as release 1.0's. Its obstruction shapes differ where the new
cells and their wires lie, because the abstract lists the placed cells' layers.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (flow8)
     - Release 1.1 (eco1)
   * - Pins, outline, pin layers
     - as in section Pins
     - unchanged
   * - Port arcs of the timing models
     - section Timing model against the budgets
     - within 0.8 ps of release 1.0 (``make eco-own-checks``, model tables):
       scan_in of the ctl_clk chains 0.8 ps, s_axil_* 0.4 ps, band_* 0.1 ps,
       m_axis_* unchanged
   * - ctl_clk skew allowance against core_clk, early and late
     - 37.1 and 34.2 ps
     - 37.1 and 32.7 ps (hold into the register file at FF)
   * - scan chains (core_clk, ctl_clk, acq_clk)
     - 13 of 533 or 534, 2 of 334, 1 of 117
     - one core_clk chain 534 instead of 533, ctl_clk chains 338 and 338
   * - Cells (without fill and taps)
     - 46,274
     - 46,391 (162 added, 45 removed)
   * - Power on the workload, TT (an estimate: macro models)
     - 69.38 mW (release10)
     - 69.39 mW (ecofull1)
   * - Static drop from the bumps, VDD and VSS
     - 1.57% and 1.69%
     - unchanged

The timing models, the LEF and the constraints of release 1.1 are built by
``make eco-views`` into ``build/eco/views``, with the same file names as release
1.0's, and the committed LEF and models are in ``views/release-1.1``.

Release 1.2, the 1.25 GHz grade
-------------------------------

Release 1.2 is the same design as release 1.1, drop count included, laid out again
for a core clock of 1.25 GHz (converters at 5.0 GS/s, sample rate divided by 4). The
register map, the reset and scan behaviour and the stream format are those of
release 1.1. The grade drops into release 1.0's place on the chip: the outline, the
pins, their layers and their order are release 1.0's, which the grade's sign-off
holds to release 1.0's final layout (frozen ports, pins, pin order and outline), and
its LEF (``views/release-1.2/alkes_ddc.lef``) has release 1.0's SIZE and the same 391
PIN sections. Its obstruction shapes are those of the grade's own cells. The chip's
floorplan, bump lattice and routing to the block need no change.

The chip clock unit must deliver:

* core_clk at 1.25 GHz (800 ps).
* ctl_clk at 625 MHz, core_clk divided by 2, rising edges aligned at the pins as
  before. On layout g3 (``make GRADE=1g25 views``, worst of SS, TT and FF) ctl_clk
  may arrive at most 55.9 ps before core_clk (hold of a ctl_clk register to an LO
  table input at FF) or 32.6 ps after it (hold of a core_clk register to the table
  loader's request register at FF).
* acq_clk at 800 MHz and scan_clk at 100 MHz, as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (eco1)
     - Release 1.2 (g3)
   * - core_clk, ctl_clk
     - 833.33 ps, 1666.67 ps
     - 800 ps, 1600 ps
   * - band_* outside the block, max and min
     - 542 ps, 40 ps held
     - 520 ps, 40 ps held
   * - s_axil_* outside the block
     - 833 ps
     - 800 ps
   * - m_axis_* outside the block
     - 563 ps
     - 563 ps
   * - Bound on crossings and reset pins
     - 833 ps
     - 800 ps
   * - Mean clock arrival core / ctl / acq, SS (``make views``)
     - 261.7 / 256.4 / 142.5 ps
     - 286.5 / 294.0 / 145.8 ps
   * - Mean clock arrival core / ctl / acq, FF
     - 153.4 / 153.9 / 82.4 ps
     - 170.2 / 173.9 / 84.6 ps
   * - Latest arrival core / ctl / acq, SS (target check)
     - 297.2 / 286.2 / 163.0 ps
     - 319.8 / 326.6 / 169.5 ps
   * - Port arcs of the timing models against the budgets
     - 4,440 of 4,440 within
     - 4,440 of 4,440 within, at the grade's budgets
   * - Cells (without fill and taps), of them spare
     - 46,391, none
     - 49,028, of them 468 spare cells and 104 tie cells
   * - Power on the workload, TT (an estimate: macro models)
     - 69.39 mW
     - 72.56 mW (run grec)
   * - Static drop from the bumps, VDD and VSS
     - 1.57% and 1.69%
     - 1.61% and 1.75% (run grec)

The grade carries spare cells for metal-only ECOs, 52 clusters of nine gates and a
flop with their own tie cells (Alkes-DDC floorplan, section Spare cells). They have
no function and no port, and the timing models do not see them.

The timing models, the LEF and the constraints of the grade are built by ``make
GRADE=1g25 views`` into ``build/grade_1g25/views``, and the committed LEF and models
are in ``views/release-1.2``.

Release 1.3, a metal-only change on the grade
---------------------------------------------

Release 1.3 adds two register fields to the 1.25 GHz grade: STATUS[4] CLIP, a
sticky flag set by every output whose requantization saturates, and CONFIG[7:4]
REVISION, which reads 1 (Alkes-DDC interface, section Clip). Both read 0 in
releases 1.0 to 1.2, so a driver that masks them sees no other change. CLIP is
cleared by a write of 1 to STATUS bit 4 and by a ctl reset, and bit 3 of the same
write still clears OVERFLOW and DROP_COUNT alone.

The change was made on the grade's routed database with the grade's spare cells
(``make metal-final``, Release 1.3 ECO). Every cell of release 1.2 keeps its master
and its place, fill included, so the base layers are release 1.2's. Only the masks
of M1 to M5 and of the vias V1 to V4 change. M6 to M9 and V5 to V8, the supply grid
among them, are release 1.2's, which the sign-off holds shape for shape (frozen
layers). The footprint, the pins and their layers and order are release 1.0's, and
the LEF (``views/release-1.3/alkes_ddc.lef``) has release 1.0's SIZE and the same
391 PIN sections. The chip's floorplan, bump lattice and routing to the block need
no change. The timing models are release 1.2's but for the small changes below.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (g3)
     - Release 1.3 (metal7)
   * - Masks that change
     - 
     - M1 to M5, V1 to V4
   * - Cells added, removed, moved or resized
     - 
     - none; 26 of the 468 spare cells now serve the change
   * - Nets new, tapped, rerouted
     - 
     - 26, 17, 14 (57, against a ceiling of 63)
   * - ctl_clk skew allowance against core_clk, early and late (``make views``, FF)
     - 55.9 and 32.6 ps
     - 55.9 and 32.9 ps
   * - Mean clock arrival core / ctl / acq, SS
     - 286.5 / 294.0 / 145.8 ps
     - 286.5 / 294.1 / 145.8 ps
   * - Port arcs of the timing models against the budgets
     - 4,440 of 4,440 within
     - 4,440 of 4,440 within; the scan_in arcs of core_clk chains up to 4.2 ps
       longer, because two chain heads have a spare buffer for hold
   * - Hold at FF at sign-off, func and shift
     - +5.4 and +1.9 ps
     - +10.4 and +8.9 ps (run m13)
   * - Power on the workload, TT (an estimate: macro models)
     - 72.56 mW (run grec)
     - 72.57 mW (run m13)
   * - Static drop from the bumps (worst rail)
     - 1.75%
     - 1.75% (run m13)

The spare cells that the change leaves unused stay tied as before. The reach that
remains to a spare of each kind is up to 28.7 um, beyond the floorplan's 25 um at a
few points near the used clusters (Alkes-DDC floorplan, section Spare cells, run
m13own).

The timing models, the LEF and the constraints of release 1.3 are built by ``make
metal-views`` into ``build/metal/views``, and the committed LEF and models are in
``views/release-1.3``.

Release 1.4, the low-power revision of the grade
------------------------------------------------

Release 1.4 is a new layout of the 1.25 GHz grade with the function, the register
map and REVISION (1) of release 1.3. A clock gate in front of each of the nine macro
clock pins passes only the edges at which the macro is enabled, which takes the
power on the workload from 72.6 to 47.7 mW (Alkes-DDC power, section Release 1.4).
Every mask changes. The footprint, the pins and their layers and order are release
1.0's, and the LEF (``views/release-1.4/alkes_ddc.lef``) has release 1.0's SIZE and
the same 391 PIN sections, so the chip's floorplan, bump lattice and routing to the
block need no change. The timing models are new.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 (metal7)
     - Release 1.4 (lp2)
   * - Masks that change
     - M1 to M5, V1 to V4
     - all
   * - Macro clock branches
     - end in a buffer of the tree
     - end in a clock gate (ICGx8DC) beside each macro pin, enabled by the macro's
       own enable or by ``scan_en``
   * - Mean clock arrival core / ctl / acq, SS
     - 286.5 / 294.1 / 145.8 ps
     - 269.7 / 274.4 / 151.6 ps
   * - Port arcs of the timing models against the budgets
     - 4,440 of 4,440 within
     - 4,440 of 4,440 within
   * - Hold at FF at sign-off, func and shift
     - +10.4 and +8.9 ps
     - +12.5 and +12.5 ps (run lp2)
   * - Power on the workload, TT (an estimate: macro models)
     - 72.57 mW
     - 47.65 mW (run lp2)
   * - Static drop from the bumps, VDD / VSS
     - 1.61% / 1.75%
     - 0.95% / 1.02% (run lp2)
   * - Router markers at block shapes with the kit's SRAM views / with the copies
     - 0 / 0
     - 0 / 0 (run lp2own)

A macro's read data after a disabled edge is what the kit's model gives at such an
edge, unknown for the 256x32 SRAM and the register file, as in every earlier
release: no logic of the block reads it. A chip-level simulation with the kit's
macro models therefore sees the same unknowns as before, and only at the same
cycles. In scan shift the gates are open, so the macros see every scan_clk edge as
before. The kit-view check holds release 1.4's layout to the same property as g3
and metal7: no marker at a block shape with the kit's views or with the copies.

The timing models, the LEF and the constraints of release 1.4 are built by ``make
GRADE=1g25lp views`` into ``build/grade_1g25lp/views``, and the committed LEF and
models are in ``views/release-1.4``.

Release 1.5, the three-MAC derivative
-------------------------------------

Release 1.5 (level alkes_ddc_mac3) is a block of its own with three complex MAC
units, so each band filter takes up to 23 taps at the widest span instead of 15.
It has the function, register map and REVISION (1) of release 1.3 and the macro
clock gates of release 1.4, and runs at the specification's clocks (core_clk
1.2 GHz, ctl_clk 600 MHz, acq_clk 800 MHz, scan_clk 100 MHz). CONFIG[1:0] reads 3,
and software reads the tap limit from it as for any unit count (Alkes-DDC interface,
section Register map). It is not a drop-in for release 1.0: the outline is larger,
so the chip's floorplan, bump lattice and routing to the block change. The ports,
their edges, layers and order are release 1.0's.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (flow8)
     - Release 1.5 (mac3l4)
   * - Die width x height (um)
     - 120.852 x 192.240
     - 124.794 x 198.450
   * - West pins, band_* (centres, y in um)
     - 56.124 to 136.140
     - 56.124 to 142.332
   * - North pins, s_axil_* (centres, x in um)
     - 40.572 to 96.780
     - 40.620 to 100.716
   * - East pins, m_axis_*, acq_clk, acq_rst_n (centres, y in um)
     - 47.964 to 144.252
     - 48.012 to 150.396
   * - South pins, clocks, resets, scan_* (centres, x in um)
     - 40.668 to 96.108
     - 40.716 to 99.996
   * - Setup at SS, hold at FF in func and shift (sign-off)
     - +31.9 ps, +9.9 and +9.9 ps
     - +29.6 ps, +12.4 and +10.5 ps (run mac3l4)
   * - Mean clock arrival core / ctl / acq, SS
     - 267.1 / 261.3 / 147.2 ps (run release14)
     - 285.6 / 290.0 / 158.3 ps (run mac3l4)
   * - Port arcs of the timing models against the budgets
     - 4,440 of 4,440 within
     - 4,440 of 4,440 within (run mac3l4own)
   * - Power on the workload, TT (an estimate: macro models)
     - 69.4 mW (no macro clock gates)
     - 48.44 mW (run mac3l4)
   * - Static drop from the bumps, VDD / VSS
     - 1.57% / 1.69%
     - 1.19% / 1.18% (run mac3l4)
   * - Router markers at block shapes with the kit's SRAM views / with the copies
     - 1 / 0
     - 0 / 0 (run mac3l4own)

Pin positions follow the rules of Alkes-DDC floorplan, section Pins, on the larger
spans, and the LEF (``views/release-1.5/alkes_ddc.lef``) gives every shape. The
chip's bump lattice must be placed over the new outline. The supply feed points of
the sign-off's drop analysis assume the lattice of section Supply centred on the
block, as for release 1.0.

The macros keep release 1.0's places relative to the core's corners and edges
(Alkes-DDC floorplan, section Three-MAC derivative). The eight macros and their
views are release 1.4's, gated the same way.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower left corner (um, die)
     - Orientation
   * - ``u_lo_table.u_lo_table_0``
     - 1.080, 150.528
     - MY
   * - ``u_lo_table.u_lo_table_1``
     - 1.080, 1.080
     - R180
   * - ``u_band_filter.u_taps_0``
     - 106.994, 175.728
     - R0
   * - ``u_band_filter.u_history_0``
     - 106.994, 152.016
     - R0
   * - ``u_band_filter.u_history_1``
     - 106.994, 24.840
     - MX
   * - ``u_band_filter.u_taps_1``
     - 106.994, 1.080
     - MX
   * - ``u_band_filter.u_nco_table``
     - 61.634, 78.240
     - MY
   * - ``u_out_fifo.u_out_fifo_ram``
     - 115.342, 82.464
     - R0

The timing models, the LEF and the constraints of release 1.5 are built by ``make
GRADE=mac3 views`` into ``build/grade_mac3/views`` from release 1.0's constraints,
and the committed LEF and models are in ``views/release-1.5``. The port budgets are
release 1.0's.

Release 1.6, the register-file derivative
-----------------------------------------

Release 1.6 (level alkes_ddc_mac3rf) is release 1.5 with its four band tables on the
kit's two-port register file, on a smaller outline. Software sees no difference: the
function, the register map, CONFIG (MAC_UNITS 3) and REVISION (1) are release 1.5's,
cycle for cycle at every port, and the clocks are the specification's. The ports,
their edges, layers and order are release 1.0's, but the outline is 1.6 um narrower
and 2.7 um lower than release 1.5's, so the chip's floorplan, bump lattice and
routing to the block change again.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5 (mac3l4)
     - Release 1.6 (rf2)
   * - Die width x height (um)
     - 124.794 x 198.450
     - 123.228 x 195.750
   * - West pins, band_* (centres, y in um)
     - 56.124 to 142.332
     - 56.124 to 139.644
   * - North pins, s_axil_* (centres, x in um)
     - 40.620 to 100.716
     - 40.620 to 107.484
   * - East pins, m_axis_*, acq_clk, acq_rst_n (centres, y in um)
     - 48.012 to 150.396
     - 71.628 to 79.884 and 115.884 to 124.092
   * - South pins, clocks, resets, scan_* (centres, x in um)
     - 40.716 to 99.996
     - 40.716 to 106.524
   * - Setup at SS, hold at FF in func and shift (sign-off)
     - +29.6 ps, +12.4 and +10.5 ps
     - +31.3 ps, +10.9 and +10.9 ps (run rf2)
   * - Port arcs of the timing models against the budgets
     - 4,440 of 4,440 within
     - 4,440 of 4,440 within (run rf2own)
   * - Power on the workload, TT (an estimate: macro models)
     - 48.44 mW (run mac3l4)
     - 48.18 mW (own stand-in, run rf2: the sign-off could not run its power check on release 1.6)
   * - Static drop from the bumps, VDD / VSS
     - 1.19% / 1.18% (run mac3l4)
     - 0.96% / 1.03% (own stand-in, run rf2)
   * - Router markers at block shapes with the kit's SRAM views / with the copies
     - 0 / 0
     - 0 / 0 (run rf2own)

The stream pins stand in two groups of 8.3 um at a pitch of 0.19 to 0.29 um, in the
slots between the table stacks and the FIFO register file (Alkes-DDC floorplan,
section Register-file derivative), where release 1.5 spread them over 102 um. The
LEF (``views/release-1.6/alkes_ddc.lef``) gives every shape. The supply feed points of
the sign-off's drop analysis assume the lattice of section Supply centred on the
block, as for release 1.0.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower left corner (um, die)
     - Orientation
   * - ``u_lo_table.u_lo_table_0``
     - 1.080, 147.840
     - MY
   * - ``u_lo_table.u_lo_table_1``
     - 1.080, 1.080
     - R180
   * - ``u_band_filter.u_taps_0`` (fakeregfile_128x64)
     - 113.758, 161.040
     - R0
   * - ``u_band_filter.u_history_0`` (fakeregfile_128x64)
     - 113.758, 125.328
     - R0
   * - ``u_band_filter.u_history_1`` (fakeregfile_128x64)
     - 113.758, 36.840
     - MX
   * - ``u_band_filter.u_taps_1`` (fakeregfile_128x64)
     - 113.758, 1.080
     - MX
   * - ``u_band_filter.u_nco_table``
     - 68.398, 76.896
     - MY
   * - ``u_out_fifo.u_out_fifo_ram``
     - 113.758, 81.120
     - R0

The thirteen macro clock pins are each gated, and every gate is open while scan_en
is high, as in release 1.4. The timing models, the LEF and the constraints of release
1.6 are built by ``make GRADE=mac3rf views`` into ``build/grade_mac3rf/views`` from
release 1.0's constraints, and the committed LEF and models are in
``views/release-1.6``. The port budgets are release 1.0's.

Release 1.7, table writes at a reset
------------------------------------

Release 1.7 is each level's previous release with the table channel mended at a
reset of one clock domain alone (Alkes-DDC design review, TR-1 and TR-2). A table
write now ends OKAY with its entry written, or SLVERR with the entry unchanged, and a
ctl reset changes no table entry that no access addressed, so software may rely on
the tables surviving every reset, as the interface states. A band filter table write
is acknowledged one core_clk cycle earlier than before, so its response can come one
ctl_clk cycle earlier, within the interface's bound. Nothing else changes at the
ports, in the register map or in the reset and scan behaviour. CONFIG and REVISION
read as in the level's previous release, so a driver cannot tell release 1.7 apart
by a register, and the chip's documentation must name the release.

Every level is laid out again. Each keeps the pins, pin layers, pin order and
outline of its previous release: the 1.2 GHz block, the 1.25 GHz grade and its
low-power revision those of release 1.0 (the block's LEF has release 1.0's size and
PIN sections exactly, ``make check-pins``), the three-MAC derivative those of release
1.5 and the register-file derivative those of release 1.6. The chip's floorplan,
bump lattice and routing to the block need no change. The obstruction shapes of the
LEFs differ, since the abstract lists the placed cells' layers. Every level now reads
the copies of all three SRAM views (section SRAM views), so a chip step may read the
kit's views or the copies for each of them.

.. list-table::
   :header-rows: 1

   * - Level (layout)
     - Views, committed
     - Setup at SS, hold at FF in func and shift (sign-off)
     - Power on the workload at TT, an estimate
     - Static drop, VDD / VSS
   * - 1.2 GHz block (e17)
     - ``views/release-1.7/alkes_ddc``
     - +28.4 ps, +9.4 and +9.4 ps
     - 69.59 mW
     - 1.55% / 1.69%
   * - 1.25 GHz grade (e17g)
     - ``views/release-1.7/alkes_ddc_1g25``
     - +30.7 ps, +9.1 and +8.9 ps
     - 72.70 mW
     - 1.61% / 1.74%
   * - low-power revision (e17lp)
     - ``views/release-1.7/alkes_ddc_1g25_lp``
     - +10.2 ps, +12.2 and +11.8 ps
     - 47.57 mW
     - 0.95% / 1.01%
   * - three-MAC derivative (e17m3)
     - ``views/release-1.7/alkes_ddc_mac3``
     - +32.5 ps, +12.1 and +12.1 ps
     - 48.15 mW
     - 1.19% / 1.19%
   * - register-file derivative (e17rf)
     - ``views/release-1.7/alkes_ddc_mac3rf``
     - +22.8 ps, +12.2 and +12.2 ps
     - 48.18 mW
     - 0.97% / 1.02%

Every level's timing models hold the port budgets of its level at SS, TT and FF
(4,440 of 4,440 port arcs within, ``make check-model`` in each level's own checks),
and no level has a router marker at a block shape with the kit's SRAM views or with
the copies (``make check-kit-views``). The core reset's assertion settles at SS in
at least the time of each level's previous release, from 202.7 ps on the grade to
306.2 ps on the 1.2 GHz block (Alkes-DDC clocking, section Release 1.7).
