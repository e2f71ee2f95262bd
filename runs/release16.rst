Release 1.6: the band tables on the two-port register file (rf1, rf2)
=====================================================================

Release 1.6 is a block of its own, level alkes_ddc_mac3rf, with release 1.5's
function at every port and its four band tables (``u_history_0``, ``u_history_1``,
``u_taps_0``, ``u_taps_1``) on the kit's two-port register file fakeregfile_128x64
instead of fakeram7_128x64. Its sources are release 1.5's tree with the patch set of
release 1.6 (Release 1.6 patch set). The lock copy, the patch set, the design
description and the level's configuration came first, with the bench of the level
before any layout (run mac3rfbench: lock 3/3, design 14/14, bench 18/18, every run
printing ``MAC_UNITS 3, taps at R = 8: 23``; repeated on the committed tree at
b4958e3). The first form of the wrapper's assertion, that the two enables are never
both high, failed in the four-state runs of the lockstep at the first three edges,
while the enables were still unknown before reset, and passed in the sign-off's
two-state bench. It became an implication from the read enable before the first
layout. The release layout is rf2.

Function
--------

``make release-lockstep`` runs release 1.6's tree beside release 1.5's through the
twelve runs of the locked bench. Every output was equal at every edge (835,520 edges),
and every access of the four band tables was equal slot by slot, writes with address
and data, reads with address (8,909 writes and 212,923 reads). Its two faults are
refused: a history write one cycle late with the next slot's address differs at
``m_axis_tdata`` in all twelve runs, and a history write moved one slot with its own
address and data, which no port shows, differs at ``u_history_1`` in core cycle 8034
of the workload run. Coverage on the new tree is 99.8% of lines and 98.5% of
branches, the mutants 26 of 30 and 19 of 20 in control (run rf2). The survivors 8,
13, 16, 17 and 104 showed no difference at a specified port in lockstep (run rf-mut,
Alkes-DDC mutants, section Release 1.6), and survivor 13, the NCO gate held open, is
caught by the macro gate check.

Synthesis and outline
---------------------

.. list-table:: First synthesis with scan flops
   :header-rows: 1

   * - Figure
     - Release 1.5 (mac3fp)
     - Release 1.6 (rf1)
   * - Synthesized standard cells
     - 46,775
     - 46,542
   * - Standard cells after the scan swap (um²)
     - 7,240.8
     - 7,214.8
   * - Tap cells (um²)
     - 82.7
     - 86.1
   * - Macros (um²)
     - 5,188.8
     - 4,867.8

The netlist did not grow. The four table wrappers add eight two-input gates for the
port enables and four macro clock gates, and the rest of the netlist maps the same
logic with 233 fewer cells and 26 um² less. Synthesis is timing-driven, and the
register file's pins change the timing that it sees at the tables, so the cell mix
moves across the whole netlist (AO221 and AO32 fewer, AND2 and AO21 more) with the
same registers (8,201). The outline rule gives 717 rows by 2240 sites. The register
files need a gap from the core edge that follows the core width (RF-1), which is 66 nm
at 2240 sites and beyond the floorplan check's edge tolerance, so the core is 2242
sites wide: 121.068 x 193.590 um, 51.9% at the start, and a die of 123.228 x 195.750
um (24,121.9 um²) against the locked bound of 24,300 um² (Alkes-DDC floorplan,
section Register-file derivative).

Layout runs
-----------

Run rf1 placed with +22.1 ps of setup at SS (flow's own timing with scan flops,
gates, OCV and uncertainty), within 5% of the period. Global routing left 3 gcell
edges over their adjusted capacity by 3 tracks, each with free tracks, near the
mixers at x 34 um and none at the east slots, so the first floorplan stood and the
fallback with the tap tables on the north and south edges was not needed. The
kit-view check of its route read 0 markers at all five register files. The clock-tree
trial passed with thirteen gated pins, but the table pins stood at -26.3 to -33.4 ps
against -40: the branch to twelve gates was late, and the clock step can only delay a
pin. Its sign-off failed the frozen ports, because the start layout's tables are on a
macro that the level's configuration did not list, and could not run power and IR
drop (below).

Run rf2 builds the macro branch from SLVT buffers and chooses each delay cell, for
the level only (Alkes-DDC clocking, section Why the table pins lead by less). Its
placement was rf1's, bit for bit. The table pins came to -37.7 to -41.9 ps after the
clock step and -42.1 to -44.0 ps on the final layout.

.. list-table:: Layout runs (flow's own timing at the end of each stage, ps)
   :header-rows: 1

   * - Run
     - Placed setup
     - Final setup / hold
     - Kit-view markers
     - Table offsets at SS after the clock step
     - Result
   * - rf1
     - +22.1
     - +21.2 / +12.7
     - 0 / 0
     - -26.3 to -33.4
     - frozen check failed for want of the start layout's macro; power and ir refused
   * - rf2
     - +22.1
     - +26.5 / +12.3
     - 0 / 0
     - -37.7 to -41.9
     - sign-off OPEN on the pending power, ir and power goal only; own checks pass

.. code-block:: none

   rf1  cts: u_band_filter.u_taps_0.u_macro/wclk at -26.4 ps (scheduled -40), after 0 delay buffers
   rf2  cts: u_band_filter.u_taps_0.u_macro/wclk at -37.7 ps (scheduled -40), after 1 delay buffers

Sign-off
--------

Run rf2 (``signoff run signoff/alkes_ddc_mac3rf.toml --record``) ended SIGNOFF OPEN
with 27 checks passing and wrote the level's 14 figures to ``runs/signoff.csv``. The
power check, the IR drop check and the power goal are open.

.. code-block:: none

   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   OPEN  power        0 of 1 items passed
           error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed
   OPEN  goals        5 of 6 items passed
   figures: synth_cells=46542 die_area_um2=24122 core_area_um2=23438 cell_area_um2=7849.1
     setup_slack_ns=0.031321 hold_slack_ns=0.010886
   SIGNOFF OPEN alkes_ddc_mac3rf (not signed off): 27 passed; open: power, ir, goals

The locked limits give the power of each macro for four masters, fakeram7_128x64
among them, and release 1.6 no longer has that master. The sign-off refuses a
``macro_mw`` key without an instance, and included files cannot be overridden, so
both checks stay open under rows whose reason starts with 'tool:', and the project's
own checks stand in (``make GRADE=mac3rf check-power-standin`` and
``check-ir-standin``, below).

.. list-table:: Sign-off figures beside release 1.5
   :header-rows: 1

   * - Figure
     - mac3l4 (run mac3l4)
     - rf2 (run rf2)
   * - setup, func, SS / TT / FF (ps)
     - +29.6 / +119.3 / +154.7
     - +31.3 / +127.2 / +163.1
   * - hold, func, SS / TT / FF (ps)
     - +32.8 / +21.2 / +12.4
     - +35.1 / +22.0 / +10.9
   * - hold, shift, SS / TT / FF (ps)
     - +32.8 / +21.2 / +10.5
     - +31.9 / +22.0 / +10.9
   * - cell area (um²)
     - 7,909.2
     - 7,849.1
   * - die area (um²)
     - 24,765
     - 24,122
   * - rtl points on random runs
     - 973 of 25,737
     - 969 of 26,029

Worst path of each group
------------------------

The project's path check (``make GRADE=mac3rf check-paths``, run rf2own) beside the
same check on mac3l4, setup at SS and hold at FF, slack in ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup mac3l4
     - Setup rf2
     - Hold mac3l4
     - Hold rf2
   * - band input to capture
     - 39.4
     - 53.5
     - 62.0
     - 56.9
   * - capture through band select to the multipliers
     - 29.2
     - 26.5
     - 18.6
     - 24.8
   * - LO table read to operand
     - 259.9
     - 282.6
     - 164.0
     - 166.0
   * - integrator loops
     - 50.0
     - 44.7
     - 33.7
     - 36.2
   * - MAC accumulator loops
     - 66.0
     - 66.5
     - 51.8
     - 51.6
   * - MAC operand to product
     - 21.0
     - 26.5
     - 26.8
     - 33.1
   * - third unit channel and half select
     - 401.3
     - 457.5
     - 43.4
     - 35.9
   * - holding-register adds
     - 67.7
     - 61.9
     - 31.7
     - 26.2
   * - NCO table read
     - 525.0
     - 533.4
     - 145.2
     - 150.5
   * - tap table reads
     - 469.5
     - 482.1
     - 159.6
     - 163.7
   * - history reads
     - 479.5
     - 493.6
     - 155.2
     - 158.6
   * - table writes
     - 120.8
     - 186.8
     - 26.2
     - 27.6
   * - ctl to core
     - 105.4
     - 145.4
     - 40.1
     - 23.8
   * - core to ctl
     - 183.7
     - 186.2
     - 42.0
     - 28.0
   * - FIFO read to stream registers
     - 935.4
     - 943.6
     - 172.2
     - 171.7
   * - band enables to pins
     - 30.9
     - 55.5
     - 15.6
     - 21.3

The table writes keep their budgets of release 1.5 (RF-3), 186.8 ps of setup at SS
and 27.6 ps of hold at FF. The mac3l4 figures are the same check on the rebuilt
mac3l4, bit for bit release 1.5's layout.

The multiplier path of mac3l4
-----------------------------

The worst setup path of mac3l4 is the third unit's MAC operand to product, +21.0 ps
at 833 ps, against +32.0 ps at 800 ps on lp2. It is not a fault of the third unit:
the same group reads +25.8, +22.8 and +21.0 ps in units 0, 1 and 2 of mac3l4, and the
operand and product registers of the three units span boxes of 35 to 44 um by 26 to
29 um, as on lp2. Synthesis gives the same logic depth (24 to 26 cells) at both
periods. Two terms make the difference, both read on the final layouts at SS.

.. list-table:: MAC operand to product, worst path at SS (ps)
   :header-rows: 1

   * - Term
     - lp2, unit 1
     - mac3l4, unit 2
   * - slack
     - +32.0
     - +21.0
   * - data path, cell / wire delay
     - 693.2 / 7.1
     - 727.4 / 7.5
   * - LVT / RVT / SLVT cells on the path
     - 4 / 0 / 21
     - 10 / 1 / 10
   * - clock skew penalty less the common path
     - 9.8
     - 18.7

The cells carry 34 ps more delay on mac3l4. Placement repair on lp2, at 800 ps, met
31 failing endpoints led by a multiplier and swapped 17,715 cells to a faster
threshold, which left the multipliers 57 to 67% SLVT. On mac3l4, at 833 ps, it met
only one failing endpoint and left them at 29 to 34% SLVT. Both repairs stop at the
same margin, so the longer period bought slower, lower-leakage cells, not slack. The
second term is the clock: on mac3l4 each unit's operand and product gates hang on
different leaf buffers 11 to 14 um apart, and the common path that the timer credits
falls from 32 to 26 ps, which costs 9 ps of skew against lp2. On rf2 the group reads
+26.5, +41.7 and +34.9 ps in units 0, 1 and 2, so it is no longer the third unit's,
and the worst setup path of rf2 is +26.5 ps, shared with the capture to the
multipliers. Neither term is a fault that needs a fix in the layout of release 1.6,
since the flow leaves at least its 10 ps margin and the sign-off reads +31.3 ps.

The figures come from sessions on the final databases of lp2, mac3l4 and rf2 with the
project's path check and its per-unit groups (``scripts/path_groups_units.tcl``),
and from the stage logs. The threshold what-if of the path (all its cells SLVT on
mac3l4, 684 ps) was done in memory, not as a layout run.

Own checks
----------

``make GRADE=mac3rf own-checks`` on rf2 (run rf2own) passes every check. The first
pass ran the target check before the derivative's schedule section was written and
failed on that alone. The check then passed on its own run.

.. code-block:: none

   starting utilization                           51.9 %   52 +/- 0.5            PASS
   SLVT share of standard cells                   13.2 %   <= 32                 PASS
   hold-buffer area                                3.5 %   < 8                   PASS
   offset history and tap tables, read side     -44.0 ps   -40 +/- 20            PASS
   offset history and tap tables, write side    -43.9 ps   -40 +/- 20            PASS
   insertion scan_clk, core_clk branch          307.9 ps   <= 350                PASS
   kit views kit: PASS, no marker at block shapes, 0 of the views' own
   macro gates: PASS, 12 runs and the scan_en run on the netlist in 146 s
   PASS 13 gated macro clock pins
   558 spare cells and 124 tie cells, 1.06% of the 52694 other cells
   SCAN SHIFT PASS: 16 chains
   MODEL PASS func: 2172 port arcs within their budgets

Power, drop and area
--------------------

The stand-ins read the sign-off's instance report of run rf2 and its layout
(Alkes-DDC power, section Release 1.6). They were first checked on release 1.5,
whose sign-off ran both checks (run mac3power, ``--only power,ir``).

.. list-table::
   :header-rows: 1

   * - Figure
     - mac3l4, sign-off
     - mac3l4, stand-in
     - rf2, stand-in
   * - power on the workload at TT (mW)
     - 48.437
     - 48.437
     - 48.182 (goal at most 50.0)
   * - standard cells / macros' Liberty / adder (mW)
     - 
     - 18.083 / 6.354 / 24.000
     - 17.830 / 6.351 / 24.000
   * - static drop VDD / VSS (%)
     - 1.19 / 1.18
     - 1.180 / 1.189
     - 0.959 / 1.029
   * - die area (um²)
     - 24,765
     - 
     - 24,122 (bound 24,300)

.. code-block:: none

   PASS power: 48.182 mW, at most 50.000 mW
   PASS VDD: 0.959% (6.711 mV) at u_band_filter.u_taps_1.u_macro (117.962, 17.736), 130423 terminals
   PASS VSS: 1.029% (7.205 mV) at u_acq_clk_mux.u_mux (121.500, 79.920), 130423 terminals

The drop stand-in is OpenROAD's analysis of the grid with the same feed points, the
kit's resistances for M1 to M7 and 0.4 ohm per square on M8 and M9 (Alkes-DDC
floorplan, section Static drop). It is an estimate by another tool than the
sign-off's, which agrees with the sign-off on release 1.5 within 0.012 points.

Fault targets
-------------

Run faults16 (``make GRADE=mac3rf`` with ``check-floorplan-fault``,
``check-kit-views-fault``, ``clock-trial-fault``, ``check-utilization-fault``,
``check-paths-fault``, ``check-targets-fault``, ``check-clip-units-fault`` and
``release-lockstep-fault``) refused every bad input on rf2. The macro gate faults
(``check-macro-gates-fault``, nine cases, among them a gate whose test enable is
tied low) and the stand-ins' faults (``check-power-standin-fault``, six cases, and
``check-ir-standin-fault``, three) were refused on rf1's netlist and report.

Release build
-------------

Run release16 is ``make signoff THREADS=8`` at commit b4958e3 in a fresh clone with
an empty build folder and an empty HOME. It ended rc 0 after 9,122 s. Releases 1.0
to 1.5 end SIGNOFF PASS (30, 31, 31, 31, 31 and 31 checks), release 1.6 ends SIGNOFF
OPEN with 28 checks passing (the record check among them) and only power, ir and the
power goal open, and every own check passes on the seven layouts, the stand-ins of
release 1.6 among them (48.182 mW, 0.959% and 1.029%). The seven layouts rebuilt bit
for bit (SHA-256 of the final DEF and netlist, first eight digits).

.. code-block:: none

   flow8   e0ba67c1 / c5c30c31     lp2     041a0a9d / 58ecb63b
   eco1    a31be277 / cff0e3c2     mac3l4  5264065a / 7bce0d18
   g3      8c6fca37 / d5462eb5     rf2     7f061f55 / 0d6f0fe6
   metal7  c7b09208 / fc71e434

The release bars (``--release``) were not run on release 1.6, since they admit no
open item.
