Layout fixes after full1 (flow2)
================================

The run took the layout of full1 through the fixes of its plain layout-side
failures, from the floorplan to GDS: the V6 cut pitch in the power grid, port
buffers, hold repair in both modes, kept clock muxes, and a first way of setting
the SRAM clock offsets.

Causes and fixes
----------------

The 2,616 V6 markers were the two-cut arrays of the grid's via stacks, 34 nm apart
against a rule of 45 nm. Both connections whose stacks cross V6 (the rail stacks from
M2 to M9 and the macro stacks from M5 to M8) now take a cut pitch of 78 nm. The V8
cuts of the rail stacks keep the rule's 98 nm, which the grid generator reports.

In full1 the tree builder copied the ctl clock mux 8 times, the core mux twice and
the acq mux once, and the copies took scan_clk from different nets, so that the ctl
registers were skewed by 97 ps in shift mode alone. The tree builder now makes no
copies of clock gates, every mux is kept from repair, and each mux stands at the pin
of its functional clock, as the floorplan asks.

Hold repair saw only the functional constraints. It now times a shift scene at each
corner beside the functional ones, after the tree is built, so that the scan paths on
scan_clk through the muxes are repaired too. A repair of slew and load follows the
last hold repair before routing, for the buffer input that full1 left at 0.3345 ns.

Every port got a buffer from the port-buffering command, except scan_mode, which
case analysis holds and which got one by name.

The SRAM clock pins were hung on the register tree, each on the net of its nearest
leaf's ancestry that brought it closest to its offset. All pins were tried on the
same level at once, and at the upper levels several of them loaded the root net
together, so the arrivals of every try were wrong. The chosen nets also lay far from
the corner macros.

.. code-block:: none

   cts: u_band_filter.u_history_0.u_macro/clk at +115.8 ps from the core_clk registers (scheduled -40)
   cts: u_band_filter.u_taps_1.u_macro/clk at +117.6 ps from the core_clk registers (scheduled -40)
   cts: u_lo_table.u_lo_table_0.u_macro/clk at +2.0 ps from the core_clk registers (scheduled -40)
   cts: u_out_fifo.u_out_fifo_ram.u_macro/wclk at +121.1 ps from the core_clk registers (scheduled +0)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - full1
     - flow2
   * - Flow's own setup and hold slack at the end, both modes (ps)
     - +20.7, +7.7 (func only)
     - +23.8, +10.1
   * - Hold buffers inserted (tree stage, routing stage)
     - 4,076, 847
     - 3,632, 881
   * - Router violations
     - 0
     - 0
   * - SRAM clock offsets against the schedule
     - +10.7 to +33.1 ps against -40
     - up to +121 ps away

Result
------

The plain fixes held. The SRAM offsets did not, so the next run gave the SRAM pins
a tree of their own (flow3). No sign-off check ran on this layout.
