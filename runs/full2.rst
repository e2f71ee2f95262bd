Second full sign-off run (full2)
================================

Run flow6 rebuilt the layout from a clean build directory with the flow of commit
6b37b82 (MAC_UNITS = 2) and repeated flow5's figures exactly: the flow's own setup
and hold slack at the end were +26.7 and +9.7 ps, and the project's target check gave
the same insertion, skew and offsets to the tenth of a picosecond. Run full2 is the
whole sign-off command on that layout, with the configuration of the same commit.

Every check that judges the layout or the function passed. The checks marked FAIL
failed only on rows of the pending list under which nothing fails any more, and those
rows were then removed. Two items stay open: the mutant bar (25 of 30 caught, 26
needed) and the figure record.

.. code-block:: none

   PASS  lock, placement, size, grid, structure, design, bench, coverage, equiv,
         macros, crossings, parasitics, corners, lvs, routing, rtl, exceptions,
         constrained, clocks, sdc
   FAIL  electrical   13 of 15 items passed
         fail pending/slew/*: nothing fails under the pending row alkes_ddc:electrical:slew/*: remove the row
         fail pending/port_buffers: nothing fails under the pending row ...: remove the row
   FAIL  slack        39 of 41 items passed
         fail pending/hold/shift/*: nothing fails under the pending row ...: remove the row
         fail pending/output_hold/shift/FF: nothing fails under the pending row ...: remove the row
   FAIL  power        5 of 6 items passed        (pending row only)
   FAIL  gatesim      22 of 23 items passed      (pending row only)
   FAIL  drc          3 of 4 items passed        (pending row only)
         note: the deck ran on 52 of the die's 260 windows; --seed draws others
         note: 26268 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  ir           2 of 3 items passed        (pending row only)
         note: static, with ideal supplies: VDD over its 15 pin shapes on M9; VSS over its 15 pin shapes on M9
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   FAIL  goals        2 of 3 items passed        (pending row only)
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL alkes_ddc (not signed off): 20 passed; failed: gatesim, power, ir, drc,
         slack, electrical, goals; open: mutants, record

.. list-table::
   :header-rows: 1

   * - Figure
     - full1
     - full2
   * - Setup slack, func, SS / TT / FF (ps)
     - +26.6 / +131.9 / +168.2
     - +30.3 / +124.4 / +158.4
   * - Hold slack, func, SS / TT / FF (ps)
     - +25.5 / not read / +10.8
     - +27.0 / +16.6 / +9.4
   * - Hold slack, shift, SS / FF (ps)
     - -45.6 / -30.6
     - +27.0 / +9.4
   * - Output hold, shift, FF (ps)
     - -0.2
     - +43.1
   * - Worst slew, SS (ns, limit 0.32)
     - 0.3345
     - 0.3144
   * - Ports without a buffer
     - 90
     - 0
   * - DRC markers beyond a stock block's
     - 2,616 (V6.S.1-2-3)
     - 0
   * - Router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - Gate-level runs, synthesized and final netlists, four starts each
     - not valid (bench fault)
     - 22 of 22 pass
   * - Power on the workload, TT (mW)
     - not valid (bench fault)
     - 69.4, of which the eight macros 53.3
   * - Static drop, VDD / VSS, fed along every M9 pin
     - not valid (bench fault)
     - 1.08% / 1.00%
   * - Clocks per output, input samples per clock
     - not valid (bench fault)
     - 16, 8
   * - Cell area (um²)
     - 7,103
     - 6,979.1

Not checked
-----------

The DRC deck ran on 52 of the die's 260 windows, as the command draws them. The
equivalence of the final netlist with the RTL holds with scan_en and scan_mode at
0, and 826 of 24,312 compare points rest on 20,000 random cycles rather than a
proof. The macros' power is Liberty's plus the specification's 3 mW each, so power
and drop are estimates.

Supply feed
-----------

The static drop above was read with each M9 strap fed along its whole length, which
is the command's default for block pins and hides the drop inside the grid. The same
power fed from a bump array of 50 um pitch over the block (run ir1, configuration
with feed points under each bump) read 41.2% on VDD and 47.6% on VSS, worst at the
tap table ``u_taps_1`` in the south-east corner, and about 5.6% in the standard
cells along the south edge. The grid had no horizontal layer above M2 outside the
macros, so each bump fed only the two M9 straps under its pad, and every other
strap was reached through the M1 and M2 rails. Run record grid1 follows the fix.
