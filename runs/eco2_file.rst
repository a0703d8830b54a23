.. Written by checks/eco2_table.py from the ECO file of run rel14; do not edit.

================ ======== =================================================== ===========================================================================================
Spare            Master   Role                                                Pins and nets
================ ======== =================================================== ===========================================================================================
spare_b304_inv1  INVx2    commit_load inverted                                A _2299_, Y eco2_commit_load_n
spare_b304_inv0  INVx2    hwdata[2] inverted                                  A net57, Y eco2_hwdata2_n
spare_b304_oai0  OAI22x1  count_clear_waiting next state                      A1 eco2_commit_load_n, A2 eco2_hwdata2_n, B1 _2299_, B2 eco2_waiting_n, Y eco2_waiting_next
spare_a3_dff0    DFFHQNx1 u_config.count_clear_waiting (hclk)                 CLK clknet_leaf_32_hclk, D eco2_waiting_next, QN eco2_waiting_n
spare_b304_nor1  NOR2x1   held_count_clear (true level)                       A eco2_held_n, Y eco2_held
spare_b304_ao0   AO22x1   held_count_clear next state                         A1 u_config._0414_, A2 eco2_waiting_next, B1 net6830, B2 eco2_held, Y eco2_held_next
spare_a3_dff1    DFFHQNx1 u_config.held_count_clear (hclk)                    CLK clknet_leaf_32_hclk, D eco2_held_next, QN eco2_held_n
spare_b304_nand0 NAND2x1  read accepted at word[4:0] == 0, inverted           A net10213, B u_ahb._0526_, Y eco2_id_read_n
spare_b304_nand1 NAND2x1  out of reset and no count answer, inverted          A net9348, B u_ahb._0407_, Y eco2_id_enable_n
spare_b304_nor0  NOR2x1   hrdata takes the ID                                 A eco2_id_read_n, B eco2_id_enable_n, Y eco2_id_load
spare_a2_or0     OR2x2    hrdata[5] next state, set by the ID read            A u_ahb._1504_, B eco2_id_load, Y eco2_hrdata5_next
spare_a3_inv0    INVx2    hrdata[4] next state inverted                       A u_ahb._1493_, Y eco2_hrdata4_next_n
spare_a3_nor0    NOR2x1   hrdata[4] next state, cleared by the ID read        A eco2_hrdata4_next_n, B eco2_id_load, Y eco2_hrdata4_next
spare_b306_nor1  NOR2x1   count clear: take_q and held_count_clear            A u_input._0638_, B eco2_held_n, Y eco2_count_clear
spare_b307_nor1  NOR2x1   counts kept: out of core reset and no count clear   A net12406, B eco2_count_clear, Y eco2_count_keep
spare_b307_or0   OR2x2    counts zeroed: core reset or count clear            A net12406, B eco2_count_clear, Y eco2_count_zero
spare_b306_and0  AND2x2   u_control.ecc_corr[6] next state and counts kept    A u_control._3753_, B eco2_count_keep, Y eco2_ecc_corr_6_next
spare_b306_ao0   AO22x1   u_control.ecc_corr[8] next state and counts kept    A1 u_control._3762_, A2 eco2_count_keep, Y eco2_ecc_corr_8_next
spare_b307_ao0   AO22x1   u_control.ecc_corr[15] next state and counts kept   A1 u_control._3772_, A2 eco2_count_keep, Y eco2_ecc_corr_15_next
spare_b307_and0  AND2x2   u_control.ecc_uncorr[8] next state and counts kept  A u_control._4183_, B eco2_count_keep, Y eco2_ecc_uncorr_8_next
spare_b207_and0  AND2x2   u_control.ecc_uncorr[9] next state and counts kept  A u_control._4184_, B eco2_count_keep, Y eco2_ecc_uncorr_9_next
spare_b207_ao0   AO22x1   u_control.ecc_uncorr[12] next state and counts kept A1 u_control._4189_, A2 eco2_count_keep, Y eco2_ecc_uncorr_12_next
================ ======== =================================================== ===========================================================================================

======================================= ================ ======================= ============================================================
Pin moved                               From             To                      Role
======================================= ================ ======================= ============================================================
u_ahb.hrdata[5]$_SDFFE_PP0P_/D          u_ahb._1504_     eco2_hrdata5_next       hrdata[5] from the ID-corrected next state
u_ahb.hrdata[4]$_SDFFE_PP0P_/D          u_ahb._1493_     eco2_hrdata4_next       hrdata[4] from the ID-corrected next state
remap13299/C                            net12406         eco2_count_zero         u_control.ecc_corr[0] reset pin, now also the count clear
u_control._7367_/C1                     net6119          eco2_count_keep         u_control.ecc_corr[1] reset pin, now also the count clear
u_control._7368_/C1                     net6119          eco2_count_keep         u_control.ecc_corr[2] reset pin, now also the count clear
u_control._7369_/C1                     net6119          eco2_count_keep         u_control.ecc_corr[3] reset pin, now also the count clear
u_control._7370_/C1                     net6119          eco2_count_keep         u_control.ecc_corr[4] reset pin, now also the count clear
remap13294/C                            net12406         eco2_count_zero         u_control.ecc_corr[5] reset pin, now also the count clear
u_control.ecc_corr[6]$_SDFFE_PP0P_/D    u_control._3753_ eco2_ecc_corr_6_next    u_control.ecc_corr[6] from its cleared next state
remap13295/C                            net12406         eco2_count_zero         u_control.ecc_corr[7] reset pin, now also the count clear
u_control.ecc_corr[8]$_SDFFE_PP0P_/D    u_control._3762_ eco2_ecc_corr_8_next    u_control.ecc_corr[8] from its cleared next state
u_control._7349_/C1                     net6119          eco2_count_keep         u_control.ecc_corr[9] reset pin, now also the count clear
remap13296/C                            net12399         eco2_count_zero         u_control.ecc_corr[10] reset pin, now also the count clear
remap13297/C                            net12399         eco2_count_zero         u_control.ecc_corr[11] reset pin, now also the count clear
u_control._7354_/C                      net6119          eco2_count_keep         u_control.ecc_corr[12] reset pin, now also the count clear
u_control._7355_/C                      net6119          eco2_count_keep         u_control.ecc_corr[13] reset pin, now also the count clear
remap13298/C                            net12399         eco2_count_zero         u_control.ecc_corr[14] reset pin, now also the count clear
u_control.ecc_corr[15]$_SDFFE_PP0P_/D   u_control._3772_ eco2_ecc_corr_15_next   u_control.ecc_corr[15] from its cleared next state
remap12863/C                            net12385         eco2_count_zero         u_control.ecc_uncorr[0] reset pin, now also the count clear
u_control._7818_/C1                     net19406         eco2_count_keep         u_control.ecc_uncorr[1] reset pin, now also the count clear
u_control._7819_/C1                     net19406         eco2_count_keep         u_control.ecc_uncorr[2] reset pin, now also the count clear
u_control._7820_/C1                     net19406         eco2_count_keep         u_control.ecc_uncorr[3] reset pin, now also the count clear
u_control._7821_/C1                     net19406         eco2_count_keep         u_control.ecc_uncorr[4] reset pin, now also the count clear
remap12864/C                            net12385         eco2_count_zero         u_control.ecc_uncorr[5] reset pin, now also the count clear
remap12865/C                            net12385         eco2_count_zero         u_control.ecc_uncorr[6] reset pin, now also the count clear
remap12861/C                            net23449         eco2_count_zero         u_control.ecc_uncorr[7] reset pin, now also the count clear
u_control.ecc_uncorr[8]$_SDFFE_PP0P_/D  u_control._4183_ eco2_ecc_uncorr_8_next  u_control.ecc_uncorr[8] from its cleared next state
u_control.ecc_uncorr[9]$_SDFFE_PP0P_/D  u_control._4184_ eco2_ecc_uncorr_9_next  u_control.ecc_uncorr[9] from its cleared next state
remap12862/C                            net12385         eco2_count_zero         u_control.ecc_uncorr[10] reset pin, now also the count clear
remap22909/C                            net12385         eco2_count_zero         u_control.ecc_uncorr[11] reset pin, now also the count clear
u_control.ecc_uncorr[12]$_SDFFE_PP0P_/D u_control._4189_ eco2_ecc_uncorr_12_next u_control.ecc_uncorr[12] from its cleared next state
u_control._7826_/C                      net19406         eco2_count_keep         u_control.ecc_uncorr[13] reset pin, now also the count clear
remap12866/C                            net12385         eco2_count_zero         u_control.ecc_uncorr[14] reset pin, now also the count clear
u_control._7829_/B                      net19406         eco2_count_keep         u_control.ecc_uncorr[15] reset pin, now also the count clear
======================================= ================ ======================= ============================================================
