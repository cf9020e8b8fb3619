# Spares taken by the status map change of release 1.3: spare, cluster, master, gate of the mapped cone,
# distance in um from the middle of the pins it joins. Written by the ECO stage (eco/status_map_1_3.tcl)
# as build/flow/10_eco_spares.txt; the spare check compares the layout with it.
spare_21_nand3_0 21 NAND3x1_ASAP7_75t_R _21_ 3.42
spare_22_inv_1 22 INVx2_ASAP7_75t_R _22_ 15.59
spare_30_nand2_1 30 NAND2x1_ASAP7_75t_R _23_ 22.66
spare_22_aoi21_0 22 AOI21x1_ASAP7_75t_R _24_ 21.94
spare_22_nand3_0 22 NAND3x1_ASAP7_75t_R _25_ 23.44
spare_21_nand2_0 21 NAND2x1_ASAP7_75t_R _26_ 5.30
spare_21_nor2_1 21 NOR2x1_ASAP7_75t_R _27_ 7.30
spare_21_nand2_1 21 NAND2x1_ASAP7_75t_R _28_ 7.16
spare_21_nor2_0 21 NOR2x1_ASAP7_75t_R _29_ 2.49
spare_12_nor2_1 12 NOR2x1_ASAP7_75t_R _30_ 12.89
spare_12_nand2_1 12 NAND2x1_ASAP7_75t_R _31_ 11.09
spare_21_inv_0 21 INVx2_ASAP7_75t_R _33_ 3.92
spare_21_nor3_0 21 NOR3x1_ASAP7_75t_R _34_ 5.69
spare_21_inv_1 21 INVx2_ASAP7_75t_R _35_ 12.07
spare_12_nor2_0 12 NOR2x1_ASAP7_75t_R _36_ 20.61
spare_21_ao22_0 21 AO22x1_ASAP7_75t_R _37_ 8.07
spare_21_aoi21_0 21 AOI21x1_ASAP7_75t_R _32_ 9.75
spare_21_oai21_0 21 OAI21x1_ASAP7_75t_R _38_ 1.99
spare_12_oai21_0 12 OAI21x1_ASAP7_75t_R _40_ 19.06
spare_30_inv_1 30 INVx2_ASAP7_75t_R _39_ 14.21
spare_21_oai22_0 21 OAI22x1_ASAP7_75t_R _41_ 10.01
spare_30_oai22_0 30 OAI22x1_ASAP7_75t_R _42_ 20.72
