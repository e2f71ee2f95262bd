Release 1.5: the three-MAC derivative (mac3l1 to mac3l4)
========================================================

Release 1.5 is a block of its own, level alkes_ddc_mac3, with three complex MAC
units and up to 23 taps per band at the widest span. Its sources are release 1.4's
tree with the patch set of release 1.5, which sets the default of MAC_UNITS on the
top module to 3 (Release 1.5 patch set). The lock copy, the patch set, the design
description, the level's settings and the sign-off configuration with the die area
goal came first (commit cfac7b3), with the bench of the level before any layout (run
mac3bench). The sign-off of the release layout is run mac3l4, at commit b5d533b.

Synthesis and outline
---------------------

.. list-table:: First synthesis with scan flops
   :header-rows: 1

   * - Figure
     - flow_mac3 (release 1.0's settings, MAC_UNITS 3)
     - Release 1.4 (grade_1g25lp, 800 ps)
     - Release 1.5 (grade_mac3, 833 ps)
   * - Synthesized cells
     - 46,152
     - 41,893
     - 46,783
   * - Registers
     - not kept
     - 7,741
     - 8,201
   * - Area with the macros (um²)
     - not kept
     - 11,009.9
     - 11,673.3
   * - Standard cells after the scan swap (um²)
     - not kept
     - 6,543.9
     - 7,240.8

The synthesized netlist holds the third unit: ``make GRADE=mac3 check-third-unit``
counts 46,783 cells and 369 registers under ``u_band_filter.g_unit[2]``. Floorplan
sessions on the first synthesis (run mac3fp) gave 7,240.8 um² of standard cells and
82.7 um² of taps, and the rule of Alkes-DDC floorplan, section Three-MAC derivative,
gives 2271 sites by 727 rows, a core of 24,071.8 um² and a die of 124.794 x
198.450 um (24,765.4 um²). The goal die_area_um2 at most 24,800 went into the level's
configuration in commit cfac7b3, before the first placement. The bound did not move.

Layout runs
-----------

Run mac3l1 placed with +22.4 ps of setup at SS (flow's own timing with scan flops,
gates, OCV and uncertainty), so the placement was within 5% of the period before
routing. Its clock-tree trial (mac3trial1) passed. The second detailed route, with
keep-outs where the kit's views of the SRAMs have their supply stripes, left 7
markers at three pins of the FIFO register file, and the kit-view check read those 7
markers at block shapes with the kit's view (0 with the copy). Flush with the core
edge, the vias and wire ends that reach those pins came within the kit's spacing of
the stripes. Trials mac3t1 and mac3t2 moved the register file 12 and 24 nm west of
the core edge. Both routed without a marker and read 0 and 0 in the kit-view check.
The 12 nm gap kept more hold margin (+11.7 against +4.6 ps in the flow's own final
timing) and went into the level's settings.

Run mac3l2, with that gap, passed every sign-off check but the record, which had
no row yet. The own target check failed the scan_clk branch through the ctl mux at
354.1 ps of insertion at SS, over 350 ps. Timing-driven global placement had put a
BUFx2 on the scan_clk net 32 um north of the pins, and it fed the ctl and acq muxes
with a 121 ps edge. The first fix held the net behind the root buffer out of repair
after the port buffers, and gave the same layout (mac3l3), since the buffer came in
earlier. The level's settings now hold the scan_clk net out of repair from global
placement on (commit b5d533b), under a setting of the derivative only. On mac3l4 all
three muxes take the root buffer's net directly, and the branches read 323.4, 268.6
and 200.0 ps.

.. code-block:: none

   mac3l2  insertion scan_clk, ctl_clk branch           354.1 ps   <= 350     FAIL
   mac3l4  insertion scan_clk, core_clk branch          323.4 ps   <= 350     PASS
   mac3l4  insertion scan_clk, ctl_clk branch           268.6 ps   <= 350     PASS
   mac3l4  insertion scan_clk, acq_clk branch           200.0 ps   <= 350     PASS

.. list-table:: Layout runs (flow's own timing at the end of each stage, ps)
   :header-rows: 1

   * - Run
     - Placed setup
     - Final setup / hold
     - Kit-view markers
     - Result
   * - mac3l1
     - +22.4
     - +27.2 / +9.9
     - 7 / 0
     - kit-view check failed
   * - mac3t1, mac3t2
     - +40.4, +33.2
     - +25.8 / +11.7, +23.7 / +4.6
     - 0 / 0, 0 / 0
     - trials of the register file's place
   * - mac3l2
     - +40.4
     - +25.8 / +11.7
     - 0 / 0
     - scan_clk ctl branch 354.1 ps
   * - mac3l4
     - +32.1
     - +21.0 / +13.3
     - 0 / 0
     - every check passes

Sign-off
--------

Run mac3l4 (``signoff run signoff/alkes_ddc_mac3.toml --record``) ended SIGNOFF PASS
with 30 checks and wrote the level's 15 figures to ``runs/signoff.csv``.

.. code-block:: none

   PASS  bench        18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   figures: synth_cells=46775 die_area_um2=24765 core_area_um2=24072 cell_area_um2=7909.2
     power_mw=48.437 setup_slack_ns=0.029571 hold_slack_ns=0.010515
   SIGNOFF PASS alkes_ddc_mac3: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Sign-off figures beside release 1.4
   :header-rows: 1

   * - Figure
     - lp2 (run lp2, 800 ps)
     - mac3l4 (run mac3l4, 833 ps)
   * - setup, func, SS / TT / FF (ps)
     - +30.7 / +109.5 / +147.1
     - +29.6 / +119.3 / +154.7
   * - hold, func, SS / TT / FF (ps)
     - +35.8 / +22.3 / +12.5
     - +32.8 / +21.2 / +12.4
   * - hold, shift, SS / TT / FF (ps)
     - +35.8 / +22.3 / +12.5
     - +32.8 / +21.2 / +10.5
   * - power on the workload, TT (mW)
     - 47.65
     - 48.44
   * - static drop VDD / VSS
     - 0.95% / 1.02%
     - 1.19% / 1.18%
   * - cell area (um²), placed cells
     - 7,133.5
     - 7,909.2, 53,867
   * - wire length (um)
     - 326,040
     - 367,191
   * - coverage, lines / branches
     - 99.8% / 98.5%
     - 99.8% / 98.5%
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20

The power breakdown beside release 1.4 is in Alkes-DDC power, section Release 1.5:
the four history and tap pins take 0.26 mW more each, enabled in 12 of 16 cycles at
R = 8 instead of 8, and the band filter's standard cells 1.5 mW more.

Timing by group
---------------

The own path check (``make GRADE=mac3 check-paths``, run mac3l4own) reads the worst
path of each group, with the two groups of the third unit. Slacks are in ps, setup
at SS and hold at FF. Release 1.4's period is 800 ps, release 1.5's 833 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, lp2
     - Setup, mac3l4
     - Hold, lp2
     - Hold, mac3l4
   * - band input to capture
     - 34.4
     - 39.4
     - 61.7
     - 62.0
   * - capture through band select to the multipliers
     - 25.3
     - 29.2
     - 23.8
     - 18.6
   * - LO table read to operand
     - 233.0
     - 259.9
     - 159.7
     - 164.0
   * - integrator loops
     - 39.3
     - 50.0
     - 37.3
     - 33.7
   * - MAC accumulator loops
     - 50.9
     - 66.0
     - 47.7
     - 51.8
   * - MAC operand to product
     - 32.0
     - 21.0
     - 35.7
     - 26.8
   * - third unit channel and half select
     - none
     - 401.3
     - none
     - 43.4
   * - holding-register adds
     - none
     - 67.7
     - none
     - 31.7
   * - NCO table read
     - 508.5
     - 525.0
     - 140.5
     - 145.2
   * - tap table reads
     - 469.5
     - 469.5
     - 156.2
     - 159.6
   * - history reads
     - 442.0
     - 479.5
     - 151.4
     - 155.2
   * - ctl to core
     - 135.4
     - 105.4
     - 37.2
     - 40.1
   * - core to ctl
     - 186.5
     - 183.7
     - 41.7
     - 42.0
   * - FIFO read to stream registers
     - 935.2
     - 935.4
     - 171.1
     - 172.2
   * - band enables to pins
     - 30.7
     - 30.9
     - 13.2
     - 15.6

The worst setup path of mac3l4 is in the third unit's multiplier (operand to
product, +21.0 ps). The select across the east pool has 401.3 ps in hand, and the
holding-register add of the third unit's share 67.7 ps. On the placement (run
mac3placed, ideal clocks and placement wires) the two groups read +429.5 and
+71.3 ps.

Own checks
----------

``make GRADE=mac3 own-checks`` on mac3l4 (run mac3l4own) passes every check:
starting utilization 52.0% (within 0.5 points), SLVT 11.2%, hold buffers 4.0% of
the cell area, insertion 313.1 / 314.4 / 171.5 ps, skew at most 19.1 ps, table
offsets -33.1 / -33.3 / -31.5 ps and FIFO +3.1 / -6.5 ps at SS, nine gates on the
macro branch with pin slews of 43 to 44 ps, scan shift through all 16 chains, no
control output unknown after reset, 4,440 port arcs within their budgets, drop count
19 reads and 318 drops, clip 44 reads, 0 kit-view markers with either view, 522
spare cells and 116 tie cells (0.98%) with every core point within 21.4 um, the
macro gate check with 0 enabled edges missed and 0 disabled edges passed at each
gate on the RTL and the final netlist, the clock-tree trial, and the third unit in
the synthesized netlist.

What was not checked
--------------------

The SRAM views are typical only, so the macro paths and the power are estimates.
DRC was judged on the sign-off's default sample of 52 of the 260 windows, and the
rules that stock blocks break were not judged. The rtl check rests 973 of 25,737
compare points on random runs. No bench run gives a gate an edge with scan_en high
and its macro disabled. Why the table pins lead the registers by less than in
release 1.4's trial (about -31 ps against -40 ps intent at SS) was not examined.

Release build
-------------

``make signoff THREADS=8`` at commit 0d7ac06 in a fresh clone with an empty build
folder and an empty HOME (run release15) built the source trees and release 1.0's
layout first and then the four chains, two at a time, and ended with rc 0 after
6,913 s (release14 took 9,641 s for five releases one after another).

.. code-block:: none

   make signoff rc=0 after 6913 s
   SIGNOFF PASS alkes_ddc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS alkes_ddc_1g25: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS alkes_ddc-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS alkes_ddc_1g25_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS alkes_ddc_mac3: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS alkes_ddc_1g25_lp: 31 passed; not applicable: antenna, levels, faults

Every own check passed on the six layouts, and the record check of release 1.5
passed with its 17 figures. The six layouts rebuilt bit for bit (SHA-256 of the
final DEF and netlist, first eight digits).

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF
     - Netlist
   * - flow8 (release 1.0)
     - e0ba67c1
     - c5c30c31
   * - eco1 (release 1.1)
     - a31be277
     - cff0e3c2
   * - g3 (release 1.2)
     - 8c6fca37
     - d5462eb5
   * - metal7 (release 1.3)
     - c7b09208
     - fc71e434
   * - lp2 (release 1.4)
     - 041a0a9d
     - 58ecb63b
   * - mac3l4 (release 1.5)
     - 5264065a
     - 7bce0d18

``signoff run signoff/alkes_ddc_mac3.toml --release`` on that build with its own
output folder (run release15r) ended SIGNOFF PASS with 31 checks in 1,265 s.
