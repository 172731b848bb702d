VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2170080 1670760 ) ;
ROW ROW_1 CoreSite 0 0 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 1404480 896600 N DO 100 BY 1 STEP 480 0 ;
TRACKS X 480 DO 4520 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 3977 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 4520 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 3977 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 4520 STEP 480 LAYER Metal3 ;
TRACKS Y 480 DO 3480 STEP 480 LAYER Metal3 ;
TRACKS X 480 DO 4520 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 3977 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 4520 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 3977 STEP 420 LAYER Metal5 ;
COMPONENTS 14 ;
    - u_fifo_cpu_rd.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 560160 0 ) FS ;
    - u_fifo_cpu_wr.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 560160 336990 ) N ;
    - u_fifo_dsp_rd.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 560160 557000 ) N ;
    - u_fifo_dsp_wr.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 560160 893990 ) N ;
    - u_fifo_mot_rd.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 560160 1114000 ) FS ;
    - u_fifo_mot_wr.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 560160 1450990 ) N ;
    - u_frame_buffer_0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1404480 550610 ) FS ;
    - u_frame_buffer_1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1404480 900380 ) N ;
    - u_capture_cpu.first_reg sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N + REGION west_cpu ;
    - u_frame_out.second_reg sg13g2_sdfrbpq_1 + PLACED ( 4800 0 ) N + REGION west_cpu ;
    - u_regs.plain_reg sg13g2_dfrbpq_1 + PLACED ( 1500000 3780 ) N ;
    - spare_packer_0_inv_1_0 sg13g2_inv_1 + PLACED ( 1504800 3780 ) N ;
    - u_prefetch_cpu_rd.pending_words\[0\]_reg sg13g2_sdfrbpq_1 + PLACED ( 1500000 200000 ) N ;
    - u_prefetch_cpu_rd.pending_words\[9\]_reg sg13g2_sdfrbpq_1 + PLACED ( 1700000 500000 ) N ;
END COMPONENTS
PINS 20 ;
    - snp_cpu_arvalid + NET snp_cpu_arvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2169720 262000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 835000 ) N ;
    - clk_mac + NET clk_mac + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2169720 835000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1500000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1510080 360 ) N ;
END PINS
REGIONS 1 ;
    - west_cpu ( 0 0 ) ( 24000 3780 ) + TYPE FENCE ;
END REGIONS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( u_capture_cpu.first_reg CLK ) ( u_regs.plain_reg CLK ) + USE SIGNAL ;
    - clk_mac ( PIN clk_mac ) ( u_frame_out.second_reg CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_capture_cpu.first_reg SCD ) + USE SIGNAL ;
    - chain_link ( u_capture_cpu.first_reg Q ) ( u_frame_out.second_reg SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_frame_out.second_reg Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - snp_cpu_arvalid ( PIN snp_cpu_arvalid ) ( u_capture_cpu.first_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
