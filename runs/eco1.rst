Drop count ECO (eco1, ecofull1)
===============================

Release 1.1 adds STATUS[23:16] DROP_COUNT (Alkes-DDC interface, section Drop count)
as a functional ECO on the routed database of release 1.0, layout flow8. Run eco1 is
``make eco-final`` at commit c0e715d: the patched RTL is synthesized as release 1.0
was, the changed logic is taken from that netlist into release 1.0's final database,
and the stage places, stitches, clocks, repairs, routes and fills it, in about two
minutes. Run ecofull1 is the whole sign-off of the ECO configuration on eco1, from
the same commit, with ``--record``. The own checks ran on eco1 with
``make eco-own-checks``.

.. code-block:: none

   PASS  lock, rebuilt, placement, grid, size, structure, bench, design, coverage,
         crossings, macros, frozen, parasitics, electrical, slack, corners, lvs,
         routing, power, gatesim, mutants, drc, ir, rtl, constrained, exceptions,
         clocks, sdc, goals
   PASS  frozen       cells_added 162, cells_removed 45, cells_resized 0, cells_moved 0,
                      nets_rerouted 412; ports, pins, pin_order, outline, placement,
                      clock_tree, logic: 0 changes beyond the listed exceptions
   PASS  goals        cells_added 162 (at most 172), cells_moved 0 (at most 0),
                      nets_rerouted 412 (at most 832)
   PASS  slack        setup/func/SS 0.032243 ns, u_cic_0.comb2_first to u_cic_0.comb3_i[46]
                      hold/func/FF 0.009719 ns, ...freq[14]/QN to u_regfile.decimation[2]/SI
   OPEN  equiv        42 of 7738 registers' next states are undecided:
                      u_output_stage.scaled_im[15] ... (listed in signoff/pending)
   PASS  rtl          6911 of 7738 next states proved, 0 differences in 64 random runs
   SIGNOFF OPEN alkes_ddc-eco: 29 passed; open: equiv

The patch
---------

The edit list (``make eco-edits``) reads the patched synthesized netlist and release
1.0's final netlist. It takes the registers that only the new netlist has, and the
read data registers of STATUS bits 23:16 that ``eco/drop_count.tcl`` names, and walks
their fan-in in the new netlist back to register outputs, ports and macros, which it
finds in the old netlist by name. Before any layout change it gave:

.. code-block:: none

   eco compare: registers added 9 (DFFHQNx1 9), each to take its scan twin
   eco compare: registers with a changed fan-in 8
   eco compare: logic cells added 131
   eco compare: cells added 140
   eco compare: logic cells taken from the old netlist 131
   eco compare: old data pins cut 8, old gates left without a load 45

The goals of the ECO configuration were set from these counts and committed before
the first layout run: 140 cells, two hold buffers for each new flop and one buffer
for every ten new gates make 172; no standing cell may move; 216 old nets change
pins, each new flop changes three more, and with the new nets and buffers that is
416, doubled for the neighbours that the router moves, 832.

.. list-table::
   :header-rows: 1

   * - Count
     - Dry run
     - eco1
   * - Cells added
     - 140 (9 flops, 131 gates)
     - 162: the 140, 21 repair buffers (BUFx2 17, BUFx3 4) and 1 inverter
   * - Cells removed
     - 45 predicted
     - 45, exactly those (20 AO32x1, 9 AO332x1 and others of the old read data cones)
   * - Standing cells resized, moved
     - 0
     - 0, 0
   * - Nets
     - 141 new
     - 163 new; 197 standing nets with changed wires; 412 rerouted by the frozen check

Scan chains
-----------

Each new flop joins the shortest chain of its clock, after its nearest flop there.
drop_late went into core_clk chain 6, and the eight count flops alternate between
the two ctl_clk chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Before
     - After
   * - core_clk, chains 0 to 12
     - 534 x 9, 533 x 4 (3, 6, 9, 12)
     - 534 x 10, 533 x 3 (chain 6 takes drop_late)
   * - ctl_clk, chains 13 and 14
     - 334, 334
     - 338, 338
   * - acq_clk, chain 15
     - 117
     - 117

The scan shift simulation passes through all 16 chains of the ECO netlist
(``make eco-own-checks``).

Timing by group
---------------

Worst setup at SS and worst hold at FF of each group (``make check-paths`` on flow8
and ``make eco-own-checks`` on eco1, slack in ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup SS, 1.0
     - Setup SS, 1.1
     - Hold FF, 1.0
     - Hold FF, 1.1
   * - band input to capture
     - 32.3
     - 32.2
     - 61.0
     - 61.0
   * - capture through band select to the multipliers
     - 34.8
     - 34.8
     - 20.0
     - 20.0
   * - LO table read to operand
     - 269.0
     - 268.9
     - 167.4
     - 167.4
   * - integrator loops
     - 54.4
     - 54.4
     - 35.3
     - 35.3
   * - MAC accumulator loops
     - 95.6
     - 95.6
     - 50.8
     - 50.8
   * - MAC operand to product
     - 32.0
     - 32.0
     - 36.8
     - 36.8
   * - NCO table read
     - 533.1
     - 533.0
     - 147.9
     - 148.0
   * - tap table reads
     - 507.0
     - 507.0
     - 159.5
     - 159.5
   * - history reads
     - 482.8
     - 482.8
     - 154.4
     - 154.4
   * - ctl to core
     - 131.4
     - 58.5
     - 36.5
     - 36.5
   * - core to ctl
     - 191.5
     - 159.9
     - 33.7
     - 32.2
   * - FIFO read to stream registers
     - 940.6
     - 940.6
     - 172.9
     - 172.9
   * - band enables to pins
     - 33.9
     - 34.0
     - 22.8
     - 22.8
   * - worst of all, func
     - 25.6
     - 25.7
     - 10.1
     - 10.1

Only the two groups between core_clk and ctl_clk move. Core to ctl now ends at the
read data register of STATUS bit 23, through the new read cone. Ctl to core lost 73
ps because the new cones load standing register outputs directly: cmd_addr[2]
drives four loads at 128.6 ps of slew at SS, and repair may not buffer a standing
net. The reset assertion settles in 246.2 ps on core_clk (267.1 in release 1.0) and
830.4 ps on ctl_clk (960.4), since the new flops and their cones hang on the reset
trees; the clocking document judges them.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - release10 (flow8)
     - ecofull1 (eco1)
   * - Setup slack, func, SS / TT / FF (ps)
     - +31.9 / +113.3 / +153.1
     - +32.2 / +114.8 / +152.4
   * - Hold slack, func, SS / TT / FF (ps)
     - +27.7 / +16.4 / +9.9
     - +28.5 / +18.0 / +9.7
   * - Hold slack, shift, SS / TT / FF (ps)
     - +20.8 / +14.3 / +9.9
     - +20.8 / +14.3 / +9.7
   * - Worst slew, SS (ns, limit 0.32)
     - 0.282
     - 0.282
   * - Static drop from the bumps, VDD / VSS
     - 1.57% / 1.69%
     - 1.57% / 1.69%
   * - Power on the workload, TT (mW)
     - 69.38
     - 69.39
   * - Cell area (um²), signal wire length (um)
     - 6,980.1, 329,977
     - 6,993.3, 333,050
   * - Coverage, lines / branches
     - 99.8% / 98.4%
     - 99.8% / 98.4%
   * - Mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20 (survivors 8, 15, 16 and 91, 103, as before)
   * - Gate-level runs
     - 24 of 24
     - 24 of 24

The own checks pass on eco1: floorplan targets (chains within 2 flops of each other
for each clock), the targets of the specification (utilization 52.0%, SLVT 10.4%,
hold-buffer area 3.6%, insertion 297.2 / 286.2 / 163.0 ps at SS, skew at most 24.3
ps, core to ctl −4.8 ps, table offsets −43.5 / −43.3 / −41.5 ps), paths, the register
file view (1 marker with the kit's view, 0 with the copy), scan shift through 16
chains, four-state, the impulse run at MAC_UNITS 3, 4,440 model arcs within their
budgets, and the drop count unit bench.

What failed on the way
----------------------

#. The edit list stopped on the SRAM bus pins ("no direction known for pin rd_out
   of fakeram7_64x256"), which the synthesized netlist connects as concatenations.
   They are now split into bits.
#. The first layout run stopped in chain tracing ("chain 0 reaches 0 scan inputs
   from net _07666_"). Release 1.0's repair had split some flop outputs with
   inverter pairs, which the tracing now follows.
#. The first complete run repaired the new logic before the new nets had global
   routes (GRT-1271, GRT-1345) and added 179 cells, over the goal of 172. The
   changed nets are now routed globally before the estimate: 162.
#. Hold at FF on ctl_clk fell to 6.3 ps on standing scan paths of one clock leaf that
   had gained three new sinks and could not be buffered. Each new flop now takes the
   least loaded leaf near its nearest register.
#. The floorplan check refused chains of 342 and 334 flops on ctl_clk, with all
   eight count flops in one chain. The stage now stitches into the shortest chain.
#. Run ecofull0 on that layout failed parasitics, power and drop: "the parasitics do
   not fit the layout (instance u_regfile.drop_count\[7\]$_DFF_P_:SI not found)". The
   new registers had their names with plain brackets, while the database holds the
   standing registers' names with escaped ones. They now take the escaped form.
#. Equivalence against the resynthesis is undecided at 42 output-stage bits (below).

The undecided equivalence
-------------------------

Synthesis of the patched RTL builds the output stage's two scale products into other
cells than release 1.0's synthesis did, although that logic is unchanged: the cone of
scaled_im[17] is 384 cells in release 1.0's netlist and 396 in the new one, with 61
against 47 full adders. Synthesis is global, and the worst path it reports moved
from a MAC product (−239.6 ps before layout) to the output stage (−156.1 ps). The
ECO keeps release 1.0's cells there, so the sign-off's equivalence must prove two
different product structures equal and finds no common inner point.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - equiv at the default time (ecofull0, ecofull1)
     - 42 of 7,738 next states undecided
   * - equiv at patience 4
     - the same 42 undecided after 2,495 s
   * - synthesis of the patched RTL with release 1.0's recorded choices
     - the same netlist byte for byte, so no change
   * - the equivalence tool against the patched RTL with the resynthesis hints
     - inconclusive after 59 minutes, no register relation found

The item stands in ``signoff/pending``. What holds instead: the frozen check keeps
logic, so outside the 8 read data registers, the 9 new flops and the 7 scan
successors the ECO netlist has release 1.0's logic, up to buffers and sizes, and
release 1.0's equiv proved that logic equal to its synthesis. The rtl check proves
the ECO netlist against the patched RTL, with 827 product points resting on 64
random runs of 20,000 cycles.

Other weaknesses
----------------

* The LEF of release 1.1 has the same size and pins as release 1.0's, but its
  obstruction shapes differ (46,451 against 46,545 rectangles), because the
  abstract lists the placed cells' layers. The LEF is unchanged in its pins and
  outline only.
* 23 inverters of the new cones duplicate old ones, since old gates are reused only
  when they connect pin for pin.
* Repair worked on global-route estimates, not on extracted parasitics. Sign-off
  slack on the extracted layout is positive everywhere.
* The frozen exceptions name release 1.0's generated gate names, so they hold only
  for this database.
