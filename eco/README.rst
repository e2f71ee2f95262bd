Release 1.1 ECO
===============

Release 1.1 adds STATUS[23:16] DROP_COUNT (Alkes-DDC interface, section Drop count)
to the routed database of release 1.0. The sources of release 1.0 in ``rtl/`` and
``tb/`` stay as released. The change is held here. Release 1.7's patches apply to
the same tree after these three, and since release 1.7 the block at 1.2 GHz is laid
out from that tree, so the ECO stage below, which works on release 1.0's database,
is outside the build. It and its sign-off configuration run at commit 5e1ba66.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``model.patch``
     - the reference model's drop count, written from the specification first
   * - ``rtl.patch``
     - the second drop flag of the FIFO write side, and the count and its read in
       the register file
   * - ``bench.patch``
     - the drop tests, added to the twelve runs of the testbench
   * - ``design.json``
     - the patched design as the sign-off reads it, from ``build/eco/tree``
   * - ``drop_count.tcl``
     - the registers whose fan-in the patch changes besides those it adds, and the
       name prefix of the cells it brings in

``make eco-tree`` copies ``rtl/``, ``tb/`` and ``models/`` to ``build/eco/tree`` and
applies the three patches in the order model, RTL, bench. ``make eco-synth``
synthesizes the patched RTL with the synthesis script of release 1.0.
``make eco-edits`` sets that netlist against release 1.0's final netlist and writes
the edit list, with the cells it adds, before any layout change. ``make eco-final``
applies it to release 1.0's final database: the new flops take their scan twins,
join the shortest chain of their clock and hang on a nearby leaf of their clock
tree, the gates that lose every load are removed, the new cells are placed with
every standing cell locked, only the new logic is repaired, and the changed nets
are routed again before fill and the GDS. ``make eco-views`` writes the hand-off
views of the ECO's layout, ``make eco-own-checks`` runs the project's own checks on
it, and ``signoff/alkes_ddc_eco.toml`` is its sign-off configuration, with the
frozen table that holds everything else to release 1.0.

``make eco-reference`` writes the netlist against which the sign-off proves the ECO's
final netlist. It is the synthesis of the patched RTL, except that the fan-in cones of
the output stage's two scale products come from release 1.0's synthesis, a synthesis
of the same unit. The two syntheses built those multipliers differently, and a proof
across them did not decide. The step stops if the output stage's RTL differs between
the two trees or if a cone's input has no driver of the same name in the patched
netlist, so every cell that the patch adds is still proved against a synthesis that
the edit list did not produce. The run record eco1 gives
the counts and figures.
