1.25 GHz grade (g1, g2, g3, gfull2, grec)
=========================================

The grade is release 1.1's design (``rtl/`` with the patches of ``eco/``) laid out
again at core_clk 800 ps and ctl_clk 1600 ps on release 1.0's floorplan, by the flow
of release 1.0 with the grade's settings (``make GRADE=1g25``). Its timing plan, made
on release 1.1's layout before the grade's first layout (runs sta12 and sta1g25,
Alkes-DDC clocking, section 1.25 GHz grade), found six endpoints failing by up to
7.7 ps at SS, all in carry chains and wide selects that synthesis had mapped for
833 ps, and expected the grade's synthesis and SLVT cells to close them.

Runs
----

Synthesis at 800 ps estimated the clock met with 9 ps to spare and gave 42,407
cells and 11,051.2 um² with the macros, 105.4 um² more than the 1.2 GHz synthesis
of the same sources. Starting utilization is therefore 52.5% on release 1.0's
outline, against the specification's 52% (the target check allows 52 ± 3); the
growth is listed rather than met by a larger outline.

Layout g1 is the grade without spare cells, run beside the plan as a first look at
commit 1184151's settings. It reached the final stage with the flow's own slack of
+24.1 ps setup and +9.7 ps hold, and a partial sign-off on it (timing, frozen,
placement, routing and structure) passed, with +28.9 ps setup at SS and +9.1 ps hold.

Layout g2 adds the 52 spare cell clusters after global placement (commit 9e45361).
The flow's slack was +25.2 ps setup and +10.0 ps hold. Its whole sign-off, run
gfull2, failed on three checks:

.. code-block:: none

   ERROR rebuilt      0 of 1 items passed
         error run: rebuilt.committed: there is no file views/release-1.2/alkes_ddc.lef
   FAIL  drc          3 of 4 items passed
         fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (67.00, 115.50)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for alkes_ddc_1g25
   SIGNOFF FAIL alkes_ddc_1g25 (not signed off): 28 passed; failed: drc, rebuilt, record

The views had not yet been committed and the figure record had no row, so those two
were expected. The DRC marker is inside the NCO table's abstract: its ``we_in`` pin
(x 67.028 to 67.052 um) and the end of the M4 supply stripe beside it (to 67.004 um)
are 24 nm apart, against 40 nm. The kit's views of fakeram7_256x32 and
fakeram7_128x64 start every M4 supply stripe 48 nm from the pin edge, and 19 and 34
of their signal pins lie level with a stripe, the defect that release 1.0 met in the
register file's view. No wire can change it. Layout g3 (commit 19b7201) reads
run-time copies of the two views with the stripes started at 0.096 um, as the
register file's copy is, in the flow, the GDS merge and the sign-off. The routed
result kept the same figures as g2.

Release 1.0 and 1.1 place the same macros at the same places with the kit's views,
so the same gaps are in their layouts. Their sign-off samples (52 of 260 windows)
held none of them. This is listed as a weakness of both releases.

Run grec is the whole sign-off of layout g3 with ``--record`` at commit 19b7201, which
wrote the grade's rows of ``runs/signoff.csv``:

.. code-block:: none

   PASS  rebuilt      7 of 7 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=42399 cell_area_um2=7229.1 power_mw=72.563 period_ns=0.8
            setup_slack_ns=0.03344 hold_slack_ns=0.00192
   SIGNOFF PASS alkes_ddc_1g25: 30 passed; not applicable: antenna, levels, faults, record

Setup at SS keeps 33.4 ps at 800 ps (TT 116.3, FF 152.9). Hold keeps 27.3 / 14.6 /
5.4 ps in func and 18.4 / 9.2 / 1.9 ps in shift at SS / TT / FF. The shift figure at
FF is the smallest margin of the grade: the flow repairs hold to 10 ps, and the
sign-off reads the scan paths a few picoseconds worse. Static drop is 1.61% on VDD
and 1.75% on VSS, and power on the workload 72.56 mW at TT (an estimate: macro
models). Every own check passes on g3 (``make GRADE=1g25 own-checks``), the spare
check among them. A DRC-only run on g3 with another sample of windows (``--seed 2``,
run drcg3s2) passes, where the same run on release 1.0's layout (drc10s2) finds the 30 markers of the kit's SRAM views.

Figures
-------

Release 1.1 at 1.2 GHz is run sta12 on its layout eco1; the grade at 1.25 GHz is
layout g3 (``make GRADE=1g25 own-checks``). Slack in ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup SS, release 1.1 at 1.2 GHz
     - Setup SS, grade at 1.25 GHz
     - Hold FF, release 1.1
     - Hold FF, grade
   * - band input to capture
     - 32.2
     - 52.6
     - 61.0
     - 53.8
   * - capture through band select to the multipliers
     - 34.8
     - 34.7
     - 20.0
     - 27.7
   * - LO table read to operand
     - 268.9
     - 243.8
     - 167.4
     - 160.2
   * - integrator loops
     - 54.4
     - 51.9
     - 35.3
     - 28.9
   * - MAC accumulator loops
     - 95.6
     - 70.9
     - 50.8
     - 49.2
   * - MAC operand to product
     - 32.0
     - 25.2
     - 36.8
     - 31.1
   * - NCO table read
     - 533.0
     - 509.7
     - 148.0
     - 133.4
   * - tap table reads
     - 507.0
     - 478.0
     - 159.5
     - 152.7
   * - history reads
     - 482.8
     - 456.5
     - 154.4
     - 149.1
   * - ctl to core
     - 58.5
     - 109.4
     - 36.5
     - 55.4
   * - core to ctl
     - 159.9
     - 189.6
     - 32.2
     - 32.0
   * - FIFO read to stream registers
     - 940.6
     - 924.6
     - 172.9
     - 180.4
   * - band enables to pins
     - 34.0
     - 24.2
     - 22.8
     - 22.0
   * - worst of the block, func
     - 25.7
     - 24.2
     - 10.1
     - 10.1
   * - worst of the block, shift
     - 
     - 4548.4
     - 
     - 6.8

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (eco1)
     - Grade (g3)
   * - SLVT share of the cells
     - 10.4%
     - 12.5% (6,115 of 49,028)
   * - Hold-buffer area
     - 3.6%
     - 4.0% (3,507 cells, 292.7 of 7,229.1 um²)
   * - Insertion core / ctl / acq at SS
     - 297.2 / 286.2 / 163.0 ps
     - 319.8 / 326.6 / 169.5 ps
   * - scan_clk insertion, core / ctl / acq branch, SS
     - 306.4 / 257.4 / 230.8 ps
     - 329.0 / 260.6 / 233.9 ps
   * - Skew within a group, SS
     - at most 24.3 ps
     - at most 20.3 ps
   * - Table offsets LO / history and taps / NCO, SS
     - −43.5 / −43.3 / −41.5 ps
     - −49.2 / −49.6 / −48.2 ps (−40 ± 20)
   * - Core to ctl offset, SS
     - −4.8 ps
     - +7.5 ps
   * - Reset settling at SS, core / ctl / acq
     - 246.2 / 830.4 / 741.3 ps
     - 153.3 / 961.0 / 597.4 ps
   * - Starting utilization
     - 52.0%
     - 52.5%
   * - Spare cells
     - none
     - 468 and 104 tie cells, 57.6 um²
   * - Power on the workload, TT (an estimate: macro models)
     - 69.39 mW (ecofull1)
     - 72.56 mW (grec)
   * - Static drop from the bumps, VDD and VSS
     - 1.57% and 1.69% (ecofull1)
     - 1.61% and 1.75% (grec)
   * - Sign-off setup at SS, hold at FF (func and shift)
     - +32.2 ps, +9.7 ps at 833.33 ps (ecofull1)
     - +33.4 ps, +1.9 ps at 800 ps (grec)

The worst setup paths moved from the multipliers to the west edge: the band enable
output keeps 24.2 ps and the MAC products 25.2 ps. The core reset settling fell to
153.3 ps, because the grade's worst reset path ends at the first stage of the FIFO's
read pointer synchronizer at the east edge (646.7 ps of path); the clocking document
judges it and lists it as a weakness of the grade.

What failed on the way
----------------------

- Run gfull2: the DRC marker above, and the two checks that needed the committed
  views and the record row.
- The first ``make GRADE=1g25 refresh-views`` copied nothing, because the folder of
  the grade's views was set after the grade's block of the Makefile read it.
- The flow warns (RSZ-9918) that the 104 spare tie outputs were left as they are; the
  spares are dont-touch, so this is expected.
