Port buffers and the scan_clk root (flow5)
==========================================

The run added the port buffers that flow4 missed and put the clock muxes and the
scan_clk buffer on the tree's own cells, then went from placement to GDS. It was
checked by the project's target check, the floorplan check, the placed design's
constraint check in both modes, equivalence of the placed netlist with the RTL, and
``signoff run --only slack,electrical,clocks`` (sign-off run quick5).

Results
-------

Every layout-side item of the sign-off run passed. The items that failed are rows
of the pending list under which nothing fails any more:

.. code-block:: none

   FAIL  electrical   13 of 15 items passed
         fail pending/slew/*: nothing fails under the pending row alkes_ddc:electrical:slew/*: remove the row
         fail pending/port_buffers: nothing fails under the pending row alkes_ddc:electrical:port_buffers: remove the row
   FAIL  slack        39 of 41 items passed
         fail pending/hold/shift/*: nothing fails under the pending row alkes_ddc:slack:hold/shift/*: remove the row
         fail pending/output_hold/shift/FF: nothing fails under the pending row alkes_ddc:slack:output_hold/shift/FF: remove the row

The equivalence check found no difference (EQUIVALENT, exit 0) with scan_en held at
0. The floorplan check passed, the clock mux check included, and refused the
placement with planted faults. All targets of the project's check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow4
     - flow5
   * - Flow's own setup and hold slack at the end, both modes (ps)
     - +21.5, +8.5
     - +26.7, +9.7
   * - Insertion core_clk, ctl_clk, acq_clk, SS (ps)
     - 314.9, 297.7, 180.6
     - 302.2, 299.1, 160.4
   * - scan_clk insertion, core, ctl, acq branch, SS (ps)
     - 345.9, 310.0, 267.7
     - 310.1, 269.0, 222.3
   * - core-to-ctl offset, SS and FF (ps)
     - -11.6, -5.8
     - 0.6, 0.2
   * - Hold buffers, count and area
     - 2,924, 244.0 um² (3.5%)
     - 2,918, 245.2 um² (3.5%)
   * - Standard-cell area (um²)
     - 6,985.1
     - 6,979.1
   * - Ports without a buffer
     - 16
     - 0

The clocks check of quick5 and every check outside slack, electrical and clocks
(drc, lvs, routing and the rest) were left to the full run full2.
