# Hand-written bad layout for the floorplan check: tap bank 0 turned 90 degrees and m_axis_tready on the north edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ncic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1265000 ) ;

ROW ROW_0 CoreSite 20000 20000 N DO 4083 BY 1 STEP 480 0 ;
ROW ROW_323 CoreSite 20000 1240940 FS DO 4083 BY 1 STEP 480 0 ;

COMPONENTS 15 ;
- u_window_buffers/u_serving0/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 20000 20000 ) FS ;
- u_window_buffers/u_serving1/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 804480 20000 ) FS ;
- u_window_buffers/u_serving2/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 20000 600000 ) N ;
- u_equalized/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + PLACED ( 1100000 600000 ) FS ;
- u_regenerated/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + PLACED ( 1516640 600000 ) FS ;
- u_tap_store/u_bank0/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 20000 1125940 ) N ;
- u_tap_store/u_bank1/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 1861060 460240 ) W ;
- chain0 sg13g2_sdfrbpq_1 + PLACED ( 300000 400000 ) N ;
- chain1 sg13g2_sdfrbpq_1 + PLACED ( 400000 400000 ) N ;
- chain2 sg13g2_sdfrbpq_1 + PLACED ( 500000 400000 ) N ;
- chain3 sg13g2_sdfrbpq_1 + PLACED ( 600000 400000 ) N ;
- chain4 sg13g2_sdfrbpq_1 + PLACED ( 700000 400000 ) N ;
- chain5 sg13g2_sdfrbpq_1 + PLACED ( 800000 400000 ) N ;
- chain6 sg13g2_sdfrbpq_1 + PLACED ( 100000 450000 ) N ;
- chain7 sg13g2_sdfrbpq_1 + PLACED ( 100000 500000 ) N ;
END COMPONENTS

PINS 27 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER Metal2 ( -150 -600 ) ( 150 0 ) + PLACED ( 1000000 1265000 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -150 -600 ) ( 150 0 ) + PLACED ( 1010000 1265000 ) N ;
- taps_valid + NET taps_valid + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -150 -600 ) ( 150 0 ) + PLACED ( 990000 1265000 ) N ;
- m_axis_tready + NET m_axis_tready + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -150 -600 ) ( 150 0 ) + PLACED ( 1100000 1265000 ) N ;
- m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -600 -150 ) ( 0 150 ) + PLACED ( 2000000 400000 ) N ;
- fe_clk + NET fe_clk + DIRECTION INPUT + USE CLOCK + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 450000 ) N ;
- s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 460000 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 500000 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 510000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 300000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 310000 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 320000 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 330000 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 340000 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 350000 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 360000 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 370000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 380000 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 390000 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 400000 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 410000 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 420000 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 430000 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 440000 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( 0 -150 ) ( 600 150 ) + PLACED ( 0 520000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 900000 1200000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 950000 1200000 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( * VDD ) + ROUTED TopMetal1 2000 + SHAPE STRIPE ( 900000 20000 ) ( 900000 1244720 ) + USE POWER ;
- VSS ( * VSS ) + ROUTED TopMetal1 2000 + SHAPE STRIPE ( 950000 20000 ) ( 950000 1244720 ) + USE GROUND ;
END SPECIALNETS

NETS 25 ;
- clk ( PIN clk ) ( chain0 CLK ) ( chain1 CLK ) ( chain2 CLK ) ( chain3 CLK ) ( chain4 CLK ) ( chain5 CLK ) + USE CLOCK ;
- fe_clk ( PIN fe_clk ) ( chain6 CLK ) + USE CLOCK ;
- ring_clk ( PIN ring_clk ) ( chain7 CLK ) + USE CLOCK ;
- rst_n ( PIN rst_n ) ;
- taps_valid ( PIN taps_valid ) ;
- m_axis_tready ( PIN m_axis_tready ) ;
- m_axis_tvalid ( PIN m_axis_tvalid ) ;
- s_axis_tvalid ( PIN s_axis_tvalid ) ;
- ring_in_valid ( PIN ring_in_valid ) ;
- scan_in[0] ( PIN scan_in[0] ) ( chain0 SCD ) ;
- scan_in[1] ( PIN scan_in[1] ) ( chain1 SCD ) ;
- scan_in[2] ( PIN scan_in[2] ) ( chain2 SCD ) ;
- scan_in[3] ( PIN scan_in[3] ) ( chain3 SCD ) ;
- scan_in[4] ( PIN scan_in[4] ) ( chain4 SCD ) ;
- scan_in[5] ( PIN scan_in[5] ) ( chain5 SCD ) ;
- scan_in[6] ( PIN scan_in[6] ) ( chain6 SCD ) ;
- scan_in[7] ( PIN scan_in[7] ) ( chain7 SCD ) ;
- scan_out[0] ( PIN scan_out[0] ) ( chain0 Q ) ;
- scan_out[1] ( PIN scan_out[1] ) ( chain1 Q ) ;
- scan_out[2] ( PIN scan_out[2] ) ( chain2 Q ) ;
- scan_out[3] ( PIN scan_out[3] ) ( chain3 Q ) ;
- scan_out[4] ( PIN scan_out[4] ) ( chain4 Q ) ;
- scan_out[5] ( PIN scan_out[5] ) ( chain5 Q ) ;
- scan_out[6] ( PIN scan_out[6] ) ( chain6 Q ) ;
- scan_out[7] ( PIN scan_out[7] ) ( chain7 Q ) ;
END NETS

END DESIGN
