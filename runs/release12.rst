Release 1.2 signed off (release12, release12r, ci4, drcg3s3 to drcg3s15)
========================================================================

Release 1.2 is the 1.25 GHz grade of the block: release 1.1's sources laid out again
at core_clk 800 ps and ctl_clk 1600 ps on release 1.0's outline, with release 1.0's
pins, pin order and LEF pins, and with spare cells (run record grade1g25). Its layout
g3 passed the whole sign-off with ``--record`` in run grec at commit 19b7201. This
record is the release build of commit db089d6, whose build inputs are those of
commit 6454516 (the two later commits change only documents).

Release run
-----------

Run release12 is ``make signoff THREADS=8`` at commit db089d6, cloned into an empty
folder, with an empty build folder and an empty HOME. ``make signoff`` builds
release 1.0 to GDS and its views, release 1.1 (the ECO, its views and the reference
of ``make eco-reference``), then signs off each in turn with its own checks, then
builds the grade to GDS with its views and signs it off with its own checks. It
ended with rc 0 after 5,689 s (95 minutes):

.. code-block:: none

   SIGNOFF PASS alkes_ddc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS alkes_ddc-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS alkes_ddc_1g25: 31 passed; not applicable: antenna, levels, faults
   make signoff rc=0 after 5689 s

The grade's 31 checks are the 30 of run grec and the record check, which a run with
``--record`` does not judge. Every own check of each layout passed; for the grade:

.. code-block:: none

   starting utilization                           52.5 %   52 +/- 3                       PASS
   SLVT share of standard cells                   12.5 %   <= 32                          PASS   6115 of 49028 cells
   hold-buffer area                                4.0 %   < 8                            PASS   3507 cells, 292.7 of 7229.1 um2
   insertion core_clk                           319.8 ps   <= 350                         PASS
   insertion ctl_clk                            326.6 ps   <= 420                         PASS
   offset LO tables                             -49.2 ps   -40 +/- 20, |x| <= 150         PASS
   insertion scan_clk, core_clk branch          329.0 ps   <= 350                         PASS
   paths slow: PASS
   paths fast: PASS
   SCAN SHIFT PASS: 16 chains
   XPROP PASS: no control output unknown in 960 samples in and after reset
   MODEL PASS func: 2172 port arcs within their budgets
   MODEL PASS shift: 2268 port arcs within their budgets
   DROP COUNT PASS: 19 STATUS reads, 318 drops, 24 of them reaching the register file in reset
   check_spares: passed

The own check of the starting utilization passes within the project's 52 ± 3%
window, and 52.5% stays listed against the specification's 52% (run record
grade1g25).

The three layouts rebuilt bit for bit: the routed DEFs and final netlists have the
SHA-256 sums of runs release11s (release 1.0's DEF e0ba67c1..., netlist c5c30c31...;
release 1.1's DEF a31be277..., netlist cff0e3c2...) and of layout g3 (the grade's
DEF 8c6fca37..., netlist d5462eb5...). The views that the ``rebuilt`` check holds
(``views/``, ``views/release-1.1``, ``views/release-1.2``) passed in all three
configurations.

The grade's sign-off figures are those of run grec, to the last digit that the
report gives: setup in func at SS, TT and FF +33.44, +116.32 and +152.88 ps; hold
in func +27.31, +14.59 and +5.38 ps; hold in shift +18.42, +9.18 and +1.92 ps;
72.56 mW on the workload at TT; static drop 1.611% VDD and 1.746% VSS. The rtl
check of the grade leaves 826 of its 24,339 compare points on 20,000 random cycles
(the MAC, mixer and output stage products), one fewer than the ECO's 827.

Run release12r is ``signoff run signoff/alkes_ddc_1g25.toml --release`` in the same
checkout after run release12, with its own output folder:

.. code-block:: none

   signoff 1.6d: alkes_ddc_1g25 (block, asap7)
   PASS  frozen       4 of 4 items passed, 470 s
   PASS  slack        39 of 39 items passed, 472 s
   PASS  mutants      2 of 2 items passed, 497 s
   PASS  drc          3 of 3 items passed, 1119 s
   PASS  rtl          7 of 7 items passed, 1216 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS alkes_ddc_1g25: 31 passed; not applicable: antenna, levels, faults
   release rc=0 after 1309 s

Every one of the 31 checks passed under the release bars, with the same survivors
of the mutant check as in the runs before (8, 15 and 16 of all modules, 91 and 103
of the control modules). Release 1.2 is signed off at commit db089d6.

Landing checks
--------------

Run ci4 is ``.ci/run`` in a fresh clone at commit db089d6, with only PATH and an
empty HOME in the environment, on the same machine while run release12 used eight
threads beside it: 8 steps passed, 0 failed, in 17.2 minutes (the function checks
of releases 1.0 and 1.1, the grade's bench, the flow through placement, the
equivalence, the early sign-off and the floorplan check). Run ci5 repeated it at commit
d9571fe, alone on the machine: 8 of 8 steps in 17.3 minutes.

DRC on more windows of the grade
--------------------------------

The sign-off runs the DRC deck on 52 of the die's 260 windows of 10 um, and
``--seed`` draws another sample. On layout g3 as run release12 rebuilt it, runs
drcg3s3 to drcg3s15 are ``signoff run signoff/alkes_ddc_1g25.toml --only drc --seed
N -j 3`` for N = 3 to 15, each with its own output folder, five at a time. All 13
pass, each in 26 to 30 minutes, with 18,298 to 20,995 markers in the 13 or 14 rules
that stock blocks also break, which the sign-off does not judge. ``make drc-windows``
(run drcwin1, at commit a60ffcf) counts the windows that these 13 runs and the two
release runs read:

.. code-block:: none

   alkes_ddc_1g25: drc pass, 52 windows
   alkes_ddc_1g25-release: drc pass, 52 windows
   drcg3s3: drc pass, 52 windows
   ...
   drcg3s15: drc pass, 52 windows
   windows read by passing runs: 188 of 260

So the judged rules hold on 188 of the grade's 260 windows; the other 72 were not
read by any run whose files are kept (run drcg3s2 of the earlier record passed too,
but its window files were not kept, so its windows are not in the count). The
samples do not seem to be drawn evenly over the die: 15 even draws of a fifth
would be expected to reach about 248 windows. ``make check-drc-windows-fault``
shows the count refusing a run with one window file removed and a report without a
drc verdict.

What this run did not do
------------------------

It did not read the 72 windows that no sample drew, and it did not rerun the
timing plan of the grade (runs sta12 and sta1g25).
