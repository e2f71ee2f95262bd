Fourth full sign-off run (full4)
================================

Run full4 is the whole sign-off command on the unchanged layout of run flow7 (flow
of commit efb7af3), from commit 464e1d3, which adds the outline bound on the die
area, the hand-off views in both modes with the committed LEF and timing models, and
the bench's new ``scan`` run and timed ``acq_reset`` resets. It was run with
``--record``, and the figure record did not change.

.. code-block:: none

   PASS  rebuilt      7 of 7 items passed
   PASS  bench        18 of 18 items passed
   PASS  mutants      2 of 2 items passed
         all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
         control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS  gatesim      24 of 24 items passed
   PASS  goals        3 of 3 items passed
   PASS  drc          3 of 3 items passed
         note: 27433 markers lie in 17 rules that stock blocks break too, and are not judged
   SIGNOFF PASS alkes_ddc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every other figure equals run full3: setup +32.5 ps at SS, hold +8.8 ps at FF, static
drop 1.58% VDD and 1.60% VSS, power 69.5 mW, die 23,233 um², coverage 99.8% of lines
and 98.4% of branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - full3
     - full4
   * - Verdict
     - SIGNOFF OPEN (mutants)
     - SIGNOFF PASS
   * - Mutants caught, all modules / control
     - 25 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - Bench runs, gate-level runs
     - 11, 22 of 22
     - 12, 24 of 24
   * - Die area against the outline bound of 23,300 um²
     - not judged
     - 23,233 um²

Survivors 8, 15 and 16 (all modules) and 91 and 103 (control) remain, as described in
the run record of the mutant survivors. The M8 spacing markers of the supply grid
are still among the markers that the sign-off does not judge. The run used six
threads while other runs shared the machine, and took 31 minutes.
