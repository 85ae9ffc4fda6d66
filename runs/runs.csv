run,date,commit,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell area um2
01_flow_trial,2026-12-25,c23c699,sign-off (layout timing decks),1.604,0.000,0.016,362,0,71315
02_first_full,2026-12-25,d2ab5c7,final,0.983,0.000,0.006,1991,0,723604
03_hold_margins,2026-12-25,d2ab5c7,final,0.837,0.000,0.034,1815,0,730434
04_signoff_first,2026-12-25,015a228,sign-off (all checks),0.597,0.000,0.031,1815,0,730430
05_signoff_pass,2026-12-25,96995af,sign-off (PASS),0.645,0.000,0.061,2676,0,730476
06_clean_rebuild,2026-12-25,cc60b90,sign-off (PASS),0.645,0.000,0.061,2676,0,730476
07_channels_scan_slew,2026-12-25,e8318a9,sign-off (PASS),0.468,0.000,0.028,1059,0,725230
08_clean_rebuild,2026-12-25,3af3dad,sign-off (PASS),0.468,0.000,0.028,1059,0,725230
09_closure,2026-12-25,9e61792,sign-off (OPEN: TM2.c),0.723,0.000,0.062,859,1,746751
10_release_candidate,2026-12-25,ce81edd,sign-off (OPEN: TM2.c; release FAIL),0.723,0.000,0.062,859,1,746751
11_release,2026-12-25,56b68bf,sign-off (PASS; release PASS),0.723,0.000,0.062,859,0,746751
12_release_1_1,2026-12-25,cfbe10d,sign-off (PASS; release PASS),0.332,0.000,0.062,419,0,755233
13_release_1_2,2026-12-25,45c206d,sign-off (PASS; release PASS),0.332,0.000,0.062,-,0,755233
14_trial_160,2026-12-25,4951ead,sign-off (slack; electrical; clocks),0.141,0.000,0.050,1061,0,761779
14_closure_160,2026-12-25,486af33,sign-off (PASS at 160 and 137.5 MHz),0.235,0.000,0.090,1220,0,758497
15_release_2_0,2026-12-25,5d6a72f,sign-off (PASS at 160 and 137.5 MHz; release PASS),0.235,0.000,0.090,1220,0,758497
16_gates_2_1,2026-12-26,a247d70,final (flow WNS and hold); sign-off power only (45.19 mW),0.004,0.000,0.049,1081,0,770783
16_gates_tree_2_1,2026-12-26,e3ee987,sign-off (all checks pass but record; 41.34 mW),0.347,0.000,0.100,933,0,745065
17_release_2_1,2026-12-26,9313099,sign-off (PASS at 160 and 137.5 MHz; release PASS),0.347,0.000,0.100,933,0,745065
18_release_2_2,2026-12-26,de14b5b,sign-off (PASS at 160 and 137.5 MHz; release PASS),0.347,0.000,0.100,-,0,745065
19_trial_T1,2026-12-26,uncommitted on d4ab14b,placement and congestion estimate (2.x rules),-0.85,-13.69,0.09,15890,-,-
19_trial_T2,2026-12-26,uncommitted on d4ab14b,placement and congestion estimate,-1.78,-21.38,0.11,9896,-,-
19_trial_T3,2026-12-26,uncommitted on d4ab14b,global route (overflow 10971 after the tree),-1.64,-23.77,0.11,5090,-,-
19_trial_T4,2026-12-26,f80ef64,final (flow +0.239 ns setup),-0.50,-11.69,0.11,993,0,739232
19_compact_trial,2026-12-26,e92e011,sign-off (all checks pass but record),0.191,0.000,0.050,790,0,743824
20_release_3_0,2026-12-26,5dbbef0,sign-off (PASS at hsync_compact; release PASS),0.191,0.000,0.050,790,0,743824
21_hsync64_trial,2026-12-26,a8726f3,sign-off (all checks pass but record),0.555,0.000,0.073,536,0,750512
22_release_4_0,2026-12-26,772ddf7,sign-off (PASS at hsync64; release PASS),0.555,0.000,0.073,536,0,750512
23_hand_off_4_0,2026-12-26,d1e0964,sign-off (PASS at hsync64; release PASS),0.555,0.000,0.073,536,0,750512
24_release_4_1,2026-12-27,85c54fa,sign-off (PASS at hsync64; release PASS),0.574,0.000,0.079,513,0,747578
