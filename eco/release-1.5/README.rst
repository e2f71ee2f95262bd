Release 1.5 patch set
=====================

Release 1.5 is the three-MAC derivative, a block of its own (level alkes_ddc_mac3)
with release 1.3's function and release 1.4's macro clock gates. Its patch applies
after release 1.4's, on the tree of ``make lp-tree``, and ``make mac3-tree`` writes
the result to ``build/mac3/tree``. The sources of the earlier releases and their
patches stay as released. The bench and the reference model are unchanged: both
read MAC_UNITS from CONFIG, so every bench run of the level prints ``MAC_UNITS 3,
taps at R = 8: 23``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``
     - the default of MAC_UNITS on ``alkes_ddc`` set to 3, which the sign-off
       elaborates, so synthesis, equivalence, the bench, coverage and mutants all
       see the three units that are laid out
   * - ``design.json``
     - the patched design as the sign-off reads it, from ``build/mac3/tree``, at
       release 1.0's clocks and constraints

No other RTL change was needed. The bench, the gate-level runs, the equivalence
check and every own RTL run pass on the patched tree (run mac3l4 and its own checks,
run mac3l4own), and no report or failing test at three units called for one.
