Closure sign-off run (full5)
============================

Run full5 is the whole sign-off command on layout flow8, the flow of commit eb322be
(MAC_UNITS = 2), whose supply grid keeps M8 free of stack pads (run record grid). It
ran from commit 110277d with ``--record`` and renewed the figure record
``runs/signoff.csv``. The project's own checks ran on the same layout from the same
commit.

.. code-block:: none

   PASS  lock, rebuilt, placement, size, grid, structure, design, equiv, lvs,
         crossings, electrical, parasitics, slack, corners, bench, coverage, macros,
         power, ir, rtl, routing, exceptions, constrained, clocks, sdc, gatesim, drc,
         mutants, goals
   PASS  slack        setup/func/SS 0.031919 ns, band_data[39] to u_input_capture.cap_data[39]$_DFF_P_/D
                      hold/func/FF 0.009858 ns, u_core_control.band_enable[0]$_DFF_P_/QN to u_input_capture.sel_data[76]$_DFF_P_/SI
   PASS  ir           drop/VDD 1.5707 % (at most 3), 11 mV at clkbuf_leaf_6_sram_core_clk (101.412, 1.35)
                      drop/VSS 1.6903 % (at most 3), 11.8 mV at u_out_fifo.u_out_fifo_ram.u_macro (115.616, 95.904)
   PASS  mutants      all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
                      control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS  goals        die_area_um2 23233 (at most 23300)
   PASS  drc          note: 20240 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PASS alkes_ddc: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - full3 (flow7)
     - full5 (flow8)
   * - Verdict
     - SIGNOFF OPEN, mutants
     - SIGNOFF PASS
   * - Setup slack, func, SS / TT / FF (ps)
     - +32.5 / +129.7 / +163.3
     - +31.9 / +113.3 / +153.1
   * - Hold slack, func, SS / TT / FF (ps)
     - +30.4 / +18.4 / +8.8
     - +27.7 / +16.4 / +9.9
   * - Hold slack, shift, SS / TT / FF (ps)
     - +30.4 / +18.4 / +8.8
     - +20.8 / +14.3 / +9.9
   * - Worst slew, SS (ns, limit 0.32)
     - 0.227
     - 0.282
   * - Static drop from the bumps, VDD / VSS
     - 1.58% / 1.60%
     - 1.57% / 1.69%
   * - Power on the workload, TT (mW)
     - 69.5
     - 69.4
   * - Cell area (um²), signal wire length (um)
     - 6,938.7, 321,566
     - 6,980.1, 329,977
   * - M8.S.6 / M8.S.8 markers in the windows read
     - 1,384 / 227
     - 0 / 0
   * - Markers in rules that stock blocks break too (rules)
     - 27,433 (17)
     - 20,240 (14)
   * - Mutants caught, all modules / control
     - 25 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - Gate-level runs
     - 22 of 22
     - 24 of 24
   * - Die area against the bound of 23,300 um²
     - 23,233 (not judged)
     - 23,233

The worst setup path at SS is the band input budget. Of the 833 ps, 542 ps lie
outside the block, and the path from the pin crosses a port buffer and the hold
buffers that the 40 ps of outside hold requires, ahead of a capture register whose
clock arrives near the mean. The worst hold path at FF is a scan link between two
core registers, which hold repair keeps a few picoseconds positive.

Own checks on layout flow8
--------------------------

``make check-floorplan check-targets check-paths check-regfile-view check-scan
check-xprop check-mac-units check-model`` passed, and the fault cases of the model,
path and register file view checks failed as they should. Utilization 52.0%, SLVT
share 10.4%, hold-buffer area 3.6% (2,933 cells), insertion core/ctl/acq 297.2 /
286.2 / 163.0 ps at SS, scan_clk branches 306.3 / 257.3 / 230.8 ps, core-to-ctl
offset -5.3 ps, table offsets -43.5 / -43.3 / -41.6 ps against -40, skew at most
24.3 ps, 16 scan chains shifted, no control output unknown after reset, the impulse
run at MAC_UNITS = 3, and 4,440 model port arcs within their budgets.

Worst path of each group (``make check-paths``), setup at SS and hold at FF, slack in
ps. The check reads the flow's own extraction (``build/flow/6_final.spef``) and takes
the port budgets from the mean clock arrival, so its figures differ from the
sign-off's by a few picoseconds.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst setup at SS: start, end
     - Slack (ps)
     - Worst hold at FF: start, end
     - Slack (ps)
   * - band input to capture
     - ``band_data[158]`` to ``u_input_capture.cap_data[158]/D``
     - 32.3
     - ``band_data[140]`` to ``u_input_capture.cap_data[140]/D``
     - 61.0
   * - capture through band select to the multipliers
     - ``u_mixer.sample[36]/QN`` to ``u_mixer.sine_high[3][20]/D``
     - 34.8
     - ``u_input_capture.cap_data[22]/QN`` to ``u_input_capture.sel_data[22]/D``
     - 20.0
   * - LO table read to operand
     - ``u_lo_table.u_lo_table_0.u_macro/rd_out[159]`` to ``u_lo_table.lo_operand[159]/D``
     - 269.0
     - ``u_lo_table.u_lo_table_0.u_macro/rd_out[107]`` to ``u_lo_table.lo_previous[107]/D``
     - 167.4
   * - integrator loops
     - ``u_cic_0.integrator1_i[5]/QN`` to ``u_cic_0.integrator1_i[27]/D``
     - 54.4
     - ``u_cic_1.integrator1_q[45]/QN`` to ``u_cic_1.integrator2_q[45]/D``
     - 35.3
   * - MAC accumulator loops
     - ``g_unit[1].u_mac.acc_re[9]/QN`` to ``g_unit[1].u_mac.acc_re[31]/D``
     - 95.6
     - ``g_unit[1].u_mac.acc_re[0]/QN`` to ``g_unit[1].u_mac.acc_re[0]/D``
     - 50.8
   * - MAC operand to product
     - ``g_unit[1].u_mac.operand_b_im[4]/QN`` to ``g_unit[1].u_mac.product_ri[23]/D``
     - 32.0
     - ``g_unit[0].u_mac.operand_b_re[0]/QN`` to ``g_unit[0].u_mac.product_ir[0]/D``
     - 36.8
   * - NCO table read
     - ``u_nco_table.u_macro/rd_out[2]`` to ``g_nco[1].u_nco.entry_cos[2]/D``
     - 533.1
     - ``u_nco_table.u_macro/rd_out[24]`` to ``g_nco[0].u_nco.entry_sin[8]/D``
     - 147.9
   * - tap table reads
     - ``u_taps_1.u_macro/rd_out[20]`` to ``g_operand[1].taps_held[20]/D``
     - 507.0
     - ``u_taps_0.u_macro/rd_out[16]`` to ``g_operand[0].taps_held[16]/D``
     - 159.5
   * - history reads
     - ``u_history_1.u_macro/rd_out[50]`` to ``g_operand[1].sample_held[50]/D``
     - 482.8
     - ``u_history_1.u_macro/rd_out[2]`` to ``g_operand[1].sample_held[2]/D``
     - 154.4
   * - ctl to core
     - ``u_axil_slave.cmd_addr[12]/QN`` to ``u_taps_0.u_macro/addr_in[3]``
     - 131.4
     - ``u_table_loader.g_lane[4].staged[28]/QN`` to ``u_lo_table.u_lo_table_1.u_macro/wd_in[156]``
     - 36.5
   * - core to ctl
     - ``tab_ack/QN`` to ``u_axil_slave.s_axil_bvalid/D``
     - 191.5
     - ``u_out_fifo.overflow/QN`` to ``u_regfile.overflow_flag/D``
     - 33.7
   * - FIFO read to stream registers
     - ``u_out_fifo.u_out_fifo_ram.u_macro/rdata_out[63]`` to ``u_out_fifo.m_axis_tdata[63]/D``
     - 940.6
     - ``u_out_fifo.u_out_fifo_ram.u_macro/rdata_out[31]`` to ``u_out_fifo.m_axis_tdata[31]/D``
     - 172.9
   * - band enables to pins
     - ``u_core_control.band_enable[0]/QN`` to ``band_enable[0]``
     - 33.9
     - ``u_core_control.band_enable[2]/QN`` to ``band_enable[2]``
     - 22.8
   * - scan shift
     - ``g_unit[0].u_mac.acc_re[37]/QN`` to ``scan_out[10]``
     - 4571.0
     - ``u_core_control.band_enable[0]/QN`` to ``u_input_capture.sel_data[76]/SI``
     - 10.1
   * - worst of all paths, func
     - ``u_comb4_1.term_i[4][0]/QN`` to ``u_comb4_1.partial_i[1][18]/D``
     - 25.6
     - ``u_core_control.band_enable[0]/QN`` to ``u_input_capture.sel_data[76]/SI``
     - 10.1

The worst setup path of the check, 25.6 ps, lies in the parallel-input comb
(``u_comb4_1.term_i[4][0]`` to ``partial_i[1][18]``), whose adder chain fills the
period. With the sign-off's own extraction that path has more than the 31.9 ps of
the band input. Among the groups the band
input, band select and MAC product paths are the tightest, the first limited by the
port budget and its buffers and the others by their logic depth, while the macro
reads and the FIFO read keep hundreds of picoseconds.

The band_enable output reads 33.9 ps in this check and 55.4 ps in the sign-off
(output_setup/func/SS). On flow7 the check gave 21.6 ps with the flow's extraction
and 24.0 ps with the sign-off's, so a few picoseconds come from the parasitics, and
the reference register of the budget agreed within 0.3 ps. The rest of the gap was
not explained. The check is the stricter of the two, and it is listed as a weakness.

Reset assertion settling at SS: core 267.1 ps (to ``u_core_control.swap_stage[0]``),
ctl 960.4 ps, acq 741.3 ps, against 672.3, 1,508.2 and 1,087.8 ps for a second
resolving register (Alkes-DDC clocking, section Resets and crossings).

Register file view: the router's check of flow8 gives one M4 spacing marker with the
kit's view of fakeregfile_128x64 and none with the flow's copy (run record
regfile_view gives the two of flow7).

Not checked
-----------

The DRC deck ran on 52 of the die's 260 windows, and the rules that stock blocks also
break are not judged. The final netlist is proved equal to the RTL with scan_en and
scan_mode at 0. The SRAM models are typical only, so the macro paths, power and drop
are estimates. Survivors 8, 15 and 16 (all modules) and 91 and 103 (control) remain,
as the run record of the mutant survivors gives.
