Release 1.3 ECO
===============

Release 1.3 adds STATUS[4] CLIP and CONFIG[7:4] REVISION (Alkes-DDC interface,
section Clip) to the routed database of the 1.25 GHz grade, layout g3, as a
metal-only change. Every cell of g3 keeps its master and its place, fill included,
and the new logic stands on the grade's spare cells (Alkes-DDC floorplan, section
Spare cells). Only wires and vias on M1 to M5 and V1 to V4 change. The sources of
releases 1.0 and 1.1 stay as released, and release 1.1's patches in ``eco/`` apply
first. Since release 1.7 the grade is laid out from this tree, with release 1.7's
patches inherited from release 1.1's tree, so the metal-only stage below, which
works on layout g3, is outside the build. It and its sign-off configuration run at
commit 5e1ba66.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``model.patch``
     - the reference model's CLIP and REVISION, written from the specification first
   * - ``rtl.patch``
     - the clip flag pair of the output stage and the sticky CLIP of the register
       file, with REVISION in the CONFIG read
   * - ``bench.patch``
     - the clip tests, added to the impulse run, so that the bench keeps its twelve
       runs
   * - ``design.json``
     - the patched design as the sign-off reads it, from ``build/metal/tree``
   * - ``edits.tcl``
     - the edit list: instance, pin and net of every connection that the change
       makes on g3

Steps
-----

``make metal-tree`` builds the patched tree in ``build/metal/tree``: release 1.1's
tree with the three patches applied in the order model, RTL, bench.
``make metal-synth`` synthesizes it at the grade's constraints. ``make
metal-reference`` writes the netlist against which the sign-off proves the change.
It is the grade's synthesis, with the fan-in cones of the four registers whose next
state the patch adds or changes (``u_output_stage.clip_seen``,
``u_output_stage.clip_late``, ``u_regfile.clip_flag`` and
``u_axil_slave.s_axil_rdata[4]``) taken from the synthesis of the patched RTL. The
step stops if any other register's source differs between the trees or if a cone's
input has no driver of the same name. The edit list was not used to make it.

``make metal-final`` applies the edit list to g3's final database with
``flow/metal_eco.tcl`` and writes ``build/metal``. Every net that keeps all of its
pins is held as special wiring during the route, with its own wire set aside, so
the router neither moves nor reroutes it. A tapped net, one that gains a pin, is
held the same way by a branch net of its own, which takes the new pins and ends on
a piece of the tapped net's wiring on M2 to M5. Only the branches, the new nets and
the nets that lose a pin are routed, on M2 to M5. The held wires then go back
unchanged, and each branch is appended to its net. ``make metal-views``,
``make metal-own-checks`` and ``signoff/alkes_ddc_1g25_eco.toml`` follow as for the
other releases.

Edit list
---------

The clip event is formed in cluster 4_5, beside the output stage, from the four
saturation selects that the grade's requantization already computes. Both core
flags hang on the ungated core_clk leaf ``clknet_leaf_226__08604_``, which drives
the FIFO write registers beside them, so the capturing flag sees the same edge as
the launching one. The sticky flag is a ctl_clk register on the ungated leaf
``clknet_leaf_16__08605_`` in cluster 3_6, beside the register file, and cluster
2_6 forms the read data and the clear term.

.. list-table::
   :header-rows: 1
   :widths: 18 10 40 32

   * - Spare
     - Kind
     - Function
     - Output net
   * - ``spare_4_5_nor0``
     - NOR2
     - no saturation of ``pr`` (high or low select)
     - ``clip_re_ok``
   * - ``spare_4_5_oai0``
     - OAI21, B high
     - no saturation of ``pi``
     - ``clip_im_ok``
   * - ``spare_4_5_aoi0``
     - AOI21
     - clip event: a valid output that saturates ``pr`` or ``pi``
     - ``clip_event``
   * - ``spare_4_5_inv0``
     - INV
     - scan enable inverted for the mux
     - ``clip_scan_en_n_0``
   * - ``spare_4_5_mux0``
     - AO22
     - scan mux of the first flag
     - ``clip_seen_d``
   * - ``spare_4_5_flop0``
     - DFF
     - first core flag (``clip_seen``)
     - ``clip_seen_n``
   * - ``spare_5_5_inv0``
     - INV
     - first flag in true polarity
     - ``clip_seen``
   * - ``spare_5_5_inv1``
     - INV
     - scan enable inverted for the mux
     - ``clip_scan_en_n_1``
   * - ``spare_5_5_mux0``
     - AO22
     - scan mux of the second flag
     - ``clip_late_d``
   * - ``spare_5_5_flop0``
     - DFF
     - second core flag (``clip_late``)
     - ``clip_late_n``
   * - ``spare_3_6_nand0``
     - NAND2
     - either core flag set
     - ``clip_set``
   * - ``spare_3_6_inv0``
     - INV
     - neither core flag set
     - ``clip_set_n``
   * - ``spare_3_6_oai0``
     - OAI21, A2 low
     - NAND of a valid register write and WDATA[4]
     - ``clip_clear_term_n``
   * - ``spare_3_6_aoi0``
     - AOI21
     - next CLIP: set, or held and not cleared, and no ctl reset
     - ``clip_flag_next``
   * - ``spare_3_6_inv1``
     - INV
     - scan enable inverted for the mux
     - ``clip_scan_en_n_2``
   * - ``spare_3_6_mux0``
     - AO22
     - scan mux of CLIP
     - ``clip_flag_d``
   * - ``spare_3_6_flop0``
     - DFF
     - CLIP (``clip_flag``)
     - ``clip_flag_n``
   * - ``spare_3_6_nor0``
     - NOR2
     - STATUS addressed and CLIP set
     - ``clip_status_read``
   * - ``spare_2_6_nand0``
     - NAND2
     - STATUS not addressed (index 2)
     - ``clip_status_index_n``
   * - ``spare_2_6_inv0``
     - INV
     - CLIP in true polarity
     - ``clip_flag``
   * - ``spare_2_6_oai0``
     - OAI21
     - CLIP held and not cleared, inverted
     - ``clip_hold_n``
   * - ``spare_2_6_mux0``
     - AO22, B2 high
     - read data bit 4 of the change: CONFIG addressed (REVISION 1) or STATUS with
       CLIP set
     - ``clip_read_bit``
   * - ``spare_2_6_nor0``
     - NOR2
     - neither the grade's bit 4 nor the change's
     - ``clip_read_data_n``
   * - ``spare_2_6_inv1``
     - INV
     - register read data bit 4, into the C1 pin of the read data gate ``_47636_``
     - ``clip_read_data``
   * - ``spare_4_1_buf0``
     - BUF
     - hold delay on the scan input of ``u_band_filter.even_sample[48]``
     - ``scan_hold_0``
   * - ``spare_0_2_buf0``
     - BUF
     - hold delay on the scan input of ``u_input_capture.cap_data[1]``
     - ``scan_hold_1``

Three standing cells have a pin moved: the C1 pin of ``_47636_`` (the AO332 before
``u_axil_slave.s_axil_rdata[4]``) goes from ``_09771_`` to ``clip_read_data``, and
the scan inputs of ``u_out_fifo.write_ptr[6]`` and ``u_table_loader.tab_req`` take
the new flops' outputs. The first core flag takes the scan data of
``u_out_fifo.read_ptr_seen[3]`` on core_clk chain 6, the second follows it, and
CLIP takes that of ``u_regfile.tap_count[4]`` on ctl_clk chain 13. The scan
inputs of ``u_band_filter.even_sample[48]`` and ``u_input_capture.cap_data[1]``
take the spare buffers (Alkes-DDC clocking, section Hold in shift at FF).

Nets
----

Lengths are the router's, from the layout run metal7, the release layout. The edit list taps 17 nets,
each of which keeps all of its wiring and gains one branch.

.. list-table::
   :header-rows: 1

   * - Tapped net
     - Carries
     - New pins
     - Branch (um)
   * - ``_11846_``
     - ``pr`` saturates high
     - ``spare_4_5_nor0/A``
     - 30.61
   * - ``_11842_``
     - ``pr`` saturates low
     - ``spare_4_5_nor0/B``
     - 29.52
   * - ``_11901_``
     - ``pi`` saturates high
     - ``spare_4_5_oai0/A1``
     - 17.33
   * - ``_11906_``
     - ``pi`` saturates low
     - ``spare_4_5_oai0/A2``
     - 18.12
   * - ``_07701_``
     - ``u_output_stage.scaled_valid``, inverted
     - ``spare_4_5_aoi0/B``
     - 1.01
   * - ``net839``
     - scan_en
     - ``spare_4_5_inv0/A``, ``spare_4_5_mux0/A1``
     - 3.32
   * - ``net844``
     - scan_en
     - ``spare_5_5_inv1/A``, ``spare_5_5_mux0/A1``
     - 2.75
   * - ``net871``
     - scan_en
     - ``spare_3_6_inv1/A``, ``spare_3_6_mux0/A1``
     - 2.92
   * - ``clknet_leaf_226__08604_``
     - core_clk leaf
     - ``spare_4_5_flop0/CLK``, ``spare_5_5_flop0/CLK``
     - 19.32
   * - ``clknet_leaf_16__08605_``
     - ctl_clk leaf
     - ``spare_3_6_flop0/CLK``
     - 8.49
   * - ``_09468_``
     - valid register write, with the address's range and alignment
     - ``spare_3_6_oai0/A1``
     - 7.90
   * - ``_08924_``
     - WDATA[4]
     - ``spare_3_6_oai0/B``
     - 6.07
   * - ``_09578_``
     - ctl reset
     - ``spare_3_6_aoi0/B``
     - 6.25
   * - ``_09450_``
     - address bits 5:4 at 0
     - ``spare_2_6_nand0/A``
     - 12.09
   * - ``_09447_``
     - address bits 3:2 at 2
     - ``spare_2_6_nand0/B``
     - 7.75
   * - ``_09587_``
     - address bit 5 at 0
     - ``spare_2_6_mux0/A1``
     - 11.48
   * - ``_09435_``
     - address bits 4:2 at 7
     - ``spare_2_6_mux0/A2``
     - 12.49

Fourteen nets lose a pin and are routed again whole: ``_07390_`` (9.95 um),
``_00121_`` (11.88 um) and ``_09771_`` (15.45 um), whose scan input or C1 pin moved,
``net3335`` (16.21 um) and ``net5970`` (15.88 um) before the two hold buffers, and
the tie nets of the six clusters that the change uses. ``spare_3_6_high`` keeps only
its tie cell and has no wire. The 26 new nets are 0.16 to 61.77 um long; the two
flag nets from the output stage to the register file, ``clip_seen_n`` and
``clip_late_n``, are the longest (60.31 and 61.77 um).

The two other scan inputs that come close in hold at FF (from ``scan_in[3]`` and
``scan_in[6]``) arrive over nets of about 90 um that use M6. A buffer on them would
reroute the whole net and change M6 and V5, which the change keeps, so the first
layout run, metal4, failed the sign-off's frozen layers on exactly those two nets,
and their hold fixes were taken out of the edit list.

The router ends a branch on its pin's access point. In run metal5 that left 18
short pieces of branch wire lying on, or running on along, the tapped nets' own
wires, which the router's check marked as overlaps once the branches were joined.
The layout step now drops such a piece, or cuts it back to the end of the wire it
runs along, before the branch is joined, and then requires the router's check of
the joined wires to find nothing (runs metal6 and metal7, which give the same DEF
and netlist).
