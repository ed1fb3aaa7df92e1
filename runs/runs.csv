run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,record
r01,2026-12-22,2bc161e,siit_lane,synthesis,-169.5,,,,,6372,37458,first-synthesis.rst
r01,2026-12-22,2bc161e,siit_map,synthesis,-40.7,,,,,2649,16098,first-synthesis.rst
r01,2026-12-22,2bc161e,siit,synthesis,-1.1,,,,,1118,8006,first-synthesis.rst
r02,2026-12-22,2bc161e,siit_map,synthesis,-90.2,,,,,2919,17836,bank-queue-depth.rst
r03,2026-12-23,c828421,siit,bench depth 4 10 12,,,,,,,,bank-queue-depth.rst
r04,2026-12-22,before a66c3a5,siit_lane,placement,-38.6,-73014,,,,7837,45122,placement-first-outlines.rst
r04,2026-12-22,before a66c3a5,siit_map,placement,-5.6,-292,,,,,21302,placement-first-outlines.rst
r04,2026-12-22,before a66c3a5,siit,placement,-150.6,-9699,,,,,25256,placement-first-outlines.rst
r05,2026-12-23,8cdb8f0,siit_lane,placement,52.0,0,,,,8052,43803,placement-synthesized-outlines.rst
r05,2026-12-23,8cdb8f0,siit_map,placement,94.9,0,,,,3826,21205,placement-synthesized-outlines.rst
r05,2026-12-23,8cdb8f0,siit,placement,66.6,0,,,,2597,17545,placement-synthesized-outlines.rst
r06,2026-12-23,7205d6e,siit_lane,placement,53.4,0,,,,8087,44005,placement-corrected-outlines.rst
r06,2026-12-23,7205d6e,siit_map,placement,88.4,0,,,,3836,21430,placement-corrected-outlines.rst
r06,2026-12-23,7205d6e,siit,placement,76.6,0,,173 to 0,,2480,15685,placement-corrected-outlines.rst
r07,2026-12-23,a6292cf,siit_lane,placement,48.8,0,,,,8102,45342,ci-run.rst
r08,2026-12-23,5593527,siit_lane,route (first outline),-4.5,-67.9,-7.7,,3,9301,60008,first-routed-pass.rst
r08,2026-12-23,5593527,siit_map,route (first outline),7.9,0,8.5,,0,,,first-routed-pass.rst
r09,2026-12-23,5593527,siit_map,sign-off (first outline; FAIL),-0.3,-0.3,4.4,,,4179,,first-routed-pass.rst
r10,2026-12-23,d5715dc,siit_lane,route,19.7,0,11.9,,0,9298,60531,first-routed-pass.rst
r10,2026-12-23,d5715dc,siit_map,route,14.8,0,10.7,,0,4454,29920,first-routed-pass.rst
r10,2026-12-23,d5715dc,siit_map,sign-off (PASS),17.7,0,9.1,,0,4246,,first-routed-pass.rst
r11,2026-12-23,2dda4e5,siit,route (failed),,,,381% at one channel,15476,,,first-routed-pass.rst
r12,2026-12-23,d639394,siit_lane,route,8.3,0,12.0,,0,9340,61030,first-routed-pass.rst
r12,2026-12-23,d639394,siit_map,route,17.0,0,10.1,,0,4493,30479,first-routed-pass.rst
r12,2026-12-23,d639394,siit,route,36.3,0,9.8,,0,3290,28442,first-routed-pass.rst
r12,2026-12-23,d639394,flat,flat timing,24.3,0,9.5,,,,303041,first-routed-pass.rst
r13,2026-12-23,e7c9fb7,all,CI from a clean clone (18 min; coverage and mutants),,,,,,,,ci-run.rst
r12,2026-12-23,d639394,siit_lane,sign-off (PASS),1.2,0,11.4,,0,9262,,signoff-r12.rst
r12,2026-12-23,d639394,siit_map,sign-off (PASS),17.7,0,10.8,,0,4387,,signoff-r12.rst
r12,2026-12-23,60d0686,siit,sign-off (FAIL: ir drc levels; open: clocks electrical),8.2,0,8.6,,34746 (V6),3070,,signoff-r12.rst
r14,2026-12-23,8b81c1f,siit_lane,sign-off again on the rewritten GDS (PASS),1.2,0,11.4,,0,9262,,signoff-r12.rst
r14,2026-12-23,8b81c1f,siit_map,sign-off again on the rewritten GDS (PASS),17.7,0,10.8,,0,4387,,signoff-r12.rst
r14,2026-12-23,8b81c1f,siit,sign-off (OPEN: ir drc clocks electrical pending),8.2,0,8.6,,34746 (V6),3070,,signoff-r12.rst
r15,2026-12-23,a44c0fa,all,make -k signoff from a clean clone (1 h 43 min; lane and map PASS; top OPEN as r14; totals FAIL),8.3,0,,,,,303041,top-supply-and-clean-signoff.rst
r16,2026-12-23,5e3f402,siit,route (top fixes: pin pieces; M8/M9 mesh; far spare leaves; slow nets),30.1,0,10.1,,0,3757,33127,top-supply-and-clean-signoff.rst
r16,2026-12-23,5e3f402,flat,flat timing,24.5,0,9.7,,,,307726,top-supply-and-clean-signoff.rst
r16,2026-12-23,a95148d,siit_lane,sign-off (PASS),1.2,0,11.4,,0,9262,,top-supply-and-clean-signoff.rst
r16,2026-12-23,a95148d,siit_map,sign-off (PASS),17.7,0,10.8,,0,4387,,top-supply-and-clean-signoff.rst
r17,2026-12-23,7f3675c,siit,sign-off (PASS),24.7,0,8.2,,0,3537,,top-supply-and-clean-signoff.rst
r18,2026-12-23,20e66c8,siit_lane,route (hold repair at its cause),14.6,0,5.1,,0,8774,50657,hold-repair-closure.rst
r18,2026-12-23,20e66c8,siit_map,route (hold repair at its cause),45.7,0,5.7,,0,4201,24501,hold-repair-closure.rst
r18,2026-12-23,20e66c8,siit,route (hold repair at its cause),34.2,0,5.3,,0,2605,19818,hold-repair-closure.rst
r18,2026-12-23,20e66c8,flat,flat timing,14.5,0,5.1,,,,246947,hold-repair-closure.rst
r19,2026-12-23,20e66c8,siit_lane,make signoff from a clean clone (FAIL: hold -0.35 ps; record),20.9,0,-0.4,,0,8695,,hold-repair-closure.rst
r20,2026-12-23,fd0460e,siit_lane,route (routed repair in rounds; 6.5 ps kept),15.1,0,6.6,,0,8776,50693,hold-repair-closure.rst
r20,2026-12-23,fd0460e,siit,route (80 ps more hold on the top's scan outputs),31.1,0,5.1,,0,2685,20684,hold-repair-closure.rst
r20,2026-12-23,fd0460e,flat,flat timing,15.0,0,5.5,,,,247957,hold-repair-closure.rst
r20,2026-12-23,fd0460e,siit_lane,sign-off (PASS),21.3,0,3.6,,0,8698,,hold-repair-closure.rst
r20,2026-12-23,fd0460e,siit_map,sign-off (PASS),58.0,0,3.1,,0,4095,,hold-repair-closure.rst
r21,2026-12-23,cfe4129,siit_lane,make signoff from a clean clone (PASS),21.3,0,3.6,,0,8698,50693,release-1.0.rst
r21,2026-12-23,cfe4129,siit_map,make signoff from a clean clone (PASS),58.0,0,3.1,,0,4095,24501,release-1.0.rst
r21,2026-12-23,cfe4129,siit,make signoff from a clean clone (PASS),32.7,0,1.8,,0,2465,20684,release-1.0.rst
r21,2026-12-23,cfe4129,siit_lane_b0,make signoff from a clean clone (PASS),21.3,0,3.6,,0,8698,50693,release-1.0.rst
r21,2026-12-23,cfe4129,siit_map_b0,make signoff from a clean clone (PASS),57.2,0,2.9,,0,4095,24501,release-1.0.rst
r21,2026-12-23,cfe4129,siit_b0,make signoff from a clean clone (FAIL: frozen start equals final),32.7,0,1.8,,0,2465,20684,release-1.0.rst
r22,2026-12-24,3ce8053,flat,flat timing A0,15.0,0,5.5,,,,247957,release-1.0.rst
r22,2026-12-24,3ce8053,flat_b0,flat timing B0,15.0,0,3.7,,,,247957,release-1.0.rst
r23,2026-12-24,3ce8053,siit_lane,release run (PASS),21.3,0,3.6,,0,8698,50693,release-1.0.rst
r23,2026-12-24,3ce8053,siit_map,release run (PASS),58.0,0,3.1,,0,4095,24501,release-1.0.rst
r23,2026-12-24,3ce8053,siit,release run (PASS),32.7,0,1.8,,0,2465,20684,release-1.0.rst
r23,2026-12-24,3ce8053,siit_lane_b0,release run (PASS),21.3,0,3.6,,0,8698,50693,release-1.0.rst
r23,2026-12-24,3ce8053,siit_map_b0,release run (PASS),57.2,0,2.9,,0,4095,24501,release-1.0.rst
r23,2026-12-24,3ce8053,siit_b0,release run (PASS),32.7,0,1.8,,0,2465,20684,release-1.0.rst
r32,2026-12-24,d38417b,siit_lane_1250,hold ECO after routing; sign-off timing checks,10.4,0,0.5,,0,8756,50902,grade-1250-closure.rst
r33,2026-12-24,a16208f,siit_1250,whole sign-off (FAIL: levels),16.6,0,1.4,,0,2430,,grade-1250-closure.rst
r35,2026-12-24,f70386a,siit_1250,rebuilt on the ECO'd lane; sign-off timing checks (FAIL),-6.6,,,,,,21600,grade-1250-closure.rst
r37,2026-12-24,507b1df,siit_1250,sign-off timing checks,12.8,0,7.0,,,2687,20645,grade-1250-closure.rst
r37,2026-12-24,507b1df,flat_1250,flat timing of the grade (FAIL),-1.2,-1.2,5.7,,,,250221,grade-1250-closure.rst
r36,2026-12-24,507b1df,siit_lane,release run from a fresh clone (PASS),21.3,0,3.6,,0,8698,50693,release-1.1.rst
r36,2026-12-24,507b1df,siit_map,release run from a fresh clone (PASS),58.0,0,3.1,,0,4095,24501,release-1.1.rst
r36,2026-12-24,507b1df,siit,release run from a fresh clone (PASS),32.7,0,1.8,,0,2465,20684,release-1.1.rst
r36,2026-12-24,507b1df,siit_lane_1250,release run from a fresh clone (PASS),10.4,0,0.5,,0,8756,50902,release-1.1.rst
r36,2026-12-24,507b1df,siit_map_1250,release run from a fresh clone (PASS),14.7,0,5.7,,0,4294,25968,release-1.1.rst
r36,2026-12-24,507b1df,siit_1250,release run from a fresh clone (PASS),12.8,0,4.4,,0,2687,20645,release-1.1.rst
r36,2026-12-24,507b1df,siit_lane_b0,release run from a fresh clone (PASS),21.3,0,3.6,,0,8698,50693,release-1.1.rst
r36,2026-12-24,507b1df,siit_map_b0,release run from a fresh clone (PASS),57.2,0,2.9,,0,4095,24501,release-1.1.rst
r39,2026-12-24,6eeb4cd,siit_1250,final (sign-off timing checks only),24.6,0,3.6,,,2648,19962,grade-1250-closure.rst
r38,2026-12-24,411e202,siit_lane,release run from a fresh clone (PASS),21.3,0,3.6,,0,,50693,release-1.1.rst
r38,2026-12-24,411e202,siit_map,release run from a fresh clone (PASS),58.0,0,3.1,,0,,24501,release-1.1.rst
r38,2026-12-24,411e202,siit,release run from a fresh clone (PASS),32.7,0,1.8,,0,,20684,release-1.1.rst
r38,2026-12-24,411e202,siit_lane_b0,release run from a fresh clone (PASS),21.3,0,3.6,,0,,50693,release-1.1.rst
r38,2026-12-24,411e202,siit_map_b0,release run from a fresh clone (PASS),57.2,0,2.9,,0,,24501,release-1.1.rst
r38,2026-12-24,411e202,siit_b0,release run from a fresh clone (PASS),32.7,0,1.8,,0,,20684,release-1.1.rst
r38,2026-12-25,411e202,siit_lane_1250,release run from a fresh clone (PASS),10.4,0,0.5,,0,,50902,release-1.1.rst
r38,2026-12-25,411e202,siit_map_1250,release run from a fresh clone (PASS),14.7,0,5.7,,0,,25968,release-1.1.rst
r38,2026-12-25,411e202,siit_1250,release run from a fresh clone (PASS),12.8,0,4.4,,0,,20645,release-1.1.rst
r40,2026-12-25,98f0af3,siit_1250,whole sign-off run (PASS),24.6,0,3.6,,0,,19962,grade-1250-closure.rst
r42,2026-12-25,160e63c,siit_lane_1250,correlation with sign-off (mended sessions within 1.2 ps),,,,,,,,grade-1250-correlation.rst
r42,2026-12-25,160e63c,siit_map_1250,correlation with sign-off (mended sessions within 0.9 ps),,,,,,,,grade-1250-correlation.rst
r42,2026-12-25,160e63c,siit_1250,correlation with sign-off (mended sessions within 0.2 ps),,,,,,,,grade-1250-correlation.rst
r43,2026-12-25,160e63c,siit_lane_1250,rebuilt on the correlated flow (sign-off --only timing),6.2,0,2.5,,,8654.0,50045,grade-1250-correlation.rst
r43,2026-12-25,160e63c,siit_map_1250,rebuilt on the correlated flow (sign-off --only timing),7.1,0,3.8,,,4111.7,25138,grade-1250-correlation.rst
r43,2026-12-25,160e63c,siit_1250,rebuilt on the correlated flow (sign-off --only timing),8.0,0,3.6,,,2412.2,19937,grade-1250-correlation.rst
r41,2026-12-25,ef742fe,siit_lane,release run from a fresh clone (PASS),21.3,0,3.6,,0,8697.6,50693,release-1.1.1.rst
r41,2026-12-25,ef742fe,siit_map,release run from a fresh clone (PASS),58.0,0,3.1,,0,4095.3,24501,release-1.1.1.rst
r41,2026-12-25,ef742fe,siit,release run from a fresh clone (PASS),32.7,0,1.8,,0,2464.9,20684,release-1.1.1.rst
r41,2026-12-25,ef742fe,siit_lane_b0,release run from a fresh clone (PASS),21.3,0,3.6,,0,8697.6,50693,release-1.1.1.rst
r41,2026-12-25,ef742fe,siit_map_b0,release run from a fresh clone (PASS),57.2,0,2.9,,0,4095.3,24501,release-1.1.1.rst
r41,2026-12-25,ef742fe,siit_b0,release run from a fresh clone (PASS),32.7,0,1.8,,0,2464.9,20684,release-1.1.1.rst
r41,2026-12-25,ef742fe,siit_lane_1250,release run from a fresh clone (PASS),10.4,0,0.5,,0,8677.4,50902,release-1.1.1.rst
r41,2026-12-25,ef742fe,siit_map_1250,release run from a fresh clone (PASS),14.7,0,5.7,,0,4187.7,25968,release-1.1.1.rst
r41,2026-12-25,ef742fe,siit_1250,release run from a fresh clone (PASS),24.6,0,3.6,,0,2427.1,19962,release-1.1.1.rst
r45,2026-12-25,58a98cf,siit_lane_1250,whole sign-off run (PASS; recorded),6.2,0,2.5,,0,8654.0,50045,grade-1250-correlation.rst
r45,2026-12-25,58a98cf,siit_map_1250,whole sign-off run (PASS; recorded),7.1,0,3.8,,0,4111.7,25138,grade-1250-correlation.rst
r45,2026-12-25,58a98cf,siit_1250,whole sign-off run (PASS; recorded),8.0,0,3.6,,0,2412.2,19937,grade-1250-correlation.rst
r46,2026-12-25,bc6b999,siit_lane,whole sign-off run (OPEN: scan_en hold in shift and port buffer; recorded),21.3,0,-45.2,,0,8697.6,50693,small-datagrams-and-scan-enable.rst
r46,2026-12-25,bc6b999,siit_map,whole sign-off run (OPEN: scan_en hold in shift and port buffer; recorded),58.0,0,-50.2,,0,4095.3,24501,small-datagrams-and-scan-enable.rst
r47,2026-12-25,93fccf6,siit_lane_1250,whole sign-off run (PASS; recorded),6.4,0,3.6,,0,9181.1,53617,small-datagrams-and-scan-enable.rst
r47,2026-12-25,93fccf6,siit_map_1250,whole sign-off run (PASS; recorded),7.1,0,3.8,,0,4112.3,25146,small-datagrams-and-scan-enable.rst
r46,2026-12-25,3d893c0,siit,whole sign-off run (OPEN: scan_en hold in shift; rate goal; levels; recorded),32.7,0,-7.5,,0,2464.9,20684,small-datagrams-and-scan-enable.rst
r47,2026-12-25,3d893c0,siit_1250,whole sign-off run (PASS; recorded),2.4,0,0.7,,0,2441.4,19882,small-datagrams-and-scan-enable.rst
r46,2026-12-25,343e8b2,siit_lane_b0,whole sign-off run (OPEN: scan_en hold in shift and port buffer; recorded),21.3,0,-45.2,,0,8697.6,50693,small-datagrams-and-scan-enable.rst
r48,2026-12-25,3768867,siit_map_b0,whole sign-off run (OPEN: scan_en hold in shift and port buffer; recorded),57.2,0,-50.2,,0,4095.3,24501,small-datagrams-and-scan-enable.rst
r48,2026-12-25,3768867,siit_b0,whole sign-off run (OPEN: scan_en hold in shift; rate goal; levels; recorded),32.7,0,-7.5,,0,2464.9,20684,small-datagrams-and-scan-enable.rst
r49,2026-12-25,fde4471,siit_lane_1250,whole sign-off run (PASS; recorded),1.4,0,3.8,,0,9284.6,54021,small-datagrams-and-scan-enable.rst
r49,2026-12-26,fde4471,siit_map_1250,whole sign-off run (PASS; recorded),7.1,0,3.8,,0,4112.3,25146,small-datagrams-and-scan-enable.rst
r49,2026-12-26,fde4471,siit_1250,whole sign-off run (PASS; recorded),14.3,0,1.5,,0,2388.1,19401,small-datagrams-and-scan-enable.rst
r50,2026-12-26,ef4ff38,siit_lane_1250,sign-off timing of the first layout on the mended RTL (FAIL: setup on lkr_* and ingress ports; not kept),-25.7,,3.5,,,,53804,paused-source-and-long-datagrams.rst
r50,2026-12-26,1acd6b4,siit_1250,sign-off timing of the top on the lane with port registers placed (FAIL: hold at out0_tready; not kept),0.2,,-5.4,,,,19410,paused-source-and-long-datagrams.rst
r50,2026-12-26,e34fbcf,siit_1250,sign-off timing of the top on the lane with out_tready at -15 ps (FAIL: shift hold at u_regs.tbl_addr[95]; not kept),12.3,,-1.3,,,,19858,paused-source-and-long-datagrams.rst
r50,2026-12-26,55786cb,siit_lane_1250,whole sign-off run (PASS; recorded),6.8,0,4.0,,0,9310.7,54082,paused-source-and-long-datagrams.rst
r50,2026-12-26,55786cb,siit_map_1250,whole sign-off run (PASS; recorded),7.1,0,3.8,,0,4112.3,25146,paused-source-and-long-datagrams.rst
r50,2026-12-26,55786cb,siit_1250,whole sign-off run (PASS; recorded),12.3,0,1.3,,0,2417.1,19998,paused-source-and-long-datagrams.rst
