Early macro clock against offset 0 (dr11zero)
=============================================

The design review (DR-11) asks for the clock tree to be built with and without the
early macro clock, and for the hold buffers and the setup slack of the macro input
buses to be compared. Run dr11zero took the placement of flow5 and built the tree,
routed and extracted it with the LO, history, tap and NCO tables at offset 0, from a
copy of the flow whose only change was that schedule. flow5 is the same placement
at -40 ps. The slacks were read on each extracted layout with the functional
constraints, at SS for setup and at FF for hold, and the hold buffers in front of a
macro input were counted by walking back from each pin through the hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - dr11zero (offset 0)
     - flow5 (offset -40 ps)
   * - Measured offset of the LO, history and tap, NCO groups at SS (ps)
     - -5.4, -4.8, -3.2
     - -40.8, -40.9, -38.9
   * - Hold buffers in the block, count and area
     - 4,087, 347.6 um² (4.9%)
     - 2,918, 245.2 um² (3.5%)
   * - Hold buffers in front of macro inputs
     - 1,856
     - 963
   * - of these, on the LO write bus (2 x 256 bits from ctl_clk)
     - 1,702
     - 899
   * - Setup slack of the LO write bus, ``u_lo_table_0`` / ``u_lo_table_1`` (ps)
     - 279.6 / 137.7
     - 297.1 / 195.9
   * - Setup slack of the LO address and enables (ps)
     - 131.0
     - 110.5
   * - Setup slack of the history and tap inputs (ps)
     - 118.2
     - 141.9
   * - Setup slack of the NCO inputs (ps)
     - 48.9
     - 135.5
   * - Setup slack of the FIFO write inputs, offset 0 in both (ps)
     - 124.5
     - 106.8
   * - Setup slack of the macro read paths (ps)
     - 226.5
     - 263.3
   * - Hold slack of the macro read paths at FF (ps)
     - 146.0
     - 113.4
   * - Flow's own setup and hold slack, both modes (ps)
     - +21.0, +9.6
     - +26.7, +9.7
   * - Standard-cell area (um²)
     - 7,092.5
     - 6,979.1

Diagnosis
---------

At offset 0 the LO write bus alone took 1,702 hold buffers. Its staging registers on
ctl_clk sit close to the tables and are clocked with the core registers, so each
bit needs most of the table's 55 ps of derated hold from padding. Padding on a path
also delays it, so the setup slack of the padded buses fell with it: the NCO address
was left with 49 ps and the write bus of ``u_lo_table_1`` with 138 ps. At -40 ps the
tables' clock is about 21 ps early at FF, which halves the padding in front of their
inputs, and the buses gain more setup from the padding they lose than the offset
takes from them. Only the LO address and enables, which carry little padding, pay the
offset, 20 ps, and keep 110 ps.

Decision
--------

The schedule keeps the LO, history and tap, and NCO groups at -40 ps, for hold
relief on the macro inputs, and the clocking document records the comparison. The
read paths keep 113 ps of hold at FF, which rests on the typical-only macro model and
is therefore an estimate.
