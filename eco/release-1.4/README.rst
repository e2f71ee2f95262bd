Release 1.4 patch set
=====================

Release 1.4 is a new layout of the 1.25 GHz grade at lower power, with the
function, the register map and REVISION of release 1.3. Every macro clock pin gets
a clock gate of its own, enabled by the term that drives the macro's enable, so
the macro sees only the edges at which it is enabled. The sources of releases 1.0
and 1.1 and the patches of releases 1.1 and 1.3 stay as released, and this patch
applies last. The bench and the reference model are unchanged.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``
     - the gate wrapper ``ddc_macro_clock_gate`` (an ICGx8DC, low threshold) and
       a gate in each macro wrapper, with the register gates' test enable
       (``scan_en``), and an assertion in each wrapper that the gate is enabled
       at every edge at which the macro is
   * - ``design.json``
     - the patched design as the sign-off reads it, from ``build/lp/tree``

.. list-table:: Macro clock gates
   :header-rows: 1

   * - Macro
     - Pin
     - Clock
     - Gate
     - Enable
   * - ``u_band_filter.u_history_0``, ``u_history_1``
     - clk
     - core_clk
     - ``u_clock_gate.u_icg``
     - ``history_ce``
   * - ``u_band_filter.u_taps_0``, ``u_taps_1``
     - clk
     - core_clk
     - ``u_clock_gate.u_icg``
     - ``taps_ce_pin``
   * - ``u_band_filter.u_nco_table``
     - clk
     - core_clk
     - ``u_clock_gate.u_icg``
     - ``nco_ce_pin``
   * - ``u_lo_table.u_lo_table_0``, ``u_lo_table_1``
     - clk
     - core_clk
     - ``u_clock_gate.u_icg``
     - ``macro_ce``
   * - ``u_out_fifo.u_out_fifo_ram``
     - wclk
     - core_clk
     - ``u_write_gate.u_icg``
     - ``write_en``
   * - ``u_out_fifo.u_out_fifo_ram``
     - rclk
     - acq_clk
     - ``u_read_gate.u_icg``
     - ``fetch``

Each gate's enable is the macro's own enable, so gating removes only the edges at
which the macro is disabled. The project's macro models do nothing at such an
edge. The kit's models of the 256x32 SRAM and of the register file make the read
data unknown there, but no logic reads a macro's output later than the cycle
after an enabled edge.

Steps
-----

``make lp-tree`` builds the patched tree in ``build/lp/tree``: release 1.3's tree
with ``rtl.patch`` applied. The layout is built as the grade ``1g25lp``, with the
grade's settings and those of the level (``make GRADE=1g25lp final views``), and
``signoff/alkes_ddc_1g25_lp.toml`` signs it off.
