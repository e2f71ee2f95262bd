Release 1.7 layouts: the reset settling floors
==============================================

The first release 1.7 layouts (c17, d17g, a17lp, a17m3 and a17rf, run record
Release 1.7) gave the core reset's assertion less time to settle at SS than each
level's previous release at four of the five levels. This record gives the cause,
the floor that the path check now holds, the flow's aim, and the layouts, sign-off
and release build of release 1.7 at commit 4443708.

The fault
---------

The settling is the setup slack of the worst path from ``u_core_rst_sync.rst_hold``
at SS (Alkes-DDC clocking, section Resets and crossings), read by ``make
check-paths``.

.. list-table::
   :header-rows: 1

   * - Level
     - Previous release (layout)
     - First release 1.7 layout
     - Ends under the previous figure
   * - 1.2 GHz block
     - 246.2 ps (eco1)
     - 158.1 ps (c17)
     - 12, none behind hold buffers (sequencer fill, write pointer and slot, FIFO
       write_settle)
   * - 1.25 GHz grade
     - 151.2 ps (metal7)
     - 61.8 ps (d17g)
     - 29, 22 behind hold buffers (9 read synchronizer first stages, 13 run_scale,
       7 in the sequencer)
   * - low-power revision
     - 203.6 ps (lp2)
     - 129.5 ps (a17lp)
     - 35, 11 behind hold buffers (10 read synchronizer first stages, 21 in the
       sequencer, 3 write_settle, 1 run_scale)
   * - three-MAC derivative
     - 158.9 ps (mac3l4)
     - 173.2 ps (a17m3)
     - none under its own 173.2 ps
   * - register-file derivative
     - 166.0 ps (rf2)
     - 156.3 ps (a17rf)
     - 1, behind hold buffers (read synchronizer first stage 8)

The ends were counted with one session at SS on the routed layouts of run release17
(a ``find_timing_paths`` from ``rst_hold`` with the floor as the slack limit).

Where hold buffers stand on the reset's path, they follow the gate that merges the
core reset into the D input of the first stage of the FIFO's read pointer
synchronizer. At FF in func mode the reset's own path to that pin has over 200 ps
of hold slack (245.0 ps on d17g), and the path from acq_clk has no hold check under
the crossing's exception. In shift mode both ends run on scan_clk, the read side's
registers on the acq branch (96.9 ps at FF on d17g) and the stage on the core branch
(188.7 ps), and that hold check keeps 52.3 ps with the buffers and fails without
them. On d17g, at SS:

.. code-block:: none

   u_core_rst_sync.rst_hold$_DFF_P_/QN   405.8
   rebuffer466/Y (BUFx8)                 701.4
   _80263_/Y (AND2x2)                    748.7
   hold3972 ... hold7218 (7 buffers)     986.2
   u_out_fifo.u_read_sync.stage1[0]/D    986.3   required 1048.1   slack 61.8

On c17 the worst path has no hold buffer: the reset passes 504 ps of fan-out and
next-state logic of the sequencer's fill count, and the capture clock arrives
38.8 ps before the launch clock. Repair had no reason to shorten a path that met the
period.

The floor and its check
-----------------------

Each level's settings give a floor, the settling of its previous release:
246.2 ps (1.2 GHz block), 151.2 ps (grade), 203.6 ps (low-power revision),
173.2 ps (three-MAC derivative, its first release 1.7 figure, which was above its
previous release's) and 166.0 ps (register-file derivative). ``make check-paths``
fails where a synchronizer's settling, as reported to 0.1 ps, is under it, and
``make check-paths-fault`` requires the failure at a floor of 2000 ps (commit
32a89f1). Run check17 is the new check on the first release 1.7 layouts of run
release17:

.. code-block:: none

   c17   FAIL reset settling of u_core_rst_sync is 158.1 ps, under the floor of 246.2 ps
   d17g  FAIL reset settling of u_core_rst_sync is 61.8 ps, under the floor of 151.2 ps
   a17lp FAIL reset settling of u_core_rst_sync is 129.5 ps, under the floor of 203.6 ps
   a17m3 paths slow: PASS (173.2 ps, floor 173.2 ps)
   a17rf FAIL reset settling of u_core_rst_sync is 156.3 ps, under the floor of 166.0 ps

The flow's aim
--------------

The place, clock-tree, route and final steps read the functional constraints with
one more maximum delay, from each synchronizer's ``rst_hold``, of its clock period
less the level's floor and a 20 ps guard (commit ad4aad5). Its slack is the settling
less floor and guard, so setup repair shortens the reset's paths that would settle
in less, and hold repair, which breaks no setup check, cannot spend the settling
below it. Only the layout steps read it: the sign-off, the views, the clock trial
and the project's checks read the constraints as they were. A repair of the
scan_clk crossing's hold ahead of the merging gate was not tried.

Layouts
-------

Each level was laid out once from its tree at commit ad4aad5, at eight threads, two
levels side by side.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Core reset settling at SS (floor)
     - Worst end
     - Global route
   * - e17
     - 1.2 GHz block
     - 306.2 ps (246.2)
     - ``u_out_fifo.u_read_sync.stage1[8]``
     - 1 gcell edge over by 1 track
   * - e17g
     - 1.25 GHz grade
     - 202.7 ps (151.2)
     - ``u_out_fifo.u_read_sync.stage1[5]``
     - 2 edges over by up to 2 tracks
   * - e17lp
     - low-power revision
     - 289.1 ps (203.6)
     - ``u_out_fifo.u_read_sync.stage1[8]``
     - 2 edges over by 1 track
   * - e17m3
     - three-MAC derivative
     - 236.0 ps (173.2)
     - ``u_out_fifo.u_read_sync.stage1[4]``
     - 1 edge reported, at its capacity (15 of 15)
   * - e17rf
     - register-file derivative
     - 223.8 ps (166.0)
     - ``u_out_fifo.u_read_sync.stage1[8]``
     - 2 edges over by 1 track

Each detailed route ended with no marker. The worst end is now the read
synchronizer's first stage at every level. Its hold buffers are still there (7 on
e17g, 238 ps at SS), but the reset's fan-out ahead of the merging gate is shorter:

.. code-block:: none

   e17g, reset settling, u_core_rst_sync (make GRADE=1g25 check-paths)
   u_core_rst_sync.rst_hold$_DFF_P_/QN        406.6
   _48675_/Y (OR2x2 SLVT)                     450.7
   rebuffer467, rebuffer466 (INV SLVT)        501.7
   rebuffer470/Y (BUFx3)                      562.5
   _80273_/Y (AND2x2)                         610.3
   hold4118 ... hold6488 (7 buffers)          848.6
   u_out_fifo.u_read_sync.stage1[5]/D         848.7   required 1051.4   slack 202.7

Sign-off
--------

Each layout was signed off with ``--record`` and its own output folder, two at a
time, and the project's own checks ran after it (runs e17own, e17gown, e17lpown,
e17m3own and e17rfown): every own check passes at every level.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup SS (ps)
     - Hold FF func / shift (ps)
     - Power (mW)
     - Drop VDD / VSS
   * - e17
     - SIGNOFF PASS, 29 checks
     - +28.4
     - +9.4 / +9.4
     - 69.59
     - 1.55% / 1.69%
   * - e17g
     - SIGNOFF PASS, 30 checks
     - +30.7
     - +9.1 / +8.9
     - 72.70
     - 1.61% / 1.74%
   * - e17lp
     - SIGNOFF PASS, 30 checks
     - +10.2
     - +12.2 / +11.8
     - 47.57 (goal 60.0)
     - 0.95% / 1.01%
   * - e17m3
     - SIGNOFF PASS, 30 checks
     - +32.5
     - +12.1 / +12.1
     - 48.15 (goal 55.0)
     - 1.19% / 1.19%
   * - e17rf
     - SIGNOFF PASS, 30 checks
     - +22.8
     - +12.2 / +12.2
     - 48.18 (goal 50.0)
     - 0.97% / 1.02%

Setup at SS on the low-power revision fell from +28.0 ps (a17lp) to +10.2 ps, the
smallest of the five; its worst path is from the port ``band_valid[2]`` into the
input capture (the sign-off's slack check and the own path check), not a reset path. Hold at FF on the grade's shift
mode is +8.9 ps, above the limits' goal of 8 ps. From the grade's report:

.. code-block:: none

   PASS  slack        39 of 39 items passed, 274 s
   PASS  gatesim      24 of 24 items passed, 750 s
   PASS  mutants      2 of 2 items passed, 780 s
   PASS  ir           2 of 2 items passed, 787 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS alkes_ddc_1g25: 30 passed; not applicable: antenna, levels, faults, record

Own checks
----------

Every own check passes on the five layouts (``make [GRADE=...] own-checks``, runs
e17own to e17rfown), with the path check's floors: pins and size against release
1.0 on the 1.2 GHz block, 0 router markers at block shapes with either SRAM view at
every level, the spare cells, the macro clock gates, the scan shift, the timing
models (4,440 of 4,440 port arcs within their budgets) and the clip and drop count
benches. The README's table gives every figure.

Release build
-------------

Run release17s is ``make signoff THREADS=8`` at commit 4443708 in a fresh clone with
an empty build folder and an empty HOME. It ended rc 0 after 3,223 s. Every level
ends SIGNOFF PASS with the record check passing, every own check passes, and every
layout came out bit for bit as its run above (SHA-256 of the final DEF and netlist).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Layout
     - DEF / netlist
   * - alkes_ddc
     - SIGNOFF PASS, 30 checks
     - e17
     - 446777b9 / 578defc9
   * - alkes_ddc_1g25
     - SIGNOFF PASS, 31 checks
     - e17g
     - 3a184621 / e1556b5f
   * - alkes_ddc_1g25_lp
     - SIGNOFF PASS, 31 checks
     - e17lp
     - 4f81fad3 / 636ac777
   * - alkes_ddc_mac3
     - SIGNOFF PASS, 31 checks
     - e17m3
     - a338061f / 735bd605
   * - alkes_ddc_mac3rf
     - SIGNOFF PASS, 31 checks
     - e17rf
     - 632ff813 / c04a8311

From the 1.2 GHz block's report in run release17s:

.. code-block:: none

   PASS  slack        39 of 39 items passed, 143 s
   PASS  power        5 of 5 items passed, 426 s
   PASS  ir           2 of 2 items passed, 489 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS alkes_ddc: 30 passed; not applicable: frozen, antenna, levels, faults

and its path check, with the floor:

.. code-block:: none

   u_core_rst_sync    core_clk    833.3 u_out_fifo.u_read_sync.stage1[8]$_DFF_P_/D    527.1     306.2     672.1

Not run or not checked
----------------------

- A hold repair of the read synchronizer's shift-mode crossing ahead of the gate
  that merges the core reset was not tried; its buffers stay on the reset's path,
  within the aim.
- The sources, patches and bench are those of the first release 1.7 layouts (no
  change under ``eco/``, ``rtl/``, ``tb/`` or ``models/`` but notes), so ``make
  release-lockstep`` and ``make mutant-lockstep`` were not run again; runs
  lockstep17 and mut17 stand for the sources.
- DRC was judged on the sign-off's default sample of 52 windows of each layout.
- The counts of ends under the floor on the first release 1.7 layouts come from one
  timing session each at SS with extracted parasitics, as the path check reads them.

Release bars
------------

Run release17sr is ``signoff run signoff/LEVEL.toml --release`` on the build of run
release17s, each level with its own output folder, two at a time. Every level ends
SIGNOFF PASS: alkes_ddc with 30 checks, alkes_ddc_1g25, alkes_ddc_1g25_lp,
alkes_ddc_mac3 and alkes_ddc_mac3rf with 31 each.

Landing checks
--------------

Run ci11 is ``.ci/run`` at commit 14ff8f6 in a fresh clone with only PATH and an
empty HOME, beside the last sign-off of run release17sr: 26 of 26 steps pass in
583 s, every level placed with the flow's aim, checked in both modes, proved equal
to its RTL and given the early sign-off.
