Release 1.1 signed off (ecoref1, release11s, release11sr)
=========================================================

Release 1.1 had passed every sign-off check but the equivalence of its ECO netlist
with the reference (run record release11): 42 next states of the output stage's two
scale products (``u_output_stage.scaled_re`` and ``scaled_im``, bits 15 to 35) stayed
undecided. The layout was not the cause. The reference was a flat synthesis of the
patched RTL, and it had mapped those two products into other cells than release
1.0's synthesis, although their RTL did not change (the cone of ``scaled_im[17]``:
384 against 396 cells, 61 against 47 full adders). The ECO netlist keeps release
1.0's cells there. Two multipliers of different structure share no inner point, so
more time did not decide them.

Reference netlist
-----------------

``make eco-reference`` writes ``build/eco/1_reference.v`` before any layout step, and
it is files.synth of the ECO configuration. It starts from the synthesis of the
patched RTL, which the ECO layout matched at every other point in run ecofull1. For
the 42 registers it takes the fan-in cones from release 1.0's synthesized netlist,
which is a synthesis of the same unit. The script (``scripts/eco_reference.py``)
stops unless:

- ``ddc_output_stage.sv`` and ``ddc_clock_gate.sv`` are the same in ``rtl/`` and in
  the patched tree, and the top's instance ``u_output_stage`` is the same text in
  both tops;
- the 42 registers exist in both netlists;
- every input of the cones is driven, in both netlists, by a register, a port or a
  macro pin of the same name and kind.

.. code-block:: none

   rtl same: ddc_output_stage.sv
   rtl same: ddc_clock_gate.sv
   rtl same: instance u_output_stage in alkes_ddc.sv
   registers: 42
   cone cells: 1371
   inputs: 54 register
   resynthesis cells removed: 1663
   cells: 41135 (resynthesis 41427)

The 54 cone inputs are the output stage's own registers ``sum_re[18:0]``,
``sum_im[18:0]`` and ``scale_held[15:0]``. The 1,663 cells of the resynthesis that
lose every load with the swap are left out. ``make check-eco-reference-fault`` runs
the script on two bad inputs, the output stage's RTL changed in a copy of the patched
tree and one cone input register renamed in a copy of the resynthesis, and the
script refuses both with its own message.

Every cell that the patch adds (the drop flags, the count and its read path) is
still proved against the synthesis of the patched RTL, which the edit list did not
produce. Only the output stage's scale products, which the patch does not touch,
come from release 1.0's synthesis.

Run ecoref1 is ``signoff run signoff/alkes_ddc_eco.toml --only equiv`` on eco1 with
that reference, at the content of commit 9372ae3:

.. code-block:: none

   FAIL  equiv        6 of 7 items passed, 59 s
         fail pending/registers: nothing fails under the pending row alkes_ddc-eco:equiv:registers: remove the row

Every point was decided, and the only failure was the pending row with nothing under
it, which commit 9372ae3 removed.

What each check proves
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Check
     - Compares
     - Against what, for release 1.1
   * - equiv
     - the ECO's final netlist with files.synth
     - the reference above: every register's next state, clock, reset and every
       output are proved, with scan_en and scan_mode at 0. The 42 scale product
       registers are proved against release 1.0's synthesis of the same output
       stage, all other points against the synthesis of the patched RTL.
   * - rtl
     - the ECO's final netlist with the patched RTL
     - 24,339 compare points. 827 rest on 64 random runs of 20,000 cycles instead of a
       proof: the MAC products (8 x 30), the mixer's high and low products (32 x 17),
       ``u_mixer.mix_i`` (1) and the 42 scale products. The 64 bits of
       ``u_lo_table.lo_previous`` exist only in the RTL (synthesis folds them away
       as in release 1.0). All other points are proved.
   * - gatesim
     - the bench's twelve runs
     - on the reference netlist and on the ECO's final netlist, from three random
       starts and from all ones: 24 of 24 pass.

The rtl check's list of points that are not proved (``rtl/points.txt`` of run
release11s, 891 lines) names none of the 17 registers that the patch adds or whose
fan-in it changes: the nine that it adds, ``u_regfile.drop_count[7:0]`` and
``u_out_fifo.drop_late``, and the eight read data registers of STATUS[23:16],
``u_axil_slave.s_axil_rdata[23:16]``. All 17 are in the final netlist, so each is
proved against the patched RTL. The 42 output stage products are therefore proved against
release 1.0's synthesis by equiv, and against the RTL only by random runs, as in
release 1.0.

Release run
-----------

Run release11s is ``make signoff`` at commit 9372ae3, cloned into an empty folder with
an empty build folder and an empty HOME. It took 57 minutes (3,446 s), and the layouts
are bit for bit those of runs flow8 and eco1: the routed DEFs and the final netlists
have the SHA-256 sums of run release11 (release 1.0's DEF e0ba67c1..., release 1.1's
DEF a31be277...).

.. code-block:: none

   SIGNOFF PASS alkes_ddc: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  rtl          7 of 7 items passed, 1086 s
         note: not a full proof: 827 of 24339 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 880 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS alkes_ddc-eco: 31 passed; not applicable: antenna, levels, faults
   make signoff rc=0 after 3446 s

Every own check passed on both layouts, as in run release11.

Run release11sr is ``signoff run signoff/alkes_ddc_eco.toml --release`` in the same
checkout, with its own output folder. A first attempt with ``--record`` added was
refused at once (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``), and the run was repeated without it:

.. code-block:: none

   PASS  equiv        6 of 6 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS alkes_ddc-eco: 31 passed; not applicable: antenna, levels, faults
   release run rc=0 after 1651 s

Release 1.1 is signed off at commit 9372ae3.

Figures
-------

The figures of both layouts are those of runs release10 and ecofull1, except the
synthesized cell count of the ECO configuration, which is now the reference's: 41,127
cells against 41,419 for the resynthesis alone (0.7% less, within the 2% of the
record check).
