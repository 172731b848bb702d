# written by flow/eco_functional.tcl from build/btu/6_final.odb and build/btu_eco/1_synth.v
# 109 added, 0 moved, 3 resized, 0 removed; 195 nets rerouted
added eco_cell_1 sg13g2_nor3_1
added eco_cell_101 sg13g2_inv_1
added eco_cell_103 sg13g2_nand2_1
added eco_cell_105 sg13g2_nand2_1
added eco_cell_107 sg13g2_nand2_1
added eco_cell_109 sg13g2_nor2_1
added eco_cell_11 sg13g2_inv_1
added eco_cell_111 sg13g2_nor4_1
added eco_cell_113 sg13g2_nor2b_1
added eco_cell_115 sg13g2_and2_1
added eco_cell_117 sg13g2_nand4_1
added eco_cell_119 sg13g2_a22oi_1
added eco_cell_121 sg13g2_a22oi_1
added eco_cell_123 sg13g2_nand2_1
added eco_cell_13 sg13g2_nor3_2
added eco_cell_15 sg13g2_nand2b_1
added eco_cell_17 sg13g2_nand3b_1
added eco_cell_19 sg13g2_nor4_1
added eco_cell_21 sg13g2_nand2_1
added eco_cell_23 sg13g2_inv_1
added eco_cell_25 sg13g2_inv_1
added eco_cell_27 sg13g2_inv_1
added eco_cell_29 sg13g2_nor2_1
added eco_cell_3 sg13g2_nor3_2
added eco_cell_31 sg13g2_nand3b_1
added eco_cell_33 sg13g2_nand4_1
added eco_cell_35 sg13g2_nor4_1
added eco_cell_37 sg13g2_nor3_1
added eco_cell_39 sg13g2_nor3_1
added eco_cell_41 sg13g2_and2_1
added eco_cell_43 sg13g2_nor3_1
added eco_cell_45 sg13g2_inv_1
added eco_cell_47 sg13g2_nand2_1
added eco_cell_49 sg13g2_nor2_1
added eco_cell_5 sg13g2_nand3_1
added eco_cell_51 sg13g2_nor3_1
added eco_cell_53 sg13g2_inv_1
added eco_cell_55 sg13g2_nand2_1
added eco_cell_57 sg13g2_nor2_1
added eco_cell_59 sg13g2_nor3_1
added eco_cell_61 sg13g2_nor2_1
added eco_cell_63 sg13g2_nor2_1
added eco_cell_65 sg13g2_nor2_1
added eco_cell_67 sg13g2_xnor2_1
added eco_cell_69 sg13g2_nand2_2
added eco_cell_7 sg13g2_nor2_1
added eco_cell_71 sg13g2_inv_4
added eco_cell_73 sg13g2_nor2_2
added eco_cell_75 sg13g2_a21oi_2
added eco_cell_77 sg13g2_and2_1
added eco_cell_79 sg13g2_inv_1
added eco_cell_81 sg13g2_nand3_1
added eco_cell_83 sg13g2_nand3_1
added eco_cell_85 sg13g2_inv_1
added eco_cell_87 sg13g2_buf_2
added eco_cell_89 sg13g2_nand2_2
added eco_cell_9 sg13g2_inv_1
added eco_cell_91 sg13g2_buf_4
added eco_cell_93 sg13g2_a21oi_1
added eco_cell_95 sg13g2_inv_1
added eco_cell_97 sg13g2_nor2_2
added eco_cell_99 sg13g2_o21ai_1
added eco_diode_1 sg13g2_antennanp
added eco_diode_2 sg13g2_antennanp
added eco_diode_3 sg13g2_antennanp
added eco_diode_4 sg13g2_antennanp
added eco_diode_5 sg13g2_antennanp
added eco_diode_6 sg13g2_antennanp
added fanout8572 sg13g2_buf_2
added fanout8573 sg13g2_buf_2
added rebuffer8542 sg13g2_buf_4
added rebuffer8543 sg13g2_buf_2
added rebuffer8544 sg13g2_buf_8
added rebuffer8545 sg13g2_buf_4
added u_config.idle_close_reg sg13g2_sdfrbpq_1
added u_packer.idle_count\[0\]_reg sg13g2_sdfrbpq_1
added u_packer.idle_count\[1\]_reg sg13g2_sdfrbpq_1
added u_packer.idle_count\[2\]_reg sg13g2_sdfrbpq_1
added u_packer.idle_count\[3\]_reg sg13g2_sdfrbpq_1
added u_packer.idle_count\[4\]_reg sg13g2_sdfrbpq_1
added u_packer.idle_count\[5\]_reg sg13g2_sdfrbpq_1
added u_regs.hold_idle_close_reg sg13g2_sdfrbpq_1
added u_regs.idle_close_reg sg13g2_sdfrbpq_1
added wire8546 sg13g2_buf_8
added wire8547 sg13g2_buf_16
added wire8548 sg13g2_buf_8
added wire8549 sg13g2_buf_8
added wire8550 sg13g2_buf_8
added wire8551 sg13g2_buf_16
added wire8552 sg13g2_buf_8
added wire8553 sg13g2_buf_16
added wire8554 sg13g2_buf_8
added wire8555 sg13g2_buf_8
added wire8556 sg13g2_buf_8
added wire8557 sg13g2_buf_8
added wire8558 sg13g2_buf_8
added wire8559 sg13g2_buf_8
added wire8560 sg13g2_buf_8
added wire8561 sg13g2_buf_8
added wire8562 sg13g2_buf_8
added wire8563 sg13g2_buf_8
added wire8564 sg13g2_buf_16
added wire8565 sg13g2_buf_8
added wire8566 sg13g2_buf_16
added wire8567 sg13g2_buf_16
added wire8568 sg13g2_buf_8
added wire8569 sg13g2_buf_8
added wire8570 sg13g2_buf_8
added wire8571 sg13g2_buf_16
resized _39015_ sg13g2_inv_2
resized hold6713 sg13g2_buf_4
resized u_prefetch_cpu_wr.pending_words\[8\]_reg sg13g2_sdfrbpq_2
