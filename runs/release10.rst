Release 1.0 (release10, release10r)
===================================

Release 1.0 is commit 7cd12b4. It was cloned into an empty folder with an empty
build folder and an empty HOME, and built and signed off there with two runs.

Run release10 is ``make signoff``: synthesis, the layout to GDS and the hand-off
views, the whole sign-off command, then the project's own checks. It took 30
minutes. The layout is bit for bit that of run flow8 (the routed DEF and the
synthesized netlist have the same SHA-256 sums), and every sign-off figure equals
run full5's, so the figure record passes.

.. code-block:: none

   PASS  rebuilt      7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS alkes_ddc: 30 passed; not applicable: frozen, antenna, levels, faults
   targets floorplan: PASS        paths slow: PASS            SCAN SHIFT PASS: 16 chains
   targets layout: PASS           paths fast: PASS            XPROP PASS: no control output unknown
   targets func slow: PASS        regfile view copy: PASS     BENCH PASS (mac_units 3)
   targets func fast: PASS        MODEL PASS func: 2172 port arcs within their budgets
   targets shift slow: PASS       MODEL PASS shift: 2268 port arcs within their budgets
   targets shift fast: PASS

Run release10r is ``signoff run signoff/alkes_ddc.toml --release`` in the same
checkout, with its own output folder. It applies the release bars, under which
nothing may be pending and an extra testbench would not count. It took 18 minutes.

.. code-block:: none

   PASS  lock, rebuilt, placement, size, structure, grid, design, bench, macros,
         coverage, equiv, crossings, parasitics, electrical, slack, corners, lvs,
         routing, gatesim, mutants, drc, power, rtl, ir, constrained, exceptions,
         clocks, sdc, goals, record
   N/A   frozen, antenna, levels, faults
   figures: bench_clocks_per_output=16 bench_input_samples_per_clock=8 synth_cells=41029
            die_area_um2=23233 core_area_um2=22561 cell_area_um2=6980.1
            wire_length_um=3.2998e+05 power_mw=69.381 period_ns=0.83333
            setup_slack_ns=0.031919 hold_slack_ns=0.009858 timed_endpoints=33103
   SIGNOFF PASS alkes_ddc: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - full3 (flow7, before)
     - release10 and release10r
   * - Verdict
     - SIGNOFF OPEN, mutants
     - SIGNOFF PASS, and PASS under the release bars
   * - Setup slack, func, SS (ps)
     - +32.5
     - +31.9
   * - Hold slack, FF (ps)
     - +8.8
     - +9.9
   * - Static drop from the bumps, VDD / VSS
     - 1.58% / 1.60%
     - 1.57% / 1.69%
   * - Power on the workload, TT (mW)
     - 69.5
     - 69.4
   * - M8.S.6 / M8.S.8 markers
     - 1,384 / 227
     - 0 / 0
   * - Mutants, all modules / control
     - 25 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - Hand-off views
     - functional SDC and SS, TT, FF models of func only
     - LEF and six models committed and held by the rebuilt check, SDC of both modes,
       SPEF for each corner, netlist
   * - Timing model arcs within the port budgets
     - not checked
     - 4,440 of 4,440

Not run or not checked: the four checks shown N/A have nothing to judge in this
block (no frozen layout, no antenna rules in the kit, no hardened macro, no fault
listed). The DRC deck read 52 of the die's 260 windows. The fault cases of the
project's own checks are separate make targets (``check-*-fault``). They are not part
of these two runs, and all seven (floorplan, targets, scan, four-state, model, paths
and register file view) were run on the same layout after them, each refusing its
bad input. What the checks leave out
in general is listed in the README.
