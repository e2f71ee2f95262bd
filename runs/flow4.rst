Skew schedule built (flow4)
===========================

The run kept the fixes of flow2 and the SRAM tree of flow3, and put the delay
buffers of each SRAM pin in front of the tree buffer that drives it. Each delay
buffer then moves its pin by 17 to 19 ps. The ctl tree was delayed by one buffer on
the functional input of its mux. The layout was routed and extracted, checked by the
project's target check and by ``signoff run --only slack,electrical,clocks``
(sign-off run quick4).

Results
-------

Every target of the project's check passed, the schedule included. The sign-off
slack check passed in both modes at every corner. Two findings remained:

.. code-block:: none

   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0],
        scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more
   insertion scan_clk, core_clk branch          345.9 ps   <= 350   PASS

The scan outputs are held at 0 by their scan_mode gate in the functional
constraints, so the port-buffering command took them for constant and passed them
by. The scan_clk branch into the core tree passed with 4 ps to spare: scan_clk met a
small port buffer (47 ps, driving all three muxes) and the muxes had been left in
the RVT flavour (50 ps), against an LVT root buffer on the core_clk side.

Fixes for flow5: every port that still meets a cell other than a buffer after the
port-buffering command gets one by name, scan_out and scan_mode among them; the
muxes take the LVT flavour of the same cell and scan_clk gets a tree root buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - full1
     - flow4
   * - core-to-ctl offset, SS (ps)
     - -40.3
     - -11.6
   * - LO, history and tap, NCO offsets, SS (ps, intent -40)
     - +27.0, +10.7, +33.1
     - -40.2, -40.0, -37.8
   * - FIFO write and read offsets, SS (ps, intent 0)
     - -33.9, +20.3
     - -2.8, -5.5
   * - scan_clk insertion, core branch, SS (ps)
     - 362.8
     - 345.9
   * - ctl register skew in shift, SS (ps)
     - 96.8
     - 18.3
   * - Hold buffers, count and share of cell area
     - 4,950, 5.7%
     - 2,924, 3.5%
   * - Sign-off hold in shift, SS (ps)
     - -45.6
     - met
   * - Ports without a buffer
     - 90
     - 16
