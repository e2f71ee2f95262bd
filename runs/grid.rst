Supply feed from bumps and the M8 grid (ir1, gridC to gridG, flow7, g1, gfinal)
================================================================================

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

M8 spacing markers (g1, gfinal)
-------------------------------

The windows that full3 read hold 1,384 markers of M8.S.6 and 227 of M8.S.8, all on
the grid. The deck asks 0.12 um beside an M8 edge of 0.12 to 0.5 um (M8.S.6) and 1 um
beside an edge of 1 um or longer (M8.S.8), whatever the nets. The markers show three
cases:

.. list-table::
   :header-rows: 1

   * - Rule
     - Marker (um)
     - Count in full3
     - Shapes
   * - M8.S.6
     - 0.188 x 0.05
     - 1,384
     - M8 pad of a rail stack (0.188 x 0.04) and the strap of the other net beside
       its rail
   * - M8.S.8
     - 111 to 116 x 0.41
     - 178
     - a VDD strap and the VSS strap beside it, over the whole block
   * - M8.S.8
     - 0.188 x 0.32
     - 49
     - M8 pad of a rail stack and the strap of its own net one rail away

Every rail stack under an M9 strap passed M8 with a pad 0.188 um long, and the rails
lie 0.27 um apart, so no strap can keep 1 um from the pads on the rails beside it. A
narrower strap would meet M8.S.6 (0.26 um or less) but not M8.S.8, and removing the
stacks of the rails near a strap would leave those rails without any feed, since
the straps run across the whole block.

The rails now join M5 straps of 0.12 um under the middle of each M9 strap, and each
M5 strap reaches the M8 straps of its net through a stack at every crossing, as the
macros' M5 straps already did. No stack passes M8 between the straps, which are
1.6 um wide at a pitch of 5.4 um for each net, 1.1 um apart. The M8 sheet resistance
of each net falls from 1.62 to 1.35 ohm per square. Two trials with M7 in place of M5
were dropped: an M7 strap of 0.16 um (the narrowest wider than a cut that the layer
allows) leaves the V6 cuts narrower than the metal (V6.M7.AUX.2, which the design did
not break before), and straps of 0.032 um with stacks one cut wide break V3.M4.AUX.2
on every stack. The grid alone, read by the deck over the whole die (M5 to M9),
went from 5,071 M8.S.6, 448 M8.S.8 and 10,526 M8.W.2 markers to none.

In the sign-off's windows no M8 rule has a marker any more. V4.M5.AUX.2, a rule
that stock blocks break, rises because the two V4 cuts of a rail stack span
0.102 um of the 0.12 um M5 strap, as over the macros. No rule outside the stock
set gained a marker.

.. code-block:: none

   PASS  ir           2 of 2 items passed, 809 s
   PASS  drc          3 of 3 items passed, 908 s
           note: 20240 markers lie in 14 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Figure
     - full3
     - g1
   * - M8.S.6 markers
     - 1,384
     - 0
   * - M8.S.8 markers
     - 227
     - 0
   * - M8.W.2 markers
     - 2,849
     - 0
   * - V7.M8.AUX.2 markers
     - 4,496
     - 1,181
   * - V4.M5.AUX.2 markers
     - 287
     - 2,388
   * - Rules with markers (all of them rules that stock blocks break)
     - 17
     - 14
   * - Stock markers in all
     - 27,433
     - 20,240
   * - Static drop VDD / VSS
     - 1.58% / 1.60%
     - 1.57% / 1.69%

Runs gphaseA and gphaseB read the new layout with the bump lattices moved as in
phaseA and phaseB. The worst drop rises from 2.16% to 2.29% (16.1 mV, VDD at
``u_taps_1``), within the 3% limit. Over a macro the M8 straps now cross its M5
straps every 5.4 um instead of every 1.62 um, so the macro current runs further
along M5, which is the likely cause.

.. list-table::
   :header-rows: 1

   * - Lattice shift (um)
     - Before (runs)
     - Before VDD / VSS
     - After (runs)
     - After VDD / VSS
   * - 0, 0
     - full3
     - 1.58% / 1.60%
     - g1
     - 1.57% / 1.69%
   * - 25, 0
     - phaseA
     - 2.14% / 1.01%
     - gphaseA
     - 2.29% / 1.11%
   * - 0, 25
     - phaseB
     - 1.04% / 2.16%
     - gphaseB
     - 1.09% / 2.24%

Run gfinal read the same layout with the checks of layout, placement, routing,
parasitics, timing, grid, drop, DRC and power, and all passed. The flow's own
slack at the end was +28.2 ps setup and +10.1 ps hold (flow7: +24.7 and +10.1).

.. code-block:: none

   figures: die_area_um2=23233 core_area_um2=22561 cell_area_um2=6980.1 wire_length_um=3.2998e+05
            power_mw=69.381 period_ns=0.83333 setup_slack_ns=0.031919 hold_slack_ns=0.009858

.. list-table::
   :header-rows: 1

   * - Figure
     - full3
     - gfinal
   * - Setup slack, SS (ps)
     - +32.5
     - +31.9
   * - Hold slack, FF (ps)
     - +8.8
     - +9.9
   * - Signal wire (um)
     - 321,566
     - 329,977
   * - Signal wire on M5 / M7 (um)
     - 70,480 / 47,082
     - 71,117 / 49,175
   * - Power (mW)
     - 69.5
     - 69.4

The rail beside three macros (``u_history_0``, ``u_history_1`` and ``u_nco_table``)
runs under the macro's keep-out, where the M5 straps stop, and the grid generator
warns that one or two of them have no stack over two strap pitches. They are fed
from the M5 straps on either side of the macro, and the grid check passes.

Run glvs traced the GDS's metal and vias to every pin of the same layout, supplies
included, and passed. The sign-off's DRC read 52 of the die's 260 windows. Only the
grid alone (M5 to M9, and M2 to M9 in one 20 um window) was read over the whole die,
and the bump lattice was not moved to other positions than those of gphaseA and
gphaseB.
