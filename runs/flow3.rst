SRAM clock tree (flow3)
=======================

The SRAM clock pins of each clock were taken off the register tree and given a tree
of their own, built by the tree builder on a net from a buffer beside the clock mux.
The eight core_clk pins then arrived within 3 ps of one another, about 50 ps ahead of
the core registers at SS, and the FIFO read clock 4 ps ahead of the acq registers.
Delay buffers (BUFx2, LVT) in front of each pin were to bring it to its offset.

A delay buffer in front of the pin itself drives the pin's 25 fF, so one such buffer
moved the pin by about 65 ps instead of 15, and every table ended late.

.. code-block:: none

   cts: u_band_filter.u_history_0.u_macro/clk at +19.0 ps from the core_clk registers (scheduled -40), after 1 delay buffers
   cts: u_lo_table.u_lo_table_0.u_macro/clk at +18.7 ps from the core_clk registers (scheduled -40), after 1 delay buffers
   cts: u_out_fifo.u_out_fifo_ram.u_macro/wclk at +17.7 ps from the core_clk registers (scheduled +0), after 1 delay buffers

The delay buffers were moved in front of the tree buffer that drives each pin, where
they drive one buffer input (flow4). The run went on to GDS, but its figures were not
kept and no sign-off check ran on it.
