Release 1.1 (release11, release11r)
===================================

Release 1.1 is commit 1552fce: release 1.0 with STATUS.DROP_COUNT added as a
functional ECO (run record eco1). It was cloned into an empty folder with an empty
build folder and an empty HOME, and built and signed off there with two runs.

Run release11 is ``make signoff``: release 1.0 from synthesis to GDS and its views,
the ECO on that database and its views, then for each release the whole sign-off
command and the project's own checks. It took 54 minutes. Both layouts are bit for
bit those of runs flow8 and eco1 (the routed DEFs and the synthesized netlists have
the same SHA-256 sums), so the figure record passes for both configurations.

.. code-block:: none

   SIGNOFF PASS alkes_ddc: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       17 of 17 items passed
   targets floorplan, layout, func slow, func fast, shift slow, shift fast: PASS
   paths slow, paths fast: PASS      regfile view copy: PASS, 0 markers
   SCAN SHIFT PASS: 16 chains        XPROP PASS       mac_units: PASS
   MODEL PASS func: 2172 port arcs   MODEL PASS shift: 2268 port arcs

   OPEN  equiv        5 of 6 items passed (42 of 7738 next states undecided, listed)
   PASS  frozen       8 of 8 items passed
   PASS  goals        6 of 6 items passed (cells_added 162, cells_moved 0, nets_rerouted 412)
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN alkes_ddc-eco (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults
   check_floorplan: passed           targets: all six sessions PASS
   paths slow, paths fast: PASS      regfile view copy: PASS, 0 markers
   SCAN SHIFT PASS: 16 chains        XPROP PASS       mac_units: PASS
   MODEL PASS func: 2172 port arcs   MODEL PASS shift: 2268 port arcs
   DROP COUNT PASS: 19 STATUS reads, 318 drops, 24 of them reaching the register file in reset
   make signoff rc=0 after 3218 s

Run release11r is ``signoff run signoff/alkes_ddc_eco.toml --release`` in the same
checkout, with its own output folder. Under the release bars nothing may be open.

.. code-block:: none

   PASS  lock, rebuilt, placement, grid, size, structure, bench, design, macros,
         crossings, coverage, parasitics, electrical, slack, corners, frozen, mutants,
         lvs, routing, gatesim, rtl, drc, power, constrained, exceptions, clocks, sdc,
         ir, goals, record
   ERROR equiv        5 of 6 items passed
         error registers: 42 of 7738 registers' next states are undecided:
         u_output_stage.scaled_im[15] ... and 37 more
   N/A   antenna, levels, faults
   SIGNOFF FAIL alkes_ddc-eco (not signed off): 30 passed; failed: equiv
   release run rc=1 after 1177 s

The one failing item is the one listed in ``signoff/pending`` and described in the run
record eco1: the ECO netlist's output-stage products are not proved equal to the
resynthesized ones. Release 1.1 goes out from this database, and it is not signed
off.

The figures of both configurations equal those of runs release10 and ecofull1, which
the README and the run record eco1 give.
