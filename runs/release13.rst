Release 1.3: the metal-only change on the grade (metal4 to metal7, m13, release13)
=================================================================================

Release 1.3 adds STATUS[4] CLIP and CONFIG[7:4] REVISION to the 1.25 GHz grade as a
metal-only change on its routed layout g3 (Release 1.3 ECO). The function came
first: the interface and specification sections, then the model, RTL and bench
patches (commits e0a75dc and 85e65d3), then the equivalence reference (dd63c09), and
the edit list with the sign-off configuration and its goals (49362db) before the
recorded layout runs. Three trial runs of the layout step, metal1 to metal3, came
before that commit, while the step was being written: the first way of ending a
branch on the tapped net's own wiring left four branch pins without an access point
(DRT-0073), a tie net that kept only its tie cell stopped the second at the step's
wire check, and the third completed without the hold fixes. None was signed off. The release commit is d41e17f.

The change
----------

The edit list puts the new logic on 26 spares of six clusters (Release 1.3 ECO,
section Edit list): 24 gates and three flops for CLIP, and two buffers for hold in
shift. It makes 26 nets, taps 17 and reroutes 14 that lose a pin, six tie nets
among them. ``make metal-picture`` compares g3's DEF with the ECO's and finds the
same sets: every tapped net keeps each routing statement of g3 and only gains new
ones, and no other net of g3 changes.

.. code-block:: none

   metal: nets: 26 new, 17 tapped, 14 losing a pin
   metal: held nets 52899
   metal: router's check of the joined wires: no marker
   26 new, 17 tapped, 14 rerouted, 0 gone

The changed wires lie on M1 to M5 with the vias V1 to V4. The picture
``runs/layout_1g25_eco.png`` shows the placement with only the changed wiring drawn:
the flag wires from the output stage at the east edge to the register file, the
clusters beside them, and the two hold buffers at the south and west edges.

.. list-table::
   :header-rows: 1

   * - Goal (set before the first layout run)
     - Bound
     - metal7 (run m13)
   * - cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 63
     - 57
   * - hold at FF in shift
     - at least 8 ps
     - +8.9 ps
   * - frozen: base layers, ports, pins, pin order, outline, clock tree (the three
       new sinks excepted), layers M6 to M9 and V5 to V8
     - unchanged
     - 15 of 15 items passed

Layout runs
-----------

Run metal4 (commit 49362db) had spare buffers on the four scan inputs with the least
hold at FF. The sign-off's frozen check (run m13a, ``--only
frozen,routing,goals,placement,antenna``) failed the frozen layers M6 and V5:

.. code-block:: none

   FAIL  frozen       13 of 15 items passed, 193 s
           fail layer/M6: 2 changes: net2697 (VIA56 gone from 46.236 44.24), net2700 (VIA56 gone from 33.612 47.76)

A buffer takes over a scan input, so the net in front of it loses that pin and is
rerouted whole. The two nets from ``scan_in[3]`` and ``scan_in[6]`` are about 90 um
long and use M6, and the new routes, held to M2 to M5, left out their VIA56. Those
two fixes were dropped (12581cd); the ceiling of 63 nets was not changed.

Run metal5 passed the frozen check, the equivalence with the reference, the rtl,
structure and crossing checks (run m13b), and the sign-off's routing check. The
router's own check of the joined wires, which the kit-view and register file checks
run, found 18 overlap markers: the router had ended each branch on its pin's access
point with a short piece of wire lying on, or running on along, the tapped net's own
wire. The layout step now drops such pieces, or cuts them back to the wire's end,
and fails if the router's check finds any marker (ecf8e1a). Run metal6 tried it in a
folder of its own, and run metal7 (``make GRADE=1g25 metal-final`` at ecf8e1a) gave
the same DEF and netlist (SHA-256 c7b09208... and fc71e434...). The GDS differs
between the two only in its header's date.

Timing
------

Run m13 is ``signoff run signoff/alkes_ddc_1g25_eco.toml --record`` on layout
metal7, with the views of commit 4de3eca:

.. code-block:: none

   SIGNOFF PASS alkes_ddc_1g25_eco: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - g3 (grec)
     - metal7 (m13)
   * - setup, func, SS / TT / FF
     - +33.4 / +116.3 / +152.9 ps
     - +33.4 / +116.4 / +152.7 ps
   * - hold, func, SS / TT / FF
     - +27.3 / +14.6 / +5.4 ps
     - +27.6 / +18.6 / +10.4 ps
   * - hold, shift, SS / TT / FF
     - +18.4 / +9.2 / +1.9 ps
     - +27.6 / +18.2 / +8.9 ps
   * - power on the workload, TT
     - 72.56 mW
     - 72.57 mW
   * - static drop, VDD / VSS
     - 1.61% / 1.75%
     - 1.61% / 1.75%
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.8% / 98.4%
     - 99.8% / 98.5%
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - rtl compare points on random runs
     - 826 of 24,339
     - 826 of 24,348

The rtl check's list of unproved points (890 lines) names none of the three new
flops and not ``u_axil_slave.s_axil_rdata[4]``; the equiv check decided every point
against the reference. The mutant survivors are 8, 15 and 16 (all modules) and 103
(control), none of them in the change's logic.

The worst path of each group, from ``make check-paths`` on g3 (release12's build)
and on metal7 (run m13own), in the flow's way of timing (slack in ps):

.. list-table::
   :header-rows: 1

   * - Group
     - setup SS, g3
     - setup SS, metal7
     - hold FF, g3
     - hold FF, metal7
   * - band input to capture
     - 52.6
     - 51.6
     - 53.8
     - 53.6
   * - capture through band select to the multipliers
     - 34.7
     - 34.7
     - 27.7
     - 27.7
   * - LO table read to operand
     - 243.8
     - 243.8
     - 160.2
     - 160.2
   * - integrator loops
     - 51.9
     - 51.9
     - 28.9
     - 28.9
   * - MAC accumulator loops
     - 70.9
     - 70.9
     - 49.2
     - 49.2
   * - MAC operand to product
     - 25.2
     - 25.2
     - 31.1
     - 31.0
   * - NCO, tap and history table reads (worst of the three)
     - 456.5
     - 456.5
     - 133.4
     - 133.4
   * - ctl to core
     - 109.4
     - 109.4
     - 55.4
     - 55.4
   * - core to ctl
     - 189.6
     - 188.5
     - 32.0
     - 32.3
   * - FIFO read to stream registers
     - 924.6
     - 924.6
     - 180.4
     - 180.4
   * - band enables to pins
     - 24.2
     - 23.2
     - 22.0
     - 12.9

The band enable outputs arrive at the same time in both; their required time moved
by 9.1 ps because the port budgets count from the register clocked nearest the mean
arrival (Alkes-DDC clocking, section Hold in shift at FF), and the change's new
sinks and wires move that choice in the flow's timing. The sign-off's hold at FF in
func, which covers these outputs, is +10.4 ps.

The new links at FF, from the layout step's report (run metal7, hold in ps): the
first core flag's D +34.0 (func) and +34.1 (shift), the second's +64.4 and +64.5,
CLIP's +40.9 and +41.0; from the new flops at least +46.5 (CLIP to the scan input
of ``u_table_loader.tab_req``, and +59.7 from the first core flag to CLIP, the
crossing); the worst existing register on the two touched leaves
+14.6 in both modes (the scan input of ``u_regfile.tap_count[3]``, ctl_clk leaf
16). The targets check (run
m13own) lists the three flops in their groups at SS: insertion 318.1, 318.2 and
322.9 ps, skew 17.2, 17.3 and 6.6 ps, offset +2.4, +2.5 and +8.1 ps. The group
figures moved by at most 0.1 ps (core insertion 319.8 to 319.9 ps, skew 20.3 ps).
The arrival at each existing sink of the two leaves was not reported apart. The
core reset's settling at SS moved from 153.3 to 151.2 ps.

Own checks
----------

``make metal-own-checks`` (run m13own, on metal7) passed every check: floorplan
(three spare flops stitched, chains 534/533 on core_clk and 338 on ctl_clk),
targets, paths, the register file view and the kit views (no marker at block shapes
with the kit's views or the copies), scan shift through the layout's own chain
report (16 chains), four-state run, MAC_UNITS 3, models (2,172 and 2,268 port arcs
within), drop count, clip bench, and spares:

.. code-block:: none

   ok   3 spare flops stitched (spare_4_5_flop0 on chain 6, spare_5_5_flop0 on chain 6, spare_3_6_flop0 on chain 13), 49 idle
   CLIP PASS: 44 reads, 19 clipping outputs, 1 ctl_clk edges in reset reached by a flag
   kit views kit: PASS, no marker at block shapes, 0 of the views' own
   kit views copy: PASS, no marker at block shapes, 0 of the views' own
   ok   442 unused spare cells remain, 0.91% of the 48456 other cells (rule 0.8 to 1.3%)
   note spare buf: remaining reach 28.7 um over the 50 unused, beyond the rule of 25.0 um at 43 of 16995 core points, worst at (101.1, 27.1)

The kit views on the released layouts (check-kit-views in build/checks13kv, run
kitviews1): flow8 and eco1 give one marker at a block shape with the kit's register
file view and none with the copy; g3 gives none with either (Alkes-DDC integration
notes, section SRAM views).

DRC of the changed metal
------------------------

``make drc-changed-windows`` lists 38 windows on metal7: 22 that hold a changed wire
or via and 20 at the pin edges of the six instances of the three edited views (four
windows are both). Further samples (``--only drc --seed N``, runs drcm13s1 to
drcm13s20 without s15) were run on metal7 until 20 samples stood with the default
sample of run m13. Every one passed. ``make check-drc-changed-windows`` on the 20
(run drcwin13):

.. code-block:: none

   windows read by passing runs: 198 of 260
   window 0 5 UNREAD: routing of 3 nets +16 -3 shapes (net5970 scan_hold_1 spare_0_2_low)
   window 7 8 UNREAD: pins of u_band_filter.u_nco_table.u_macro
   window 7 9 UNREAD: pins of u_band_filter.u_nco_table.u_macro
   window 11 2 UNREAD: pins of u_band_filter.u_history_1.u_macro; pins of u_band_filter.u_taps_1.u_macro
   window 11 19 UNREAD: pins of u_band_filter.u_taps_0.u_macro
   listed windows read by passing runs: 33 of 38
   drc_windows: 5 of 38 listed windows read by no passing run

The sample draws windows with more wiring more often, and 20 samples did not draw
these five. Window 0 5, at the west edge, holds part of the route of the hold
buffer ``spare_0_2_buf0`` to the scan input of ``u_input_capture.cap_data[1]``;
its other windows, 0 6 and 1 5, were read. The other four lie at the pin edges of
the NCO table, of the history and tap tables of band 1 and of the tap table of band
0, where the change drew no wire; g3's fifteen samples did not draw them either. The
five stay listed. Every sample's markers lie only in the rules that stock blocks
break too, as on g3.

Fault cases
-----------

Each check that the change brought or extended was seen to refuse a bad input. Run
faults13 made the fault targets on layout metal7 and the tree of commit d41e17f
(the stitch cases use a test layout made from g3):

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Refused with
   * - ``check-spares-used-fault``
     - a used spare's input left open, and moved to an undriven net
     - ``FAIL 1 used spare inputs on no net`` and ``... on a net that nothing
       drives``
   * - ``check-kit-views-fault``
     - a block wire 40 nm from the pin-side end of the register file's VDD stripe,
       and a missing view copy
     - ``FAIL kit views copy: markers at block shapes, ...`` and ``FAIL missing
       input``
   * - ``check-clip-fault``
     - a clear that wins over a new clip, and a clip held one core cycle only
     - ``CLIP FAIL: CLIP reads 0, expected 1``
   * - ``check-metal-reference-fault``
     - a changed unlisted source, renamed cone inputs, an unlisted changed register
     - the reference step stops with the cause
   * - ``check-drc-changed-windows-fault``
     - a net added to g3, every window against one sample, another layout's run
     - the added net's window listed; the other two refused
   * - ``check-stitch``
     - a spare flop stitched on the mux's functional input, a mux select off
       scan_en, a spare flop's clock left on its tie
     - the floorplan check's chain trace, the chain report, the scan shift and the
       targets check each fail with their FAIL line

Release run
-----------

Run release13 is ``make signoff THREADS=8`` at commit d41e17f, cloned into an empty
folder, with an empty build folder and an empty HOME. It builds releases 1.0 to 1.2
as before, then release 1.3's tree, synthesis, reference, layout and views, and
signs off each release with its own checks. It ended with rc 0 after 9,204 s (153
minutes, beside DRC samples and the landing checks on the same machine):

.. code-block:: none

   SIGNOFF PASS alkes_ddc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS alkes_ddc-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS alkes_ddc_1g25: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS alkes_ddc_1g25_eco: 31 passed; not applicable: antenna, levels, faults
   make signoff rc=0 after 9204 s

Release 1.3's 31 checks are the 30 of run m13 and the record check, which passed
with all 17 figures. Every own check of the four layouts passed. The four layouts
rebuilt bit for bit: the DEFs and final netlists have the SHA-256 sums of flow8
(e0ba67c1..., c5c30c31...), eco1 (a31be277..., cff0e3c2...), g3 (8c6fca37...,
d5462eb5...) and metal7 (c7b09208..., fc71e434...), and release 1.3's reference
netlist and LEF equal those of the working build. The views that the ``rebuilt``
check holds passed in all four configurations.

Run release13r is ``signoff run signoff/alkes_ddc_1g25_eco.toml --release`` on the
build of release13, started once its release 1.3 layout, views and reference stood,
with its own --out:

.. code-block:: none

   SIGNOFF PASS alkes_ddc_1g25_eco: 31 passed; not applicable: antenna, levels, faults
   release rc=0 after 1661 s

It catches 27 of 30 mutants and 19 of 20 of the control ones, as m13 did. Run ci6
is ``.ci/run`` in a fresh clone at commit 1f69aa9 (whose build inputs are those of
d41e17f) with only PATH and an empty HOME: 11 of 11 steps passed in 2,570 s, at low
priority beside the release build.
