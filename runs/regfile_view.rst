Register file view against the routed layout (regfile_view)
===========================================================

The FIFO RAM (``u_out_fifo.u_out_fifo_ram.u_macro``, fakeregfile_128x64) is read by
the flow through a run-time copy of the kit's LEF whose M4 supply stripes start at
x = 0.096 um instead of 0.048 um (``KIT_COPIES`` in the Makefile). The stripes are
96 nm wide, and the M4 spacing table of the technology LEF asks 72 nm between metal
wider than 25 nm and any other M4 shape. The kit's stripes start 24 nm east of the
signal pins, which end at x = 0.024 um. The layout was routed and checked against the
copy, so its own router check cannot show what the copy hides.

This run measures it. The router's check was run on the routed layout of run flow7
(``build/flow/6_final.def``, commit efb7af3) in a session that read the technology
and cell LEFs, the kit's SRAM LEFs and, in turn, the kit's own view of the register
file and the flow's copy. The check routes nothing. It is repeated by
``make check-regfile-view`` (``scripts/check_regfile_view.tcl``), which writes
``build/checks/regfile_view_kit.rpt`` and ``regfile_view_copy.rpt``.

.. code-block:: none

   u_out_fifo.u_out_fifo_ram.u_macro at (111.412 79.344) to (119.772 112.944) um, R0
   markers: 2
   Metal Spacing    M4   (111.3950 98.1600) to (111.4600 98.1840)  VDD, _09241_; ... _09241_ to u_out_fifo.u_out_fifo_ram.u_macro/wdata_in[60]
   Metal Spacing    M4   (111.3950 100.8240) to (111.4600 100.8480)  VSS, _08445_; ... _08445_ to u_out_fifo.u_out_fifo_ram.u_macro/rdata_out[43]
   regfile view kit: 2 markers, no limit
   ...
   markers: 0
   regfile view copy: PASS, 0 markers, at most 0 allowed

.. list-table::
   :header-rows: 1

   * - View of fakeregfile_128x64
     - Stripes start at (um)
     - Router markers
     - Kind and place
   * - kit's LEF
     - 0.048
     - 2
     - M4 spacing, at the west edge of the FIFO RAM, between the VDD stripe and the
       net of ``wdata_in[60]`` (y 98.16 um) and between the VSS stripe and the net of
       ``rdata_out[43]`` (y 100.82 um)
   * - flow's copy
     - 0.096
     - 0
     -

Both markers lie at the macro's pin edge, and the rest of the layout is clean in
either session. Each net comes down from M5 through a via at x = 111.372 um, 40 nm
west of the macro's edge, and runs on M4 to its pin. The via's M4 pad ends at
x = 111.395 um on the row of a supply stripe (beside it for ``rdata_out[43]``), and
the kit's stripe ends at 111.460 um: 65 nm, where the table asks 72 nm beside a wide
stripe. With the copy the stripes start at 111.508 um, 113 nm from the pads, so the
flow's check is clean. Against the kit's view, two of the register file's 210 signal
pins would need their vias 7 nm further west or on another row.

What this leaves unchecked: the register file has no layout in the kit. The GDS
merge draws its cell from the shapes of the view that the layout reads, so the
sign-off's DRC deck sees the copy's stripes, and this router check against the
kit's LEF is the only check of that edge against the kit's view. (An earlier
version of this record said that the merged GDS holds no stripes, which is
wrong.) The router checks its own rules from
the technology LEF, not the deck. Whether the macro's real layout has the stripes
where the kit's view puts them is not known here.
