# written by flow/eco_functional.tcl from build/btu/6_final.odb and build/btu_eco/1_synth.v
# 166 added, 0 moved, 1 resized, 0 removed; 255 nets rerouted
# change, instance, master, placed origin x and y in um (the lower left corner, as DEF places it), orientation (OpenDB names: R0 is DEF N, MX is DEF FS)
added eco_cell_1 sg13g2_nor2_1 1915.2 1402.38 MX
added eco_cell_101 sg13g2_nand2_2 2065.92 1391.04 R0
added eco_cell_103 sg13g2_buf_2 2058.24 1375.92 R0
added eco_cell_105 sg13g2_a21oi_1 1730.4 1398.6 R0
added eco_cell_107 sg13g2_inv_1 1727.04 1409.94 MX
added eco_cell_109 sg13g2_inv_1 1712.64 1394.82 MX
added eco_cell_11 sg13g2_inv_1 1922.88 1372.14 MX
added eco_cell_111 sg13g2_nand2_1 1766.4 1398.6 R0
added eco_cell_113 sg13g2_nor2_1 1737.12 1394.82 MX
added eco_cell_115 sg13g2_inv_1 1715.52 1394.82 MX
added eco_cell_117 sg13g2_nand2_1 1728.48 1409.94 MX
added eco_cell_119 sg13g2_inv_1 1700.64 1402.38 MX
added eco_cell_121 sg13g2_nand2_1 1716.96 1394.82 MX
added eco_cell_123 sg13g2_mux2_1 1834.08 170.1 MX
added eco_cell_125 sg13g2_nand4_1 1816.32 185.22 MX
added eco_cell_127 sg13g2_nor3_1 1760.64 196.56 R0
added eco_cell_129 sg13g2_a21oi_1 1665.12 185.22 MX
added eco_cell_13 sg13g2_nor2_1 1861.44 1379.7 MX
added eco_cell_131 sg13g2_a21oi_1 1746.72 173.88 R0
added eco_cell_133 sg13g2_a21o_1 1700.64 196.56 R0
added eco_cell_135 sg13g2_a22oi_1 1714.08 192.78 MX
added eco_cell_137 sg13g2_nand2_1 1829.76 181.44 R0
added eco_cell_139 sg13g2_a22oi_1 1810.08 196.56 R0
added eco_cell_141 sg13g2_a221oi_1 1825.44 181.44 R0
added eco_cell_143 sg13g2_nand4_1 1838.4 192.78 MX
added eco_cell_145 sg13g2_nand2_1 1828.8 200.34 MX
added eco_cell_147 sg13g2_nand2_1 1831.68 200.34 MX
added eco_cell_149 sg13g2_nand2_1 1865.76 189.0 R0
added eco_cell_15 sg13g2_nand3_1 1640.64 1058.4 R0
added eco_cell_151 sg13g2_nand2_1 1840.32 185.22 MX
added eco_cell_17 sg13g2_nor3_1 1484.64 945.0 R0
added eco_cell_19 sg13g2_inv_1 1486.56 990.36 R0
added eco_cell_21 sg13g2_nor4_2 1461.6 846.72 R0
added eco_cell_23 sg13g2_nand3_1 1409.76 854.28 R0
added eco_cell_25 sg13g2_nor4_1 1358.88 748.44 R0
added eco_cell_27 sg13g2_inv_1 1385.76 808.92 R0
added eco_cell_29 sg13g2_and3_1 1510.08 1024.38 MX
added eco_cell_3 sg13g2_nand2b_1 1937.76 1353.24 R0
added eco_cell_31 sg13g2_nor4_1 1386.24 952.56 R0
added eco_cell_33 sg13g2_nor4_1 1389.12 952.56 R0
added eco_cell_35 sg13g2_nand3_1 1654.08 1062.18 MX
added eco_cell_37 sg13g2_nor3_1 1939.68 1402.38 MX
added eco_cell_39 sg13g2_nor2_1 1939.68 1406.16 R0
added eco_cell_41 sg13g2_inv_1 1925.28 1402.38 MX
added eco_cell_43 sg13g2_inv_1 1931.52 1406.16 R0
added eco_cell_45 sg13g2_inv_1 1986.72 1409.94 MX
added eco_cell_47 sg13g2_and3_1 1906.08 1402.38 MX
added eco_cell_49 sg13g2_nand2_1 1933.92 1402.38 MX
added eco_cell_5 sg13g2_nor3_2 1926.24 1413.72 R0
added eco_cell_51 sg13g2_o21ai_1 1922.88 1402.38 MX
added eco_cell_53 sg13g2_nor2_1 1919.52 1402.38 MX
added eco_cell_55 sg13g2_nand2_1 1933.92 1406.16 R0
added eco_cell_57 sg13g2_nand2b_1 1926.24 1409.94 MX
added eco_cell_59 sg13g2_nand3_1 1970.88 1409.94 MX
added eco_cell_61 sg13g2_nor3_1 2036.64 1436.4 R0
added eco_cell_63 sg13g2_and2_1 2019.84 1428.84 R0
added eco_cell_65 sg13g2_inv_1 2034.72 1436.4 R0
added eco_cell_67 sg13g2_nor2_1 2029.44 1432.62 MX
added eco_cell_69 sg13g2_nor2_1 2046.24 1440.18 MX
added eco_cell_7 sg13g2_nand3_1 1953.6 1353.24 R0
added eco_cell_71 sg13g2_xnor2_1 2048.16 1443.96 R0
added eco_cell_73 sg13g2_nand2_2 2062.56 1394.82 MX
added eco_cell_75 sg13g2_inv_2 1897.44 1413.72 R0
added eco_cell_77 sg13g2_nor2_2 1758.24 1398.6 R0
added eco_cell_79 sg13g2_a21oi_1 1729.44 1383.48 R0
added eco_cell_81 sg13g2_and2_1 1725.6 1360.8 R0
added eco_cell_83 sg13g2_inv_1 1682.88 1368.36 R0
added eco_cell_85 sg13g2_nand3_1 1848.48 1107.54 MX
added eco_cell_87 sg13g2_nand3_1 1827.36 1379.7 MX
added eco_cell_89 sg13g2_nand2b_1 1728.0 1398.6 R0
added eco_cell_9 sg13g2_nor2_1 1935.84 1402.38 MX
added eco_cell_91 sg13g2_a21oi_1 2076.0 1387.26 MX
added eco_cell_93 sg13g2_inv_1 2084.64 1379.7 MX
added eco_cell_95 sg13g2_nor2_1 2013.12 1372.14 MX
added eco_cell_97 sg13g2_mux2_1 2026.56 1364.58 MX
added eco_cell_99 sg13g2_buf_2 2062.56 1372.14 MX
added eco_diode_1 sg13g2_antennanp 1487.04 945.0 R0
added eco_diode_2 sg13g2_antennanp 1861.44 1387.26 MX
added eco_diode_3 sg13g2_antennanp 1547.52 593.46 MX
added eco_diode_4 sg13g2_antennanp 1938.72 279.72 R0
added eco_diode_5 sg13g2_antennanp 1451.52 1375.92 R0
added eco_diode_6 sg13g2_antennanp 1454.4 1383.48 R0
added eco_diode_7 sg13g2_antennanp 1441.44 1379.7 MX
added eco_diode_8 sg13g2_antennanp 1440.48 1383.48 R0
added eco_diode_9 sg13g2_antennanp 1397.76 582.12 R0
added load_slew7652 sg13g2_buf_16 1847.04 298.62 MX
added load_slew7687 sg13g2_buf_16 1360.32 952.56 R0
added load_slew7691 sg13g2_buf_16 1350.24 933.66 MX
added load_slew7694 sg13g2_buf_16 1512.96 1035.72 R0
added load_slew7697 sg13g2_buf_16 1534.56 1016.82 MX
added load_slew7707 sg13g2_buf_16 613.92 1217.16 R0
added load_slew7723 sg13g2_buf_8 1940.16 1353.24 R0
added rebuffer7656 sg13g2_buf_2 2065.44 1394.82 MX
added rebuffer7657 sg13g2_buf_2 2071.2 1391.04 R0
added rebuffer7658 sg13g2_buf_2 1690.08 1402.38 MX
added rebuffer7659 sg13g2_buf_2 1683.84 1406.16 R0
added u_config.idle_close_reg sg13g2_sdfrbpq_1 2017.44 283.5 MX
added u_packer.idle_count\[0\]_reg sg13g2_sdfrbpq_1 1912.8 1406.16 R0
added u_packer.idle_count\[1\]_reg sg13g2_sdfrbpq_1 1909.44 1409.94 MX
added u_packer.idle_count\[2\]_reg sg13g2_sdfrbpq_1 1909.44 1413.72 R0
added u_packer.idle_count\[3\]_reg sg13g2_sdfrbpq_1 1909.44 1417.5 MX
added u_packer.idle_count\[4\]_reg sg13g2_sdfrbpq_1 2066.88 1443.96 R0
added u_packer.idle_count\[5\]_reg sg13g2_sdfrbpq_1 2066.88 1440.18 MX
added u_regs.hold_idle_close_reg sg13g2_sdfrbpq_1 1901.76 279.72 R0
added u_regs.idle_close_reg sg13g2_sdfrbpq_1 1866.72 272.16 R0
added wire7653 sg13g2_buf_8 1733.76 1107.54 MX
added wire7654 sg13g2_buf_8 1727.52 1107.54 MX
added wire7655 sg13g2_buf_8 1484.64 850.5 MX
added wire7660 sg13g2_buf_16 2130.24 1198.26 MX
added wire7661 sg13g2_buf_16 964.8 1406.16 R0
added wire7662 sg13g2_buf_16 546.24 1209.6 R0
added wire7663 sg13g2_buf_16 957.6 850.5 MX
added wire7664 sg13g2_buf_16 1540.8 1031.94 MX
added wire7665 sg13g2_buf_8 1489.44 1425.06 MX
added wire7666 sg13g2_buf_8 1350.24 1311.66 MX
added wire7667 sg13g2_buf_8 1429.92 1205.82 MX
added wire7668 sg13g2_buf_8 1791.36 1103.76 R0
added wire7669 sg13g2_buf_8 2130.24 1194.48 R0
added wire7670 sg13g2_buf_8 2086.08 1107.54 MX
added wire7671 sg13g2_buf_8 2152.32 1118.88 R0
added wire7672 sg13g2_buf_8 2014.08 1103.76 R0
added wire7673 sg13g2_buf_8 1730.88 1103.76 R0
added wire7674 sg13g2_buf_8 1429.92 1217.16 R0
added wire7675 sg13g2_buf_8 1343.04 1330.56 R0
added wire7676 sg13g2_buf_8 1429.92 1466.64 R0
added wire7677 sg13g2_buf_8 1743.84 1436.4 R0
added wire7678 sg13g2_buf_16 816.0 880.74 MX
added wire7679 sg13g2_buf_16 1880.16 1107.54 MX
added wire7680 sg13g2_buf_16 2001.12 1107.54 MX
added wire7681 sg13g2_buf_16 1499.04 1013.04 R0
added wire7682 sg13g2_buf_16 625.44 1394.82 MX
added wire7683 sg13g2_buf_16 1165.44 880.74 MX
added wire7684 sg13g2_buf_16 630.24 1372.14 MX
added wire7685 sg13g2_buf_16 1325.76 997.92 R0
added wire7686 sg13g2_buf_16 534.72 1179.36 R0
added wire7688 sg13g2_buf_16 667.68 1413.72 R0
added wire7689 sg13g2_buf_16 1118.88 861.84 R0
added wire7690 sg13g2_buf_16 515.04 1254.96 R0
added wire7692 sg13g2_buf_16 610.56 1262.52 R0
added wire7693 sg13g2_buf_16 1709.76 1107.54 MX
added wire7695 sg13g2_buf_16 613.92 1270.08 R0
added wire7696 sg13g2_buf_16 1790.4 1107.54 MX
added wire7698 sg13g2_buf_16 537.6 1134.0 R0
added wire7699 sg13g2_buf_16 1472.64 945.0 R0
added wire7700 sg13g2_buf_16 517.92 1077.3 MX
added wire7701 sg13g2_buf_16 1371.84 842.94 MX
added wire7702 sg13g2_buf_16 532.32 1096.2 R0
added wire7703 sg13g2_buf_16 1467.36 846.72 R0
added wire7704 sg13g2_buf_16 840.0 1375.92 R0
added wire7705 sg13g2_buf_16 1966.08 1107.54 MX
added wire7706 sg13g2_buf_16 1452.48 948.78 MX
added wire7708 sg13g2_buf_16 613.92 1198.26 MX
added wire7709 sg13g2_buf_16 1803.84 1107.54 MX
added wire7710 sg13g2_buf_16 1617.12 842.94 MX
added wire7711 sg13g2_buf_16 570.24 1190.7 MX
added wire7712 sg13g2_buf_16 613.92 1099.98 MX
added wire7713 sg13g2_buf_16 1346.88 748.44 R0
added wire7714 sg13g2_buf_16 578.4 1126.44 R0
added wire7715 sg13g2_buf_16 1356.96 842.94 MX
added wire7716 sg13g2_buf_16 1894.08 1054.62 MX
added wire7717 sg13g2_buf_16 1424.16 1209.6 R0
added wire7718 sg13g2_buf_16 1928.64 1409.94 MX
added wire7719 sg13g2_buf_8 2130.24 1190.7 MX
added wire7720 sg13g2_buf_8 1710.24 1103.76 R0
added wire7721 sg13g2_buf_8 1337.28 1262.52 R0
added wire7722 sg13g2_buf_8 1595.04 1432.62 MX
resized fanout1880 sg13g2_buf_4 1845.6 291.06 MX
