# written by flow/eco_functional.tcl from build/btu/6_final.odb and build/btu_eco/1_synth.v
# 105 added, 0 moved, 3 resized, 0 removed; 190 nets rerouted
# change, instance, master, placed origin x and y in um (the lower left corner, as DEF places it), orientation (OpenDB names: R0 is DEF N, MX is DEF FS)
added eco_cell_1 sg13g2_nor3_1 1963.2 1372.14 MX
added eco_cell_101 sg13g2_inv_1 1701.6 1398.6 R0
added eco_cell_103 sg13g2_nand2_1 1727.52 1402.38 MX
added eco_cell_105 sg13g2_nand2_1 1682.88 1402.38 MX
added eco_cell_107 sg13g2_nand2_1 1719.36 1398.6 R0
added eco_cell_109 sg13g2_nor2_1 1717.44 1398.6 R0
added eco_cell_11 sg13g2_inv_1 1922.4 1357.02 MX
added eco_cell_111 sg13g2_nor4_1 1811.52 219.24 R0
added eco_cell_113 sg13g2_nor2b_1 1860.48 196.56 R0
added eco_cell_115 sg13g2_and2_1 1829.76 207.9 MX
added eco_cell_117 sg13g2_nand4_1 1816.8 204.12 R0
added eco_cell_119 sg13g2_a22oi_1 1826.88 207.9 MX
added eco_cell_121 sg13g2_a22oi_1 1805.76 200.34 MX
added eco_cell_123 sg13g2_nand2_1 1819.68 204.12 R0
added eco_cell_13 sg13g2_nor3_2 1744.8 1107.54 MX
added eco_cell_15 sg13g2_nand2b_1 1642.56 1073.52 R0
added eco_cell_17 sg13g2_nand3b_1 1597.92 1065.96 R0
added eco_cell_19 sg13g2_nor4_1 1525.92 1065.96 R0
added eco_cell_21 sg13g2_nand2_1 1500.0 1077.3 MX
added eco_cell_23 sg13g2_inv_1 1476.48 1084.86 MX
added eco_cell_25 sg13g2_inv_1 1475.04 1084.86 MX
added eco_cell_27 sg13g2_inv_1 1505.28 1077.3 MX
added eco_cell_29 sg13g2_nor2_1 1471.2 1081.08 R0
added eco_cell_3 sg13g2_nor3_2 1924.32 1391.04 R0
added eco_cell_31 sg13g2_nand3b_1 1601.28 1065.96 R0
added eco_cell_33 sg13g2_nand4_1 1493.76 1077.3 MX
added eco_cell_35 sg13g2_nor4_1 1442.4 1077.3 MX
added eco_cell_37 sg13g2_nor3_1 1462.08 888.3 MX
added eco_cell_39 sg13g2_nor3_1 1968.96 1368.36 R0
added eco_cell_41 sg13g2_and2_1 1978.56 1360.8 R0
added eco_cell_43 sg13g2_nor3_1 1973.76 1364.58 MX
added eco_cell_45 sg13g2_inv_1 1959.84 1372.14 MX
added eco_cell_47 sg13g2_nand2_1 1978.08 1364.58 MX
added eco_cell_49 sg13g2_nor2_1 1982.88 1360.8 R0
added eco_cell_5 sg13g2_nand3_1 1940.16 1387.26 MX
added eco_cell_51 sg13g2_nor3_1 1976.16 1360.8 R0
added eco_cell_53 sg13g2_inv_1 1951.68 1379.7 MX
added eco_cell_55 sg13g2_nand2_1 1954.08 1379.7 MX
added eco_cell_57 sg13g2_nor2_1 1980.96 1360.8 R0
added eco_cell_59 sg13g2_nor3_1 1933.92 1394.82 MX
added eco_cell_61 sg13g2_nor2_1 1937.76 1391.04 R0
added eco_cell_63 sg13g2_nor2_1 1942.56 1387.26 MX
added eco_cell_65 sg13g2_nor2_1 1932.0 1391.04 R0
added eco_cell_67 sg13g2_xnor2_1 1930.08 1394.82 MX
added eco_cell_69 sg13g2_nand2_2 2070.72 1379.7 MX
added eco_cell_7 sg13g2_nor2_1 1965.6 1372.14 MX
added eco_cell_71 sg13g2_inv_4 1872.96 1398.6 R0
added eco_cell_73 sg13g2_nor2_2 1747.68 1387.26 MX
added eco_cell_75 sg13g2_a21oi_1 1715.52 1383.48 R0
added eco_cell_77 sg13g2_and2_1 1724.16 1372.14 MX
added eco_cell_79 sg13g2_inv_1 1670.88 1353.24 R0
added eco_cell_81 sg13g2_nand3_1 1820.16 1096.2 R0
added eco_cell_83 sg13g2_nand3_1 1768.8 1372.14 MX
added eco_cell_85 sg13g2_inv_1 1702.56 1387.26 MX
added eco_cell_87 sg13g2_buf_2 2060.16 1375.92 R0
added eco_cell_89 sg13g2_nand2_2 2067.84 1379.7 MX
added eco_cell_9 sg13g2_inv_1 1941.12 1353.24 R0
added eco_cell_91 sg13g2_buf_2 2040.0 1357.02 MX
added eco_cell_93 sg13g2_a21oi_1 2037.6 1357.02 MX
added eco_cell_95 sg13g2_inv_1 2052.48 1353.24 R0
added eco_cell_97 sg13g2_nor2_2 1976.16 1368.36 R0
added eco_cell_99 sg13g2_o21ai_1 1721.28 1398.6 R0
added eco_diode_1 sg13g2_antennanp 1946.4 1447.74 MX
added eco_diode_2 sg13g2_antennanp 1422.24 1103.76 R0
added eco_diode_3 sg13g2_antennanp 1924.32 253.26 MX
added eco_diode_4 sg13g2_antennanp 1843.68 476.28 R0
added eco_diode_5 sg13g2_antennanp 1873.44 960.12 R0
added limit_buf7572 sg13g2_buf_8 1502.88 1081.08 R0
added load_slew7551 sg13g2_buf_16 1507.2 899.64 R0
added rebuffer7544 sg13g2_buf_2 1749.6 1402.38 MX
added rebuffer7545 sg13g2_buf_8 1749.6 1394.82 MX
added u_config.idle_close_reg sg13g2_sdfrbpq_2 1948.8 306.18 MX
added u_packer.idle_count\[0\]_reg sg13g2_sdfrbpq_2 1971.36 1406.16 R0
added u_packer.idle_count\[1\]_reg sg13g2_sdfrbpq_1 1977.12 1398.6 R0
added u_packer.idle_count\[2\]_reg sg13g2_sdfrbpq_1 1977.12 1402.38 MX
added u_packer.idle_count\[3\]_reg sg13g2_sdfrbpq_1 1985.28 1394.82 MX
added u_packer.idle_count\[4\]_reg sg13g2_sdfrbpq_1 1919.04 1398.6 R0
added u_packer.idle_count\[5\]_reg sg13g2_sdfrbpq_1 1919.04 1402.38 MX
added u_regs.hold_idle_close_reg sg13g2_sdfrbpq_1 1925.76 253.26 MX
added u_regs.idle_close_reg sg13g2_sdfrbpq_1 1864.8 132.3 MX
added wire7546 sg13g2_buf_16 2084.64 986.58 MX
added wire7547 sg13g2_buf_8 1568.64 1421.28 R0
added wire7548 sg13g2_buf_8 1417.44 1247.4 R0
added wire7549 sg13g2_buf_8 1782.72 1107.54 MX
added wire7550 sg13g2_buf_8 2149.44 1137.78 MX
added wire7552 sg13g2_buf_8 1442.4 1402.38 MX
added wire7553 sg13g2_buf_8 1390.08 1285.2 R0
added wire7554 sg13g2_buf_8 1591.68 1065.96 R0
added wire7555 sg13g2_buf_8 1887.84 1107.54 MX
added wire7556 sg13g2_buf_8 2149.44 1164.24 R0
added wire7557 sg13g2_buf_8 1904.64 1107.54 MX
added wire7558 sg13g2_buf_8 2103.84 1107.54 MX
added wire7559 sg13g2_buf_8 1987.68 1107.54 MX
added wire7560 sg13g2_buf_8 1704.96 1103.76 R0
added wire7561 sg13g2_buf_8 1429.92 1236.06 MX
added wire7562 sg13g2_buf_8 1417.92 1413.72 R0
added wire7563 sg13g2_buf_8 1703.52 1413.72 R0
added wire7564 sg13g2_buf_16 1941.12 1107.54 MX
added wire7565 sg13g2_buf_16 1780.8 1402.38 MX
added wire7566 sg13g2_buf_8 2189.76 1194.48 R0
added wire7567 sg13g2_buf_8 1817.28 1107.54 MX
added wire7568 sg13g2_buf_8 1407.84 1243.62 MX
added wire7569 sg13g2_buf_8 1475.52 1417.5 MX
added wire7570 sg13g2_buf_8 1855.68 1402.38 MX
added wire7571 sg13g2_buf_16 1424.16 1228.5 MX
resized _42491_ sg13g2_a21oi_2 1658.88 1391.04 R0
resized _43324_ sg13g2_inv_2 1508.16 1084.86 MX
resized u_prefetch_dsp_rd.pending_words\[8\]_reg sg13g2_sdfrbpq_2 1492.32 884.52 R0
