Release 1.4: the low-power revision of the grade (lptrial1, lp1, lp2)
=====================================================================

Release 1.4 lays out the 1.25 GHz grade again with a clock gate in front of each of
the nine macro clock pins (Release 1.4 patch set, and Alkes-DDC clocking, section
Low-power revision). The power breakdown of g3 came first (Alkes-DDC power, run
release13 at d41e17f, commit b5a18d0), then the RTL patch, the level's settings and
the sign-off configuration with its goals (commit ab3ebc9, before any layout run),
the clock step for gated pins with its trial (d8ec018), and the layout runs. The
sign-off of the release layout is run lp2, at commit 6e9ec3f. The release commit is
32f7c6b.

Power
-----

.. list-table:: Power on the workload at TT (mW)
   :header-rows: 1

   * - Item
     - g3 (run release13)
     - lp2 (run lp2)
     - Change
   * - internal
     - 40.308
     - 15.467
     - -24.841
   * - switching
     - 6.143
     - 6.069
     - -0.074
   * - leakage
     - 1.113
     - 1.115
     - +0.002
   * - fixed macro adder (eight SRAMs)
     - 25.000
     - 25.000
     - 0
   * - nine macro clock pins
     - 29.052
     - 4.067
     - -24.985
   * - standard cells (clock network, registers, logic)
     - 17.208
     - 17.273
     - +0.066
   * - of these, the nine macro clock gates
     - 
     - 0.036
     - +0.036
   * - total (goal at most 60.0)
     - 72.563
     - 47.651
     - -24.913

The saving is that of the macro clock pins, as the breakdown of g3 predicted, and
the standard cells stay as they were. Alkes-DDC power, section Release 1.4, has the
full tables of both layouts side by side.

Clock-tree trial
----------------

Run lptrial1 (``make GRADE=1g25lp clock-trial``, commit d8ec018) read the first
placement with its tree before routing: pin slews 33.4 to 35.2 ps at SS, gate
delays 36.0 to 39.6 ps at SS, offsets -39.8 to -44.3 ps against -40 ps for the
tables and -7.9 and -6.9 ps for the FIFO's two pins against 0, and enable slack at
least 121.4 ps at SS (``u_lo_table_1``) and 439.7 ps at FF. The figures and the
enable budget of each gate are in Alkes-DDC clocking, section Low-power revision.
The first try of the clock step hung the acq_clk branch's single gate behind a
tree level of its own, which left rclk at +14.2 ps, later than any delay buffer
can mend; a branch with one gate now has its root buffer drive the gate directly.

Layout runs
-----------

Run lp1 (``make GRADE=1g25lp final``, commit d8ec018) passed the sign-off (SIGNOFF
PASS, 30 checks, 47.65 mW) and every own check but one: the kit-view check found 2
markers at block shapes with the kit's register file view, two via pads of nets
``_09240_`` and ``_08458_`` at the register file's west edge 65 nm from the kit's
VSS stripe, where the layout's copy of the view has no stripe. Layouts g3 and
metal7 have none, and release 1.4 must keep that. Keep-outs on M4 where the kit's
views have the stripe ends were tried first before the only detailed route: the
router then could not reach 105 of the register file's pins within the rules (512
markers, all on M4 at its west edge). The route step of the level now runs a second
detailed route with those keep-outs, which moves only the two nets, and removes the
keep-outs before the database is saved (commit f2fefaa). That layout is lp2: its
timing and wire length are lp1's (setup +25.3 ps and hold +12.7 ps in the flow's
own final timing, 326,040 um of wire, two more vias), and the kit-view check reads
0 with either view.

The level reads its constraints again after global routing, so that the port
budgets count from the register that the sign-off chooses, and repairs hold to a
15 ps margin (Alkes-DDC clocking, section Hold in shift at FF). The global route of
lp2 read -9.8 ps of hold with the constraints read again, and the repair brought it
to +15.0 ps. The sign-off reads +12.5 ps at FF in both modes, on a path between two
scan flops of the LO table's read register. The scan inputs, which kept the
grade's gap, are no longer the worst paths.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - g3 (release13)
     - lp2 (run lp2)
   * - setup, func, SS / TT / FF (ps)
     - +33.4 / +116.3 / +152.9
     - +30.7 / +109.5 / +147.1
   * - hold, func, SS / TT / FF (ps)
     - +27.3 / +14.6 / +5.4
     - +35.8 / +22.3 / +12.5
   * - hold, shift, SS / TT / FF (ps)
     - +18.4 / +9.2 / +1.9
     - +35.8 / +22.3 / +12.5
   * - power on the workload, TT (mW)
     - 72.56
     - 47.65
   * - static drop, VDD / VSS
     - 1.61% / 1.75%
     - 0.95% / 1.02%
   * - cell area, placed cells
     - 7,229.1 um², 49,028
     - 7,133.5 um², 47,941
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 26 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.8% / 98.4%
     - 99.8% / 98.5%

Timing by group
---------------

The worst path of each group from the own path check (``make check-paths``) on g3
(release13's build) and on lp2. Hold at FF is that of the functional mode; the
shift mode's worst hold is the scan shift row.

.. list-table:: Worst path of each group, setup at SS and hold at FF (ps)
   :header-rows: 1

   * - Group
     - Setup SS, g3
     - Setup SS, lp2
     - Hold FF, g3
     - Hold FF, lp2
   * - band input to capture
     - +52.6
     - +34.4
     - +53.8
     - +61.7
   * - capture through band select to the multipliers
     - +34.7
     - +25.3
     - +27.7
     - +23.8
   * - LO table read to operand
     - +243.8
     - +233.0
     - +160.2
     - +159.7
   * - integrator loops
     - +51.9
     - +39.3
     - +28.9
     - +37.3
   * - MAC accumulator loops
     - +70.9
     - +50.9
     - +49.2
     - +47.7
   * - MAC operand to product
     - +25.2
     - +32.0
     - +31.1
     - +35.7
   * - NCO table read
     - +509.7
     - +508.5
     - +133.4
     - +140.5
   * - tap table reads
     - +478.0
     - +469.5
     - +152.7
     - +156.2
   * - history reads
     - +456.5
     - +442.0
     - +149.1
     - +151.4
   * - ctl to core
     - +109.4
     - +135.4
     - +55.4
     - +37.2
   * - core to ctl
     - +189.6
     - +186.5
     - +32.0
     - +41.7
   * - FIFO read to stream registers
     - +924.6
     - +935.2
     - +180.4
     - +171.1
   * - band enables to pins
     - +24.2
     - +30.7
     - +22.0
     - +13.2
   * - worst setup, func
     - +24.2
     - +25.3
     - 
     - 
   * - scan shift
     - +4568.3
     - +4563.2
     - +6.8
     - +12.7
   * - worst setup, shift
     - +4548.4
     - +4563.2
     - 
     - 
   * - worst hold, func
     - 
     - 
     - +10.1
     - +12.7
   * - worst hold, shift
     - 
     - 
     - +6.8
     - +12.7

Setup on the band inputs and on the capture to the multipliers fell by 18 and 9 ps,
because the synthesis of the patched RTL differs from the grade's (41,885 cells
against 42,407) and places them differently; both keep more than 25 ps at SS. The
macro read groups keep over 140 ps of hold at FF behind the gates. The band enables
to pins keep +13.2 ps of hold at FF.

Clock targets behind the gates
------------------------------

``make GRADE=1g25lp check-targets`` on lp2: insertion core / ctl / acq 298.4 /
298.2 / 167.1 ps at SS (g3: 319.8 / 326.6 / 169.5), scan_clk branches 307.8 /
269.6 / 231.5 ps, skew at most 16.5 ps, core to ctl +1.7 ps. The table groups sit
at -47.3 (LO), -47.3 (history and tap) and -49.0 ps (NCO) at SS against -40, and
the FIFO's write and read pins at -13.8 and -7.7 ps against 0, each measured at the
macro pin behind its gate. The gates take 35.1 to 38.2 ps at SS and drive their
pins at 42.9 to 43.8 ps of slew (10% to 90%), and every gate hangs on
``sram_root_core_clk`` or ``sram_root_acq_clk`` with no register pin on its
branch. Starting utilization 52.4%, SLVT 13.7%, hold-buffer area 3.4% (2,988
cells).

Checks
------

Every own check passes on lp2 (``make GRADE=1g25lp own-checks``, run lp2own): the
grade's checks, the drop count (19 reads, 318 drops) and clip (44 reads) benches,
the spares (468 and 104 tie cells, every kind within 22.3 um), the kit views (0
markers at block shapes with the kit's views and with the copies), the targets
through the gates, the clock-tree trial, scan shift through 16 chains, the
four-state reset check, the timing models (4,440 port arcs within their budgets)
and the macro gate check (twelve runs on the RTL and on the final netlist, no
enabled edge missed and no disabled edge passed at any of the nine gates). The
fault targets of the new and extended checks refuse their bad inputs (run
faults14). The core reset settles in 203.6 ps at SS (g3: 153.3 ps).

What was not checked
--------------------

The SRAM views are typical-only, so the macro power and the macro paths are
estimates. DRC was judged on the sign-off's default sample of windows. The
lockstep runs of the mutant survivors were not repeated, since their units are
unchanged (Mutant survivors, section Release 1.4). No bench run gives a gate an
edge with scan_en high and its macro disabled.

Release build
-------------

Run release14: ``make signoff THREADS=8`` in a fresh clone at 32f7c6b with an empty
build folder and an empty HOME ended with rc 0 after 9,641 s. Each release ended
SIGNOFF PASS, the record check passing with its 17 figures in each, and every own
check passed on the five layouts, which rebuilt bit for bit.

.. list-table::
   :header-rows: 1

   * - Release
     - Configuration
     - Verdict
     - Layout
     - DEF / netlist (SHA-256, first 8)
   * - 1.0
     - alkes_ddc
     - PASS, 30 checks
     - flow8
     - e0ba67c1 / c5c30c31
   * - 1.1
     - alkes_ddc_eco
     - PASS, 31 checks
     - eco1
     - a31be277 / cff0e3c2
   * - 1.2
     - alkes_ddc_1g25
     - PASS, 31 checks
     - g3
     - 8c6fca37 / d5462eb5
   * - 1.3
     - alkes_ddc_1g25_eco
     - PASS, 31 checks
     - metal7
     - c7b09208 / fc71e434
   * - 1.4
     - alkes_ddc_1g25_lp
     - PASS, 31 checks
     - lp2
     - 041a0a9d / 58ecb63b

Run release14r, ``signoff run signoff/alkes_ddc_1g25_lp.toml --release`` with its
own --out on the same build, ended SIGNOFF PASS with 31 checks in 1,272 s, with the
same mutant survivors (8, 12, 16, 17 and 103) as run lp2.

.. code-block:: none

   make signoff rc=0 after 9641 s
   SIGNOFF PASS alkes_ddc_1g25_lp: 31 passed; not applicable: antenna, levels, faults
   release rc=0 after 1272 s
