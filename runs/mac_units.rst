MAC units and block size
========================

The requirements plan about 50,000 placed instances and accept two or three
complex MAC units. Both values were synthesized and placed on the same outline,
with scan flops, clock gates and the same settings, and the count of placed
instances was read from each placed database.

.. list-table::
   :header-rows: 1

   * - MAC_UNITS
     - Synthesized cells
     - Registers
     - Placed cells (no taps)
     - Placed cells and taps
     - Final cells and taps
     - Placed setup slack
   * - 2
     - 41,037
     - 7,729
     - 42,491
     - 45,233
     - 50,666
     - +44.8 ps
   * - 3
     - 46,152
     - 8,189
     - 47,792
     - 50,534
     - not routed
     - +36.0 ps

Runs: ``flow`` (MAC_UNITS = 2, commit 53bb46d, through GDS) and ``flow_mac3``
(MAC_UNITS = 3 by the synthesis script's parameter override, commit 8937df4,
through placement only). The final count at two units includes the clock tree,
the hold buffers and the repair buffers, which added 5,433 cells after
placement. The same growth on three units would give about 56,000.

Two units come nearest the planned size, so MAC_UNITS stays 2. T is then
``8 x 2 - 1 = 15`` taps at R = 8. Three units remain covered by the impulse run
of the project's MAC_UNITS script.
