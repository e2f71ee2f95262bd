Release 1.6 patch set
=====================

Release 1.6 is the three-MAC derivative with its four band tables on the kit's
two-port register file (level alkes_ddc_mac3rf). Its function is release 1.5's at
every port, cycle for cycle, with release 1.5's CONFIG and REVISION. The patch
applies after release 1.5's, on the tree of ``make mac3-tree``, and ``make
mac3rf-tree`` writes the result to ``build/mac3rf/tree``. The bench and the
reference model are unchanged.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``
     - the table wrapper ``ddc_regfile_table_128x64`` on fakeregfile_128x64, with
       the single-port wrapper's ports, and the four band tables of
       ``ddc_band_filter`` on it
   * - ``design.json``
     - the patched design as the sign-off reads it, from ``build/mac3rf/tree``,
       at release 1.0's clocks and constraints

The wrapper sends each access to the port of its kind in the cycle in which it
comes, so every table keeps release 1.5's access schedule. A read (``ce`` high,
``we`` low) enables the read port, a write (``ce`` and ``we`` high) the write
port, both at the table's one address. The write mask is tied to all ones. Each
port has its own macro clock gate, enabled by that port's enable and opened by
``scan_en``.

.. list-table:: Macro clock gates of a band table
   :header-rows: 1

   * - Pin
     - Gate
     - Enable
   * - rclk
     - ``u_read_gate.u_icg``
     - ``ce && !we``
   * - wclk
     - ``u_write_gate.u_icg``
     - ``ce && we``

The wrapper asserts that the two enables of its macro are never high in one
cycle, and that each access enables exactly one port. Since both enables come
from the same two inputs, neither assertion can fail on known values. They guard
the wrapper against a later edit, and the evidence that the schedule is kept is
the lockstep run against release 1.5's tree (``make release-lockstep``).

No other RTL change was needed.
