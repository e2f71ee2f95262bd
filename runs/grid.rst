Supply feed from bumps and the M8 grid (ir1, gridC to gridG, flow7)
====================================================================

Run full2 read a static drop of 1.08% on VDD and 1.00% on VSS, with each M9 strap
fed along its whole length. That is the sign-off command's default for block pins,
and it hides the grid above the rails. Run ir1 fed the same layout from the chip's
bumps instead, and read a drop more than ten times the limit:

.. code-block:: none

   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 41.21 % (at most 3), 288 mV at u_band_filter.u_taps_1.u_macro (111.412, 11.88)
         fail drop/VSS: 47.555 % (at most 3), 333 mV at u_band_filter.u_taps_1.u_macro (111.412, 12.264)
         note: static, with ideal supplies: VDD at the 10 points of power.sources; VSS at the 8 points of power.sources

Diagnosis
---------

M8 and M9 have 0.4 ohm per square in the sign-off's extraction. The grid had M9
straps 1 um wide, vertical, and M8 only over the macros, so nothing above the rails
carried current east or west. Each bump fed the two M9 straps under its pad, and
every other strap was reached through the M1 and M2 rails (about 28 ohm per um).
The standard cells dropped about 35 mV (5%), and the macros of the east column
270 to 290 mV, at the end of M9 runs of 20 mA on a 1 um strap.

Trials
------

Each trial was built from placement to GDS in a copy of the project and read with
``signoff run --only power,ir`` (and drc, routing, lvs, grid where marked). The
first two trials used a checkerboard of bumps at 50 um (each rail's bumps 71 um
apart); the rest the lattice that the floorplan document now describes (each rail's
bumps 50 um apart, pads fed along 16 um).

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid
     - Drop VDD / VSS
     - Result
   * - ir1
     - M9 1.0 um at 8 um, M8 over macros only
     - 41.2% / 47.6% (checkerboard)
     - the grid does not spread current
   * - gridC
     - M9 2.0 um; M8 2.0 um at 8 um across the block, the other net's rail stacks
       under it removed
     - 40.7% / 30.2% (checkerboard)
     - the rails under a 2 um strap of the other net lost their stacks
   * - gridE
     - M9 2.0 um; M8 0.4 um at 2.7 um, each strap centred on a rail of its net
     - 3.8% / 11.4% (checkerboard), 2.2% / 10.4% (lattice)
     - no stack removed; VSS of the east macro column still high
   * - gridF
     - as gridE, M9 3.0 um
     - pass / 8.0% (lattice)
     - the east macros are fed through M9 runs between macros
   * - gridG
     - M8 0.4 um at 1.62 um, also over the macros, whose M5 straps join it; the
       macros' own M8 straps removed
     - 1.58% / 1.60% (lattice)
     - passes; drc then failed on 2,764 V8 width and 9 V8 spacing markers
   * - gridG3
     - as gridG, a rail stack's own V8 cut removed under an M8 strap of its net
     - drc, routing, lvs and grid pass
     - taken into the flow (commit efb7af3)

In gridG the rail stacks ended on M9 with a cut of their own where the M8 strap of
the same net already joined M9 with an array, and the two overlapped. Removing the
stack's cut lets it end on the strap. A 2 um M8 strap cannot lie across the rails of
the other net, because each such rail's stacks would have to go. A strap of 0.4 um
centred on a rail of its own net keeps 0.05 um to the other net's stack pads on the
rails beside it (the rule asks 0.04 um), which limits it to one strap of each net per
1.62 um.

The flow's own slack at the end moved little: setup +26.7 ps and hold +9.7 ps before,
+24.7 and +10.1 ps after (flow7, the committed grid, equal to gridG3 in every figure).
The drc check of gridG3 lists 17 rules that stock blocks also break (14 in full2),
which the command does not judge. Read afterwards in full3, two of the new ones come
from this grid: M8.S.6 and M8.S.8 ask 120 nm and 1 um beside long M8 edges, and the
straps keep only the LEF's 40 nm to the stack pads and 0.41 um to each other. A grid
that met them would need 1 um of clear M8 on each side of every strap, which the
stacks of the rails beside it do not leave. It is listed as open in the README.

Position under the bumps
------------------------

The block's place under the chip's bump lattice is not known. Runs phaseA and
phaseB read gridG3's layout (equal to flow7's) with both lattices moved by 25 um
east and by 25 um north (``scripts/bump_sources.py DEF 25 0`` and ``0 25``), which
puts the other rail's bumps over the east macro column or shifts every row.

.. list-table::
   :header-rows: 1

   * - Run
     - Lattice shift (um)
     - Drop VDD / VSS
   * - full3
     - 0, 0
     - 1.58% / 1.60%
   * - phaseA
     - 25, 0
     - 2.14% / 1.01%
   * - phaseB
     - 0, 25
     - 1.04% / 2.16%

The worst of the three is 2.16% (15.1 mV, VSS at ``u_taps_0``), within the 3%
limit. Other shifts were not run.
