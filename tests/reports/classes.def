VERSION 5.8 ;
DESIGN btu ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 7 ;
    - clkbuf_0_clk_core sg13g2_buf_8 + PLACED ( 0 0 ) N ;
    - hold12 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - wire3 sg13g2_buf_8 + PLACED ( 0 0 ) N ;
    - u_packer.marked\[40\]_reg sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - _43303_ sg13g2_o21ai_1 + PLACED ( 0 0 ) N ;
    - routed_antenna_diode_1 sg13g2_antennanp + PLACED ( 0 0 ) N ;
    - spare_packer_0_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
