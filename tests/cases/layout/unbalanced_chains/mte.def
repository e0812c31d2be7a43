VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 84 ;
- core_0_0 sg13g2_sdfrbpq_1 + PLACED ( 20000 40000 ) N ;
- core_0_1 sg13g2_sdfrbpq_1 + PLACED ( 32000 40000 ) N ;
- core_0_2 sg13g2_sdfrbpq_1 + PLACED ( 44000 40000 ) N ;
- core_0_3 sg13g2_sdfrbpq_1 + PLACED ( 56000 40000 ) N ;
- core_0_4 sg13g2_sdfrbpq_1 + PLACED ( 68000 40000 ) N ;
- core_0_5 sg13g2_sdfrbpq_1 + PLACED ( 80000 40000 ) N ;
- core_0_6 sg13g2_sdfrbpq_1 + PLACED ( 92000 40000 ) N ;
- core_0_7 sg13g2_sdfrbpq_1 + PLACED ( 104000 40000 ) N ;
- core_0_8 sg13g2_sdfrbpq_1 + PLACED ( 116000 40000 ) N ;
- core_0_9 sg13g2_sdfrbpq_1 + PLACED ( 128000 40000 ) N ;
- core_0_10 sg13g2_sdfrbpq_1 + PLACED ( 140000 40000 ) N ;
- core_0_11 sg13g2_sdfrbpq_1 + PLACED ( 152000 40000 ) N ;
- core_0_12 sg13g2_sdfrbpq_1 + PLACED ( 164000 40000 ) N ;
- core_0_13 sg13g2_sdfrbpq_1 + PLACED ( 176000 40000 ) N ;
- core_1_0 sg13g2_sdfrbpq_1 + PLACED ( 20000 100000 ) N ;
- core_1_1 sg13g2_sdfrbpq_1 + PLACED ( 32000 100000 ) N ;
- core_1_2 sg13g2_sdfrbpq_1 + PLACED ( 44000 100000 ) N ;
- core_1_3 sg13g2_sdfrbpq_1 + PLACED ( 56000 100000 ) N ;
- core_1_4 sg13g2_sdfrbpq_1 + PLACED ( 68000 100000 ) N ;
- core_1_5 sg13g2_sdfrbpq_1 + PLACED ( 80000 100000 ) N ;
- core_1_6 sg13g2_sdfrbpq_1 + PLACED ( 92000 100000 ) N ;
- core_1_7 sg13g2_sdfrbpq_1 + PLACED ( 104000 100000 ) N ;
- core_1_8 sg13g2_sdfrbpq_1 + PLACED ( 116000 100000 ) N ;
- core_1_9 sg13g2_sdfrbpq_1 + PLACED ( 128000 100000 ) N ;
- core_1_10 sg13g2_sdfrbpq_1 + PLACED ( 140000 100000 ) N ;
- core_1_11 sg13g2_sdfrbpq_1 + PLACED ( 152000 100000 ) N ;
- core_1_12 sg13g2_sdfrbpq_1 + PLACED ( 164000 100000 ) N ;
- core_1_13 sg13g2_sdfrbpq_1 + PLACED ( 176000 100000 ) N ;
- core_1_14 sg13g2_sdfrbpq_1 + PLACED ( 188000 100000 ) N ;
- core_1_15 sg13g2_sdfrbpq_1 + PLACED ( 200000 100000 ) N ;
- core_1_16 sg13g2_sdfrbpq_1 + PLACED ( 212000 100000 ) N ;
- core_1_17 sg13g2_sdfrbpq_1 + PLACED ( 224000 100000 ) N ;
- core_1_18 sg13g2_sdfrbpq_1 + PLACED ( 236000 100000 ) N ;
- core_1_19 sg13g2_sdfrbpq_1 + PLACED ( 248000 100000 ) N ;
- core_2_0 sg13g2_sdfrbpq_1 + PLACED ( 20000 160000 ) N ;
- core_2_1 sg13g2_sdfrbpq_1 + PLACED ( 32000 160000 ) N ;
- core_2_2 sg13g2_sdfrbpq_1 + PLACED ( 44000 160000 ) N ;
- core_2_3 sg13g2_sdfrbpq_1 + PLACED ( 56000 160000 ) N ;
- core_2_4 sg13g2_sdfrbpq_1 + PLACED ( 68000 160000 ) N ;
- core_2_5 sg13g2_sdfrbpq_1 + PLACED ( 80000 160000 ) N ;
- core_2_6 sg13g2_sdfrbpq_1 + PLACED ( 92000 160000 ) N ;
- core_2_7 sg13g2_sdfrbpq_1 + PLACED ( 104000 160000 ) N ;
- core_2_8 sg13g2_sdfrbpq_1 + PLACED ( 116000 160000 ) N ;
- core_2_9 sg13g2_sdfrbpq_1 + PLACED ( 128000 160000 ) N ;
- core_2_10 sg13g2_sdfrbpq_1 + PLACED ( 140000 160000 ) N ;
- core_2_11 sg13g2_sdfrbpq_1 + PLACED ( 152000 160000 ) N ;
- core_2_12 sg13g2_sdfrbpq_1 + PLACED ( 164000 160000 ) N ;
- core_2_13 sg13g2_sdfrbpq_1 + PLACED ( 176000 160000 ) N ;
- core_2_14 sg13g2_sdfrbpq_1 + PLACED ( 188000 160000 ) N ;
- core_2_15 sg13g2_sdfrbpq_1 + PLACED ( 200000 160000 ) N ;
- core_2_16 sg13g2_sdfrbpq_1 + PLACED ( 212000 160000 ) N ;
- core_2_17 sg13g2_sdfrbpq_1 + PLACED ( 224000 160000 ) N ;
- core_2_18 sg13g2_sdfrbpq_1 + PLACED ( 236000 160000 ) N ;
- core_2_19 sg13g2_sdfrbpq_1 + PLACED ( 248000 160000 ) N ;
- core_3_0 sg13g2_sdfrbpq_1 + PLACED ( 20000 220000 ) N ;
- core_3_1 sg13g2_sdfrbpq_1 + PLACED ( 32000 220000 ) N ;
- core_3_2 sg13g2_sdfrbpq_1 + PLACED ( 44000 220000 ) N ;
- core_3_3 sg13g2_sdfrbpq_1 + PLACED ( 56000 220000 ) N ;
- core_3_4 sg13g2_sdfrbpq_1 + PLACED ( 68000 220000 ) N ;
- core_3_5 sg13g2_sdfrbpq_1 + PLACED ( 80000 220000 ) N ;
- core_3_6 sg13g2_sdfrbpq_1 + PLACED ( 92000 220000 ) N ;
- core_3_7 sg13g2_sdfrbpq_1 + PLACED ( 104000 220000 ) N ;
- core_3_8 sg13g2_sdfrbpq_1 + PLACED ( 116000 220000 ) N ;
- core_3_9 sg13g2_sdfrbpq_1 + PLACED ( 128000 220000 ) N ;
- core_3_10 sg13g2_sdfrbpq_1 + PLACED ( 140000 220000 ) N ;
- core_3_11 sg13g2_sdfrbpq_1 + PLACED ( 152000 220000 ) N ;
- core_3_12 sg13g2_sdfrbpq_1 + PLACED ( 164000 220000 ) N ;
- core_3_13 sg13g2_sdfrbpq_1 + PLACED ( 176000 220000 ) N ;
- core_3_14 sg13g2_sdfrbpq_1 + PLACED ( 188000 220000 ) N ;
- core_3_15 sg13g2_sdfrbpq_1 + PLACED ( 200000 220000 ) N ;
- core_3_16 sg13g2_sdfrbpq_1 + PLACED ( 212000 220000 ) N ;
- core_3_17 sg13g2_sdfrbpq_1 + PLACED ( 224000 220000 ) N ;
- core_3_18 sg13g2_sdfrbpq_1 + PLACED ( 236000 220000 ) N ;
- core_3_19 sg13g2_sdfrbpq_1 + PLACED ( 248000 220000 ) N ;
- core_3_20 sg13g2_sdfrbpq_1 + PLACED ( 260000 220000 ) N ;
- core_3_21 sg13g2_sdfrbpq_1 + PLACED ( 272000 220000 ) N ;
- ring_0 sg13g2_sdfrbpq_1 + PLACED ( 340000 40000 ) N ;
- ring_1 sg13g2_sdfrbpq_1 + PLACED ( 340000 48000 ) N ;
- ring_2 sg13g2_sdfrbpq_1 + PLACED ( 340000 56000 ) N ;
- ring_3 sg13g2_sdfrbpq_1 + PLACED ( 340000 64000 ) N ;
- scan_lockup_0 sg13g2_dllrq_1 + PLACED ( 320000 40000 ) N ;
- scan_lockup_1 sg13g2_dllrq_1 + PLACED ( 320000 80000 ) N ;
- u_rring_core.u_config_req_sync.stage1$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 300000 60000 ) N ;
- u_rring_core.u_config_req_sync.q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 300000 80000 ) N ;
END COMPONENTS
PINS 11 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 200000 ) N ;
- clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 400000 200000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 150000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 160000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 240000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 170000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 250000 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 180000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 260000 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 190000 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 270000 0 ) N ;
END PINS
NETS 91 ;
- clk_core ( PIN clk_core ) ( core_0_0 CLK ) ( core_0_1 CLK ) ( core_0_2 CLK ) ( core_0_3 CLK ) ( core_0_4 CLK ) ( core_0_5 CLK ) ( core_0_6 CLK ) ( core_0_7 CLK ) ( core_0_8 CLK ) ( core_0_9 CLK ) ( core_0_10 CLK ) ( core_0_11 CLK ) ( core_0_12 CLK ) ( core_0_13 CLK ) ( core_1_0 CLK ) ( core_1_1 CLK ) ( core_1_2 CLK ) ( core_1_3 CLK ) ( core_1_4 CLK ) ( core_1_5 CLK ) ( core_1_6 CLK ) ( core_1_7 CLK ) ( core_1_8 CLK ) ( core_1_9 CLK ) ( core_1_10 CLK ) ( core_1_11 CLK ) ( core_1_12 CLK ) ( core_1_13 CLK ) ( core_1_14 CLK ) ( core_1_15 CLK ) ( core_1_16 CLK ) ( core_1_17 CLK ) ( core_1_18 CLK ) ( core_1_19 CLK ) ( core_2_0 CLK ) ( core_2_1 CLK ) ( core_2_2 CLK ) ( core_2_3 CLK ) ( core_2_4 CLK ) ( core_2_5 CLK ) ( core_2_6 CLK ) ( core_2_7 CLK ) ( core_2_8 CLK ) ( core_2_9 CLK ) ( core_2_10 CLK ) ( core_2_11 CLK ) ( core_2_12 CLK ) ( core_2_13 CLK ) ( core_2_14 CLK ) ( core_2_15 CLK ) ( core_2_16 CLK ) ( core_2_17 CLK ) ( core_2_18 CLK ) ( core_2_19 CLK ) ( core_3_0 CLK ) ( core_3_1 CLK ) ( core_3_2 CLK ) ( core_3_3 CLK ) ( core_3_4 CLK ) ( core_3_5 CLK ) ( core_3_6 CLK ) ( core_3_7 CLK ) ( core_3_8 CLK ) ( core_3_9 CLK ) ( core_3_10 CLK ) ( core_3_11 CLK ) ( core_3_12 CLK ) ( core_3_13 CLK ) ( core_3_14 CLK ) ( core_3_15 CLK ) ( core_3_16 CLK ) ( core_3_17 CLK ) ( core_3_18 CLK ) ( core_3_19 CLK ) ( core_3_20 CLK ) ( core_3_21 CLK ) ( scan_lockup_0 GATE_N ) ( u_rring_core.u_config_req_sync.stage1$_DFF_PN0_ CLK ) ( u_rring_core.u_config_req_sync.q$_DFF_PN0_ CLK ) + USE SIGNAL ;
- clk_ring ( PIN clk_ring ) ( ring_0 CLK ) ( ring_1 CLK ) ( ring_2 CLK ) ( ring_3 CLK ) ( scan_lockup_1 GATE_N ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( core_0_0 SCE ) ( core_0_1 SCE ) ( core_0_2 SCE ) ( core_0_3 SCE ) ( core_0_4 SCE ) ( core_0_5 SCE ) ( core_0_6 SCE ) ( core_0_7 SCE ) ( core_0_8 SCE ) ( core_0_9 SCE ) ( core_0_10 SCE ) ( core_0_11 SCE ) ( core_0_12 SCE ) ( core_0_13 SCE ) ( core_1_0 SCE ) ( core_1_1 SCE ) ( core_1_2 SCE ) ( core_1_3 SCE ) ( core_1_4 SCE ) ( core_1_5 SCE ) ( core_1_6 SCE ) ( core_1_7 SCE ) ( core_1_8 SCE ) ( core_1_9 SCE ) ( core_1_10 SCE ) ( core_1_11 SCE ) ( core_1_12 SCE ) ( core_1_13 SCE ) ( core_1_14 SCE ) ( core_1_15 SCE ) ( core_1_16 SCE ) ( core_1_17 SCE ) ( core_1_18 SCE ) ( core_1_19 SCE ) ( core_2_0 SCE ) ( core_2_1 SCE ) ( core_2_2 SCE ) ( core_2_3 SCE ) ( core_2_4 SCE ) ( core_2_5 SCE ) ( core_2_6 SCE ) ( core_2_7 SCE ) ( core_2_8 SCE ) ( core_2_9 SCE ) ( core_2_10 SCE ) ( core_2_11 SCE ) ( core_2_12 SCE ) ( core_2_13 SCE ) ( core_2_14 SCE ) ( core_2_15 SCE ) ( core_2_16 SCE ) ( core_2_17 SCE ) ( core_2_18 SCE ) ( core_2_19 SCE ) ( core_3_0 SCE ) ( core_3_1 SCE ) ( core_3_2 SCE ) ( core_3_3 SCE ) ( core_3_4 SCE ) ( core_3_5 SCE ) ( core_3_6 SCE ) ( core_3_7 SCE ) ( core_3_8 SCE ) ( core_3_9 SCE ) ( core_3_10 SCE ) ( core_3_11 SCE ) ( core_3_12 SCE ) ( core_3_13 SCE ) ( core_3_14 SCE ) ( core_3_15 SCE ) ( core_3_16 SCE ) ( core_3_17 SCE ) ( core_3_18 SCE ) ( core_3_19 SCE ) ( core_3_20 SCE ) ( core_3_21 SCE ) ( ring_0 SCE ) ( ring_1 SCE ) ( ring_2 SCE ) ( ring_3 SCE ) ( u_rring_core.u_config_req_sync.stage1$_DFF_PN0_ SCE ) ( u_rring_core.u_config_req_sync.q$_DFF_PN0_ SCE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( core_0_0 SCD ) + USE SIGNAL ;
- core_0_0_q ( core_0_0 Q ) ( core_0_1 SCD ) + USE SIGNAL ;
- core_0_1_q ( core_0_1 Q ) ( core_0_2 SCD ) + USE SIGNAL ;
- core_0_2_q ( core_0_2 Q ) ( u_rring_core.u_config_req_sync.stage1$_DFF_PN0_ SCD ) + USE SIGNAL ;
- u_rring_core.u_config_req_sync.stage1$_DFF_PN0__q ( u_rring_core.u_config_req_sync.stage1$_DFF_PN0_ Q ) ( u_rring_core.u_config_req_sync.q$_DFF_PN0_ SCD ) ( u_rring_core.u_config_req_sync.q$_DFF_PN0_ D ) + USE SIGNAL ;
- u_rring_core.u_config_req_sync.q$_DFF_PN0__q ( u_rring_core.u_config_req_sync.q$_DFF_PN0_ Q ) ( core_0_3 SCD ) + USE SIGNAL ;
- core_0_3_q ( core_0_3 Q ) ( scan_lockup_0 D ) + USE SIGNAL ;
- scan_lockup_0_q ( scan_lockup_0 Q ) ( ring_0 SCD ) + USE SIGNAL ;
- ring_0_q ( ring_0 Q ) ( ring_1 SCD ) + USE SIGNAL ;
- ring_1_q ( ring_1 Q ) ( ring_2 SCD ) + USE SIGNAL ;
- ring_2_q ( ring_2 Q ) ( ring_3 SCD ) + USE SIGNAL ;
- ring_3_q ( ring_3 Q ) ( scan_lockup_1 D ) ( u_rring_core.u_config_req_sync.stage1$_DFF_PN0_ D ) + USE SIGNAL ;
- scan_lockup_1_q ( scan_lockup_1 Q ) ( core_0_4 SCD ) + USE SIGNAL ;
- core_0_4_q ( core_0_4 Q ) ( core_0_5 SCD ) + USE SIGNAL ;
- core_0_5_q ( core_0_5 Q ) ( core_0_6 SCD ) + USE SIGNAL ;
- core_0_6_q ( core_0_6 Q ) ( core_0_7 SCD ) + USE SIGNAL ;
- core_0_7_q ( core_0_7 Q ) ( core_0_8 SCD ) + USE SIGNAL ;
- core_0_8_q ( core_0_8 Q ) ( core_0_9 SCD ) + USE SIGNAL ;
- core_0_9_q ( core_0_9 Q ) ( core_0_10 SCD ) + USE SIGNAL ;
- core_0_10_q ( core_0_10 Q ) ( core_0_11 SCD ) + USE SIGNAL ;
- core_0_11_q ( core_0_11 Q ) ( core_0_12 SCD ) + USE SIGNAL ;
- core_0_12_q ( core_0_12 Q ) ( core_0_13 SCD ) + USE SIGNAL ;
- core_0_13_q ( core_0_13 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( core_1_0 SCD ) + USE SIGNAL ;
- core_1_0_q ( core_1_0 Q ) ( core_1_1 SCD ) + USE SIGNAL ;
- core_1_1_q ( core_1_1 Q ) ( core_1_2 SCD ) + USE SIGNAL ;
- core_1_2_q ( core_1_2 Q ) ( core_1_3 SCD ) + USE SIGNAL ;
- core_1_3_q ( core_1_3 Q ) ( core_1_4 SCD ) + USE SIGNAL ;
- core_1_4_q ( core_1_4 Q ) ( core_1_5 SCD ) + USE SIGNAL ;
- core_1_5_q ( core_1_5 Q ) ( core_1_6 SCD ) + USE SIGNAL ;
- core_1_6_q ( core_1_6 Q ) ( core_1_7 SCD ) + USE SIGNAL ;
- core_1_7_q ( core_1_7 Q ) ( core_1_8 SCD ) + USE SIGNAL ;
- core_1_8_q ( core_1_8 Q ) ( core_1_9 SCD ) + USE SIGNAL ;
- core_1_9_q ( core_1_9 Q ) ( core_1_10 SCD ) + USE SIGNAL ;
- core_1_10_q ( core_1_10 Q ) ( core_1_11 SCD ) + USE SIGNAL ;
- core_1_11_q ( core_1_11 Q ) ( core_1_12 SCD ) + USE SIGNAL ;
- core_1_12_q ( core_1_12 Q ) ( core_1_13 SCD ) + USE SIGNAL ;
- core_1_13_q ( core_1_13 Q ) ( core_1_14 SCD ) + USE SIGNAL ;
- core_1_14_q ( core_1_14 Q ) ( core_1_15 SCD ) + USE SIGNAL ;
- core_1_15_q ( core_1_15 Q ) ( core_1_16 SCD ) + USE SIGNAL ;
- core_1_16_q ( core_1_16 Q ) ( core_1_17 SCD ) + USE SIGNAL ;
- core_1_17_q ( core_1_17 Q ) ( core_1_18 SCD ) + USE SIGNAL ;
- core_1_18_q ( core_1_18 Q ) ( core_1_19 SCD ) + USE SIGNAL ;
- core_1_19_q ( core_1_19 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
- scan_in[2] ( PIN scan_in[2] ) ( core_2_0 SCD ) + USE SIGNAL ;
- core_2_0_q ( core_2_0 Q ) ( core_2_1 SCD ) + USE SIGNAL ;
- core_2_1_q ( core_2_1 Q ) ( core_2_2 SCD ) + USE SIGNAL ;
- core_2_2_q ( core_2_2 Q ) ( core_2_3 SCD ) + USE SIGNAL ;
- core_2_3_q ( core_2_3 Q ) ( core_2_4 SCD ) + USE SIGNAL ;
- core_2_4_q ( core_2_4 Q ) ( core_2_5 SCD ) + USE SIGNAL ;
- core_2_5_q ( core_2_5 Q ) ( core_2_6 SCD ) + USE SIGNAL ;
- core_2_6_q ( core_2_6 Q ) ( core_2_7 SCD ) + USE SIGNAL ;
- core_2_7_q ( core_2_7 Q ) ( core_2_8 SCD ) + USE SIGNAL ;
- core_2_8_q ( core_2_8 Q ) ( core_2_9 SCD ) + USE SIGNAL ;
- core_2_9_q ( core_2_9 Q ) ( core_2_10 SCD ) + USE SIGNAL ;
- core_2_10_q ( core_2_10 Q ) ( core_2_11 SCD ) + USE SIGNAL ;
- core_2_11_q ( core_2_11 Q ) ( core_2_12 SCD ) + USE SIGNAL ;
- core_2_12_q ( core_2_12 Q ) ( core_2_13 SCD ) + USE SIGNAL ;
- core_2_13_q ( core_2_13 Q ) ( core_2_14 SCD ) + USE SIGNAL ;
- core_2_14_q ( core_2_14 Q ) ( core_2_15 SCD ) + USE SIGNAL ;
- core_2_15_q ( core_2_15 Q ) ( core_2_16 SCD ) + USE SIGNAL ;
- core_2_16_q ( core_2_16 Q ) ( core_2_17 SCD ) + USE SIGNAL ;
- core_2_17_q ( core_2_17 Q ) ( core_2_18 SCD ) + USE SIGNAL ;
- core_2_18_q ( core_2_18 Q ) ( core_2_19 SCD ) + USE SIGNAL ;
- core_2_19_q ( core_2_19 Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
- scan_in[3] ( PIN scan_in[3] ) ( core_3_0 SCD ) + USE SIGNAL ;
- core_3_0_q ( core_3_0 Q ) ( core_3_1 SCD ) + USE SIGNAL ;
- core_3_1_q ( core_3_1 Q ) ( core_3_2 SCD ) + USE SIGNAL ;
- core_3_2_q ( core_3_2 Q ) ( core_3_3 SCD ) + USE SIGNAL ;
- core_3_3_q ( core_3_3 Q ) ( core_3_4 SCD ) + USE SIGNAL ;
- core_3_4_q ( core_3_4 Q ) ( core_3_5 SCD ) + USE SIGNAL ;
- core_3_5_q ( core_3_5 Q ) ( core_3_6 SCD ) + USE SIGNAL ;
- core_3_6_q ( core_3_6 Q ) ( core_3_7 SCD ) + USE SIGNAL ;
- core_3_7_q ( core_3_7 Q ) ( core_3_8 SCD ) + USE SIGNAL ;
- core_3_8_q ( core_3_8 Q ) ( core_3_9 SCD ) + USE SIGNAL ;
- core_3_9_q ( core_3_9 Q ) ( core_3_10 SCD ) + USE SIGNAL ;
- core_3_10_q ( core_3_10 Q ) ( core_3_11 SCD ) + USE SIGNAL ;
- core_3_11_q ( core_3_11 Q ) ( core_3_12 SCD ) + USE SIGNAL ;
- core_3_12_q ( core_3_12 Q ) ( core_3_13 SCD ) + USE SIGNAL ;
- core_3_13_q ( core_3_13 Q ) ( core_3_14 SCD ) + USE SIGNAL ;
- core_3_14_q ( core_3_14 Q ) ( core_3_15 SCD ) + USE SIGNAL ;
- core_3_15_q ( core_3_15 Q ) ( core_3_16 SCD ) + USE SIGNAL ;
- core_3_16_q ( core_3_16 Q ) ( core_3_17 SCD ) + USE SIGNAL ;
- core_3_17_q ( core_3_17 Q ) ( core_3_18 SCD ) + USE SIGNAL ;
- core_3_18_q ( core_3_18 Q ) ( core_3_19 SCD ) + USE SIGNAL ;
- core_3_19_q ( core_3_19 Q ) ( core_3_20 SCD ) + USE SIGNAL ;
- core_3_20_q ( core_3_20 Q ) ( core_3_21 SCD ) + USE SIGNAL ;
- core_3_21_q ( core_3_21 Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
