Alkes-DDC integration notes
===========================

``alkes_ddc`` is handed to the chip as a flat hard block, placed twice, once for each
channel of the oscilloscope. Each copy takes the four converter bands on its west
edge, is programmed over AXI4-Lite on its north edge, and streams 64-bit words with
acq_clk on its east edge. core_clk, ctl_clk, scan_clk, their resets and the scan pins
enter on the south edge (see Alkes-DDC floorplan, section Pins).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block with the standard-cell layouts merged. The kit has no
       layouts for its SRAM macros, which the GDS holds by reference to their names
   * - LEF
     - outline, signal pins, routing obstructions on M1 to M8, and the M9 supply
       straps, which are the supply pins
   * - Liberty
     - a timing model at each sign-off corner (SS at 0.63 V and 100 C, and FF), with
       the port budgets as arcs and checks at the pins
   * - Verilog netlist
     - the routed netlist with scan chains, for simulation and equivalence at chip
       level
   * - SPEF
     - the extracted parasitics of the routed block (the kit has one RC set)
   * - SDC
     - the block's constraints for modes func and shift
   * - Skew schedule
     - the intended and measured clock offsets, in Alkes-DDC clocking, section Skew
       schedule

Port budgets
------------

Each budget is the time spent outside the block, counted from the mean clock arrival
at the block's registers on that port. The Liberty model refers these to the clock
pins, so the block's insertion delay appears in its arcs. The chip's clock to the
converter interface, the register master and the acquisition memory controller must
be balanced against it.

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
   * - scan_* in func
     - where timed
     - 0, 50% of the period
     - 0, 50% of the period
   * - all ports in shift
     - scan_clk
     - 0, 5000
     - 0, 5000

The band inputs are held for 40 ps after the edge, and the converter interface needs
band_enable held for 40 ps after the edge in the same way. Inputs are modelled as
driven by a BUFx4_ASAP7_75t_L, and each output drives 5 fF.

Clocks
------

* core_clk is the 1.2 GHz clock from the chip clock unit.
* ctl_clk is core_clk divided by 2 in the chip clock unit. Its rising edges must
  coincide with rising edges of core_clk at the block's pins. The block times the
  paths between the two domains as synchronous with no offset between the pins, so
  any skew between the two pins at chip level comes out of the slack of those paths
  (worst slack *not yet measured*).
* The register port belongs to ctl_clk. The chip must launch and capture s_axil_* on
  ctl_clk as it arrives at the boundary, or on its phase there, not on core_clk.
* acq_clk runs at 800 MHz and is asynchronous to the other two. It may stop. The FIFO
  then fills, and later words are dropped and set STATUS.OVERFLOW.
* scan_clk runs at 100 MHz in shift mode only. scan_mode is static in each mode.

Resets
------

Each domain has an active-low reset pin (core_rst_n, ctl_rst_n, acq_rst_n), which may
be asserted and released at any time and in any order. The block synchronizes each
reset in its domain, so a reset takes effect on a clock edge a few cycles after
the pin changes, and only while that clock runs. To be sure of a reset, the chip
holds the pin low for at least four cycles of the domain's clock with the clock
running. A shorter pulse either resets the domain or is ignored.

While the ctl domain is in reset, AWREADY, WREADY and ARREADY stay low, so an access
presented then waits. After a core reset software waits for STATUS.CORE_RESET to read
0 before any table access, because a table access during a core reset ends with
SLVERR. The effect of each reset at the ports is given in the interface document,
section Resets.

Supply
------

The block has one supply pair, VDD and VSS at 0.7 V nominal, whose pins are the M9
straps (see Alkes-DDC floorplan, section Power grid). Static drops add in a
hierarchy, so the chip limit is shared out between the levels. The block's share is
3% of the supply on each rail (21 mV), with 3 mW taken for each SRAM macro, counted
from the chip's bumps over the block. The block is signed off with each rail fed from
bumps on a 50 um square lattice, the VSS lattice offset from the VDD lattice by half
a pitch both ways, and 16 um pads on its M9 straps (see Alkes-DDC floorplan, section
Static drop). The chip must feed the block at least that densely. Its own drop, from
its supply to those bumps, must stay within the chip's limit minus the block's share.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
   * - Power of one block on the workload, typical corner (mW)
     - about 44, of which 24 in the macros
     - 69.5, of which 53.3 in the macros
   * - Worst static drop in the block, VDD / VSS (mV)
     - about 9
     - 11.1 / 11.2 (1.58% / 1.60%)

The measured figures come from the sign-off run full3. The macros' power is their
Liberty view's plus the specification's 3 mW each, so both figures are estimates.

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
