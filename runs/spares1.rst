Spare cells on the 1.25 GHz grade (spares1)
===========================================

The run took release 1.0's floorplan database through placement, the clock tree,
routing and the final stage with the 1.25 GHz grade's settings and its spare set:
52 clusters of nine spare cells and two tie cells each, on a grid of 6 by 10 points
at 19.78 x 19.01 um. Run spares0 is the same flow without the spare set, for
comparison. Both ran on 8 threads.

Results
-------

The spare check passed on the placed and on the final layout, and refused both of
its planted faults. On the final layout:

.. code-block:: none

   ok   spare inv: 104 INVx2_ASAP7_75t_R, 2 in each of 52 clusters
   ok   468 spare cells and 104 tie cells, 1.01% of the 46217 other cells
        spare area 57.6 um2 (0.26% of the core), outside the utilization figure
   ok   every spare input on its cluster's tie cell
   ok   spare outputs unloaded
   ok   spare cells on the row sites, clear of other cells and of the macro halos
   ok   spare inv within 22.3 um of every core point (reach 25.0 um, worst at (101.1, 191.2))
   check_spares: passed

With the six clusters around (30, 96) removed, every kind failed its reach, for
example:

.. code-block:: none

   FAIL 814 of 16995 core points farther than 25.0 um from a spare inv, worst 38.0 um at (19.1, 96.1)

The first run of the placed design's constraint check failed in both modes on the
52 spare flops (``There are 52 unclocked register/latch pins``), and the clock
targets of the project's check failed on their clock pins (``52 clock pins have no
clock or several``). The flops' clock pins are tied, so both checks now leave spare
flops out, and both passed on this run. The floorplan check also took the spare
flops for plain flops that the scan swap missed. It now counts spare cells apart
from utilization and from the scan checks, and passed.

Equivalence of the placed netlist with the RTL found no difference. The sign-off
checks placement, structure, equiv, crossings, constrained and clocks passed on the
final layout with no new [[allow]] entry. The grade has no sign-off configuration
yet, so these ran on release 1.0's configuration and its 1.2 GHz constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - spares0
     - spares1
   * - Utilization after placement, spare cells aside (%)
     - 52.7
     - 52.8
   * - Setup and hold slack after placement (ps)
     - +39.6, -9.7
     - +38.7, -9.7
   * - Setup and hold slack at the end, flow's own timing (ps)
     - +24.3, +10.4
     - +18.6, +10.6
   * - Logic cells at the end, spare and tie cells aside
     - 46,244
     - 46,217
   * - Design area at the end, macros and taps included (um²)
     - 12,227
     - 12,311
   * - Placement stage (s)
     - 34
     - 29

Legalization moved spare cells by up to 0.9 um at placement and by up to 2.1 um by
the end of the flow. Not run: the whole sign-off, slack and electrical at the grade's
constraints, DRC, LVS and the drop.
