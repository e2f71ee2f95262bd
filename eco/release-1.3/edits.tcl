# Edit list of release 1.3 on layout g3: instance, pin and net. The new logic
# stands on spares of the grade; a standing cell only has a pin moved. A net
# that g3 lacks is made; a net that g3 has is tapped where it keeps every pin
# it had, and rerouted where it loses one. The last group puts a spare buffer
# into the scan input of the two scan paths with the least hold at FF. The
# next two (scan_in[3] and scan_in[6]) come over long nets that use M6, which
# a reroute of the whole net would change, so they keep their hold.
# Alkes-DDC floorplan, section Spare cells, gives the clusters, and Release
# 1.3 ECO, section Edit list, each cell's function.

set metal_edits {
  spare_4_5_nor0  A   _11846_
  spare_4_5_nor0  B   _11842_
  spare_4_5_nor0  Y   clip_re_ok
  spare_4_5_oai0  A1  _11901_
  spare_4_5_oai0  A2  _11906_
  spare_4_5_oai0  Y   clip_im_ok
  spare_4_5_aoi0  A1  clip_re_ok
  spare_4_5_aoi0  A2  clip_im_ok
  spare_4_5_aoi0  B   _07701_
  spare_4_5_aoi0  Y   clip_event
  spare_4_5_inv0  A   net839
  spare_4_5_inv0  Y   clip_scan_en_n_0
  spare_4_5_mux0  A1  net839
  spare_4_5_mux0  A2  _07390_
  spare_4_5_mux0  B1  clip_scan_en_n_0
  spare_4_5_mux0  B2  clip_event
  spare_4_5_mux0  Y   clip_seen_d
  spare_4_5_flop0 D   clip_seen_d
  spare_4_5_flop0 CLK clknet_leaf_226__08604_
  spare_4_5_flop0 QN  clip_seen_n

  spare_5_5_inv0  A   clip_seen_n
  spare_5_5_inv0  Y   clip_seen
  spare_5_5_inv1  A   net844
  spare_5_5_inv1  Y   clip_scan_en_n_1
  spare_5_5_mux0  A1  net844
  spare_5_5_mux0  A2  clip_seen_n
  spare_5_5_mux0  B1  clip_scan_en_n_1
  spare_5_5_mux0  B2  clip_seen
  spare_5_5_mux0  Y   clip_late_d
  spare_5_5_flop0 D   clip_late_d
  spare_5_5_flop0 CLK clknet_leaf_226__08604_
  spare_5_5_flop0 QN  clip_late_n
  {u_out_fifo.write_ptr[6]$_DFFE_PP_} SI clip_late_n

  spare_3_6_nand0 A   clip_seen_n
  spare_3_6_nand0 B   clip_late_n
  spare_3_6_nand0 Y   clip_set
  spare_3_6_inv0  A   clip_set
  spare_3_6_inv0  Y   clip_set_n
  spare_3_6_oai0  A1  _09468_
  spare_3_6_oai0  B   _08924_
  spare_3_6_oai0  Y   clip_clear_term_n
  spare_3_6_aoi0  A1  clip_set_n
  spare_3_6_aoi0  A2  clip_hold_n
  spare_3_6_aoi0  B   _09578_
  spare_3_6_aoi0  Y   clip_flag_next
  spare_3_6_inv1  A   net871
  spare_3_6_inv1  Y   clip_scan_en_n_2
  spare_3_6_mux0  A1  net871
  spare_3_6_mux0  A2  _00121_
  spare_3_6_mux0  B1  clip_scan_en_n_2
  spare_3_6_mux0  B2  clip_flag_next
  spare_3_6_mux0  Y   clip_flag_d
  spare_3_6_flop0 D   clip_flag_d
  spare_3_6_flop0 CLK clknet_leaf_16__08605_
  spare_3_6_flop0 QN  clip_flag_n
  {u_table_loader.tab_req$_DFFE_PP_} SI clip_flag_n
  spare_3_6_nor0  A   clip_status_index_n
  spare_3_6_nor0  B   clip_flag_n
  spare_3_6_nor0  Y   clip_status_read

  spare_2_6_nand0 A   _09450_
  spare_2_6_nand0 B   _09447_
  spare_2_6_nand0 Y   clip_status_index_n
  spare_2_6_inv0  A   clip_flag_n
  spare_2_6_inv0  Y   clip_flag
  spare_2_6_oai0  A1  clip_clear_term_n
  spare_2_6_oai0  A2  clip_status_index_n
  spare_2_6_oai0  B   clip_flag
  spare_2_6_oai0  Y   clip_hold_n
  spare_2_6_mux0  A1  _09587_
  spare_2_6_mux0  A2  _09435_
  spare_2_6_mux0  B1  clip_status_read
  spare_2_6_mux0  B2  spare_2_6_high
  spare_2_6_mux0  Y   clip_read_bit
  spare_2_6_nor0  A   _09771_
  spare_2_6_nor0  B   clip_read_bit
  spare_2_6_nor0  Y   clip_read_data_n
  spare_2_6_inv1  A   clip_read_data_n
  spare_2_6_inv1  Y   clip_read_data
  _47636_         C1  clip_read_data

  spare_4_1_buf0  A   net3335
  spare_4_1_buf0  Y   scan_hold_0
  {u_band_filter.even_sample[48]$_DFF_P_} SI scan_hold_0
  spare_0_2_buf0  A   net5970
  spare_0_2_buf0  Y   scan_hold_1
  {u_input_capture.cap_data[1]$_DFF_P_} SI scan_hold_1
}
