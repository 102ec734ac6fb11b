VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mci_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3460000 3460000 ) ;
ROW ROW_0_1 CoreSite 380160 362880 N DO 312 BY 1 STEP 480 0 ;
ROW ROW_723_1 CoreSite 380160 3095820 FS DO 312 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 380160 721980 FS DO 5624 BY 1 STEP 480 0 ;
COMPONENTS 90 ;
    - u_core.u_datapath.u_next_ram_0.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 550160 362880 ) FS ;
    - u_core.u_datapath.u_next_ram_1.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 550160 919340 ) N ;
    - u_core.u_datapath.u_next_ram_2.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1422640 362880 ) FS ;
    - u_core.u_datapath.u_next_ram_3.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1422640 919340 ) N ;
    - u_core.u_datapath.u_next_ram_4.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2295120 362880 ) FS ;
    - u_core.u_datapath.u_next_ram_5.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2295120 919340 ) N ;
    - u_core.u_datapath.u_prev_ram_0.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 550160 2763140 ) N ;
    - u_core.u_datapath.u_prev_ram_1.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 550160 2206680 ) FS ;
    - u_core.u_datapath.u_prev_ram_2.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1422640 2763140 ) N ;
    - u_core.u_datapath.u_prev_ram_3.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1422640 2206680 ) N ;
    - u_core.u_datapath.u_prev_ram_4.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2295120 2763140 ) N ;
    - u_core.u_datapath.u_prev_ram_5.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2295120 2206680 ) FS ;
    - u_core.u_datapath.u_vec_ram_0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 590160 1761240 ) N ;
    - u_core.u_datapath.u_vec_ram_1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 590160 1582460 ) FS ;
    - u_pad_clk_core.u_cell sg13g2_IOPadIn + FIXED ( 1821000 3140000 ) FS ;
    - u_pad_clk_spi.u_cell sg13g2_IOPadIn + FIXED ( 1294000 3140000 ) FS ;
    - u_pad_clk_vid_in.u_cell sg13g2_IOPadIn + FIXED ( 140000 1909000 ) FW ;
    - u_pad_clk_vid_out.u_cell sg13g2_IOPadOut30mA + FIXED ( 3140000 1643000 ) W ;
    - u_pad_iovdd_e0.u_cell sg13g2_IOPadIOVdd + FIXED ( 3140000 2592000 ) W ;
    - u_pad_iovdd_e1.u_cell sg13g2_IOPadIOVdd + FIXED ( 3140000 789000 ) W ;
    - u_pad_iovdd_n0.u_cell sg13g2_IOPadIOVdd + FIXED ( 2612000 3140000 ) FS ;
    - u_pad_iovdd_s0.u_cell sg13g2_IOPadIOVdd + FIXED ( 1593000 140000 ) N ;
    - u_pad_iovdd_w0.u_cell sg13g2_IOPadIOVdd + FIXED ( 140000 1382000 ) FW ;
    - u_pad_iovss_e0.u_cell sg13g2_IOPadIOVss + FIXED ( 3140000 2409000 ) W ;
    - u_pad_iovss_e1.u_cell sg13g2_IOPadIOVss + FIXED ( 3140000 972000 ) W ;
    - u_pad_iovss_n0.u_cell sg13g2_IOPadIOVss + FIXED ( 2876000 3140000 ) FS ;
    - u_pad_iovss_s0.u_cell sg13g2_IOPadIOVss + FIXED ( 1786000 140000 ) N ;
    - u_pad_iovss_w0.u_cell sg13g2_IOPadIOVss + FIXED ( 140000 1294000 ) FW ;
    - u_pad_rst_n.u_cell sg13g2_IOPadIn + FIXED ( 2349000 3140000 ) FS ;
    - u_pad_scan_en.u_cell sg13g2_IOPadIn + FIXED ( 2173000 140000 ) N ;
    - u_pad_scan_in_0.u_cell sg13g2_IOPadIn + FIXED ( 1013000 140000 ) N ;
    - u_pad_scan_in_1.u_cell sg13g2_IOPadIn + FIXED ( 820000 140000 ) N ;
    - u_pad_scan_in_2.u_cell sg13g2_IOPadIn + FIXED ( 626000 140000 ) N ;
    - u_pad_scan_in_3.u_cell sg13g2_IOPadIn + FIXED ( 433000 140000 ) N ;
    - u_pad_scan_out_0.u_cell sg13g2_IOPadOut30mA + FIXED ( 2946000 140000 ) N ;
    - u_pad_scan_out_1.u_cell sg13g2_IOPadOut30mA + FIXED ( 2753000 140000 ) N ;
    - u_pad_scan_out_2.u_cell sg13g2_IOPadOut30mA + FIXED ( 2560000 140000 ) N ;
    - u_pad_scan_out_3.u_cell sg13g2_IOPadOut30mA + FIXED ( 2366000 140000 ) N ;
    - u_pad_spi_cs_n.u_cell sg13g2_IOPadIn + FIXED ( 1030000 3140000 ) FS ;
    - u_pad_spi_miso.u_cell sg13g2_IOPadOut30mA + FIXED ( 503000 3140000 ) FS ;
    - u_pad_spi_mosi.u_cell sg13g2_IOPadIn + FIXED ( 767000 3140000 ) FS ;
    - u_pad_test_mode.u_cell sg13g2_IOPadIn + FIXED ( 1206000 140000 ) N ;
    - u_pad_vdd_e0.u_cell sg13g2_IOPadVdd + FIXED ( 3140000 2957000 ) W ;
    - u_pad_vdd_e1.u_cell sg13g2_IOPadVdd + FIXED ( 3140000 423000 ) W ;
    - u_pad_vdd_n0.u_cell sg13g2_IOPadVdd + FIXED ( 1558000 3140000 ) FS ;
    - u_pad_vdd_s0.u_cell sg13g2_IOPadVdd + FIXED ( 1400000 140000 ) N ;
    - u_pad_vdd_w0.u_cell sg13g2_IOPadVdd + FIXED ( 140000 2085000 ) FW ;
    - u_pad_vin_next_0.u_cell sg13g2_IOPadIn + FIXED ( 140000 415000 ) FW ;
    - u_pad_vin_next_1.u_cell sg13g2_IOPadIn + FIXED ( 140000 503000 ) FW ;
    - u_pad_vin_next_2.u_cell sg13g2_IOPadIn + FIXED ( 140000 591000 ) FW ;
    - u_pad_vin_next_3.u_cell sg13g2_IOPadIn + FIXED ( 140000 679000 ) FW ;
    - u_pad_vin_next_4.u_cell sg13g2_IOPadIn + FIXED ( 140000 767000 ) FW ;
    - u_pad_vin_next_5.u_cell sg13g2_IOPadIn + FIXED ( 140000 855000 ) FW ;
    - u_pad_vin_next_6.u_cell sg13g2_IOPadIn + FIXED ( 140000 943000 ) FW ;
    - u_pad_vin_next_7.u_cell sg13g2_IOPadIn + FIXED ( 140000 1030000 ) FW ;
    - u_pad_vin_next_8.u_cell sg13g2_IOPadIn + FIXED ( 140000 1118000 ) FW ;
    - u_pad_vin_next_9.u_cell sg13g2_IOPadIn + FIXED ( 140000 1206000 ) FW ;
    - u_pad_vin_next_ctl.u_cell sg13g2_IOPadIn + FIXED ( 140000 327000 ) FW ;
    - u_pad_vin_prev_0.u_cell sg13g2_IOPadIn + FIXED ( 140000 2261000 ) FW ;
    - u_pad_vin_prev_1.u_cell sg13g2_IOPadIn + FIXED ( 140000 2349000 ) FW ;
    - u_pad_vin_prev_2.u_cell sg13g2_IOPadIn + FIXED ( 140000 2436000 ) FW ;
    - u_pad_vin_prev_3.u_cell sg13g2_IOPadIn + FIXED ( 140000 2524000 ) FW ;
    - u_pad_vin_prev_4.u_cell sg13g2_IOPadIn + FIXED ( 140000 2612000 ) FW ;
    - u_pad_vin_prev_5.u_cell sg13g2_IOPadIn + FIXED ( 140000 2700000 ) FW ;
    - u_pad_vin_prev_6.u_cell sg13g2_IOPadIn + FIXED ( 140000 2788000 ) FW ;
    - u_pad_vin_prev_7.u_cell sg13g2_IOPadIn + FIXED ( 140000 2876000 ) FW ;
    - u_pad_vin_prev_8.u_cell sg13g2_IOPadIn + FIXED ( 140000 2964000 ) FW ;
    - u_pad_vin_prev_9.u_cell sg13g2_IOPadIn + FIXED ( 140000 3052000 ) FW ;
    - u_pad_vin_prev_ctl.u_cell sg13g2_IOPadIn + FIXED ( 140000 2173000 ) FW ;
    - u_pad_vin_vec_0.u_cell sg13g2_IOPadIn + FIXED ( 140000 1558000 ) FW ;
    - u_pad_vin_vec_1.u_cell sg13g2_IOPadIn + FIXED ( 140000 1646000 ) FW ;
    - u_pad_vin_vec_2.u_cell sg13g2_IOPadIn + FIXED ( 140000 1733000 ) FW ;
    - u_pad_vin_vec_3.u_cell sg13g2_IOPadIn + FIXED ( 140000 1821000 ) FW ;
    - u_pad_vin_vec_ctl.u_cell sg13g2_IOPadIn + FIXED ( 140000 1470000 ) FW ;
    - u_pad_vout_ctl.u_cell sg13g2_IOPadOut30mA + FIXED ( 3140000 2211000 ) W ;
    - u_pad_vout_data_0.u_cell sg13g2_IOPadOut30mA + FIXED ( 3140000 1170000 ) W ;
    - u_pad_vout_data_1.u_cell sg13g2_IOPadOut30mA + FIXED ( 3140000 1265000 ) W ;
    - u_pad_vout_data_2.u_cell sg13g2_IOPadOut30mA + FIXED ( 3140000 1359000 ) W ;
    - u_pad_vout_data_3.u_cell sg13g2_IOPadOut30mA + FIXED ( 3140000 1454000 ) W ;
    - u_pad_vout_data_4.u_cell sg13g2_IOPadOut30mA + FIXED ( 3140000 1549000 ) W ;
    - u_pad_vout_data_5.u_cell sg13g2_IOPadOut30mA + FIXED ( 3140000 1738000 ) W ;
    - u_pad_vout_data_6.u_cell sg13g2_IOPadOut30mA + FIXED ( 3140000 1833000 ) W ;
    - u_pad_vout_data_7.u_cell sg13g2_IOPadOut30mA + FIXED ( 3140000 1927000 ) W ;
    - u_pad_vout_data_8.u_cell sg13g2_IOPadOut30mA + FIXED ( 3140000 2022000 ) W ;
    - u_pad_vout_data_9.u_cell sg13g2_IOPadOut30mA + FIXED ( 3140000 2117000 ) W ;
    - u_pad_vss_e0.u_cell sg13g2_IOPadVss + FIXED ( 3140000 2774000 ) W ;
    - u_pad_vss_e1.u_cell sg13g2_IOPadVss + FIXED ( 3140000 606000 ) W ;
    - u_pad_vss_n0.u_cell sg13g2_IOPadVss + FIXED ( 2085000 3140000 ) FS ;
    - u_pad_vss_s0.u_cell sg13g2_IOPadVss + FIXED ( 1979000 140000 ) N ;
    - u_pad_vss_w0.u_cell sg13g2_IOPadVss + FIXED ( 140000 1997000 ) FW ;
END COMPONENTS
BLOCKAGES 13 ;
    - PLACEMENT RECT ( 530160 342880 ) ( 1354640 719340 ) ;
    - PLACEMENT RECT ( 530160 899340 ) ( 1354640 1275800 ) ;
    - PLACEMENT RECT ( 530160 2186680 ) ( 1354640 2563140 ) ;
    - PLACEMENT RECT ( 530160 2743140 ) ( 1354640 3119600 ) ;
    - PLACEMENT RECT ( 570160 1562460 ) ( 1026800 1721240 ) ;
    - PLACEMENT RECT ( 570160 1741240 ) ( 1026800 1900020 ) ;
    - PLACEMENT RECT ( 1402640 342880 ) ( 2227120 719340 ) ;
    - PLACEMENT RECT ( 1402640 899340 ) ( 2227120 1275800 ) ;
    - PLACEMENT RECT ( 1402640 2186680 ) ( 2227120 2563140 ) ;
    - PLACEMENT RECT ( 1402640 2743140 ) ( 2227120 3119600 ) ;
    - PLACEMENT RECT ( 2275120 899340 ) ( 3099600 1275800 ) ;
    - PLACEMENT RECT ( 2275120 2186680 ) ( 3099600 2563140 ) ;
    - PLACEMENT RECT ( 2275120 2743140 ) ( 3099600 3119600 ) ;
END BLOCKAGES
END DESIGN
