run,stage,synth_cells,placed_cells,wns_ss_func_ps,tns_ss_func_ps,hold_ff_ps,overflow,drc,area_um2,commit,note
2026-12-22-a,place,35761,39251,-60.2,-845.9,-9.3,,,18613,uncommitted on a5142f2,synthesis at medium effort
2026-12-22-b,place,34263,39458,-34.6,-165.0,-10.6,,,18494,uncommitted on a5142f2,synthesis at high effort
2026-12-22-c,place,34263,37460,-51.8,-1830.5,-9.7,,,18494,uncommitted on a5142f2,core rounded up to the M4 track: 51.5% utilization
2026-12-22-d,place,34253,37503,-91.5,-838.5,-4.5,,,18492,uncommitted on a5142f2,core rows nearest 53%
2026-12-22-e,place,34270,37869,-40.8,-331.2,-11.2,,,18521,uncommitted on a5142f2,10% late derate in synthesis
2026-12-22-f,place,35946,39214,-35.3,-646.2,-10.7,,,18607,uncommitted on a5142f2,scan chains split 6 clk and 2 pclk
2026-12-22-g,place,35946,39239,-64.1,-518.8,-0.6,,,18608,uncommitted on 870f952,chain ends near their pins; rst_n paths through the merged bypass
2026-12-22-h,place,35981,39296,-25.5,-89.2,-0.9,,,18596,uncommitted on 870f952,false path from the reset pins to data pins in func
2026-12-22-i,place,36030,39343,18.6,0.0,-5.6,,,18598,uncommitted on 870f952,placement may use the kit's xp cells
2026-12-22-j,place,36030,39356,-1.1,-1.1,-5.7,,,18710,uncommitted on 870f952,placement bars the xp cells as synthesis does
2026-12-22-k16,place,33458,36709,-63.9,-192.1,-0.7,,,18145,uncommitted on 870f952,COEF_PHASES 16
2026-12-22-k32,place,37516,40757,-5.5,-5.5,-5.6,,,18815,uncommitted on 870f952,COEF_PHASES 32; resamplers in carry-save form
2026-12-22-k64,place,45698,50064,-61.7,-1008.7,-1.3,,,20259,uncommitted on 870f952,COEF_PHASES 64
2026-12-22-l50,place,38160,41766,-50.7,-886.7,-5.3,,,18925,uncommitted on 870f952,placement density 0.50
2026-12-22-l55,place,38160,41590,16.6,0.0,-5.9,,,18888,uncommitted on 870f952,placement density 0.55
2026-12-22-l58,place,38160,41567,-63.7,-1135.5,-5.7,,,18909,uncommitted on 870f952,placement density 0.58
2026-12-22-l62,place,38160,41619,-55.1,-610.0,-4.9,,,18909,uncommitted on 870f952,placement density 0.62
2026-12-22-l70,place,38160,41485,-37.5,-1160.5,-5.4,,,18906,uncommitted on 870f952,placement density 0.70
2026-12-22-m,place,40515,43881,-25.6,-51.4,-5.4,,,19368,uncommitted on 870f952,FAx1 barred in synthesis and placement
2026-12-22-n16,place,36459,39584,-0.6,-0.6,-3.5,,,18620,uncommitted on fc5228f,COEF_PHASES 16
2026-12-22-n32,place,40027,43538,16.0,0.0,-5.6,,,19288,uncommitted on fc5228f,COEF_PHASES 32
2026-12-22-n64,place,48626,52781,-10.7,-13.5,-5.7,,,20727,uncommitted on fc5228f,COEF_PHASES 64
2026-12-22-backend-1,eco,,45361,15.1,0.0,13.8,0,0,19554,uncommitted on fc5228f,placement of 05:47; shift WNS 734.7 TNS 0.0; sign-off setup 41.4 hold 13.6; electrical failed on the win_ready port buffer
2026-12-22-backend-2,eco,40027,45119,16.7,0.0,13.0,0,0,19488,uncommitted on 10f33da,placement of 05:58; shift WNS 728.7 TNS 0.0; sign-off setup 45.8 hold 12.7; electrical failed on hold buffer slew
2026-12-22-backend-3,eco,40027,45106,16.8,0.0,12.9,0,0,19488,uncommitted on 10f33da,repair_design after hold repair; shift WNS 728.8 TNS 0.0; sign-off setup 37.0 hold 12.8; electrical passed; skew 31.5 ps and insertion 231.8 ps at SS
2026-12-22-pair-1,pair_route,2,662,-75.1,-399.9,12.9,0,0,78001,uncommitted on 0301d8f,zblend_pair flat on back-end run 4 views; tuser to tready in both instances fails by 75 ps at SS; shift WNS 1452.7; seam DRC passed; sign-off slack failed on port hold at the Liberty level (-172.5 ps)
2026-12-22-backend-4,final,41433,46312,35.7,0.0,12.3,0,0,19607,freeze commit,whole sign-off passed; shift setup +719.8 ps; flow setup +29.0 ps func SS
2026-12-22-pair-2,pair_final,2,662,29.0,0.0,12.6,0,0,78001,freeze commit,flat timing passed in both modes; pair sign-off open on slack parasitics constrained ir mutants
2026-12-22-views-0,final,41433,46312,35.7,0.0,12.3,0,0,19607,uncommitted on ae22e4b,one timing model without case analysis; liberty agreement failed at every corner (up to 55 ps in shift at FF)
2026-12-22-views-1,final,41433,46312,35.7,0.0,12.3,0,0,19607,4afb189,views merged from func shift and free models with when conditions; agreement 0 of 862 over in both modes at SS TT FF; pair constrained passed
2026-12-22-pair-3,pair_final,2,662,28.6,0.0,12.6,0,0,78001,e58aa8a,seam wires and port buffer names without brackets; pair parasitics passed
2026-12-22-pair-4,pair_final,2,662,28.6,0.0,12.6,0,0,78001,c4db388,M7 strap pair straddling the blocks' middle; pair IR 0.87% on both rails (was VSS 3.29% VDD 1.51%)
2026-12-23-gated-1,final,41326,48689,48.4,0.0,12.0,0,0,19815,590046e,58 clock gates from the RTL; sign-off failed electrical on 23 gate test pins at 370 ps slew (limit 320); power 67.12 mW
2026-12-23-release,final,41326,48720,48.6,0.0,12.1,0,0,19818,6b6ee11,gates' test net repaired with the test pins free; block SIGNOFF PASS; 17 gcell edges over the adjusted capacity and none over the real one
2026-12-23-spares-1,final,41331,48957,29.8,0.0,12.9,0,0,19864,uncommitted on aa1331c,840 spare cells and decap fill; worst path 43 ps of launch-late skew on the luma tap line
2026-12-23-spares-2,final,41331,48955,63.2,0.0,13.0,0,0,,48958ad,tree skew bound 30 ps and setup repair margin 40 ps
2026-12-23-capture-1,final,41331,49349,59.3,0.0,12.9,0,0,,fe79846,scan step no longer puts the gates' test pins behind s_test_mode; scan_capture passes
2026-12-23-vt-1,vt,41331,49256,32.0,0.0,14.1,0,0,19910,c24c879,every cell free to swap: SLVT 5.8% to 1.6%; pair flat func SS setup -14.8 ps
2026-12-23-vt-2,vt,41331,49256,32.7,0.0,14.0,0,0,19910,432ec15,port-path cells keep their flavour: SLVT 2.7%; pair flat +26.1 ps; sign-off all passed but record
2026-12-23-release-1.2,final,41331,49256,32.7,0.0,14.0,0,0,19910,8c23b54,clean make signoff --record in 48 min; block SIGNOFF PASS; pair OPEN on its tool: slack row only; flat func SS +26.1 ps
2026-12-23-rtl-step-14,final,35651,44139,36.4,0.0,13.1,0,0,19559,9bcb2b3 with cts.tcl of 125ee00,1.4 RTL on 1.3's SLVT tree; block sign-off all passed but record; s_scan_en hold at its test pins -27.1 ps at SS (project gating report)
2026-12-23-run-1.4,final,35651,44500,33.1,0.0,12.4,0,0,19578,2c241fe,clean make signoff --record in 61 min; block SIGNOFF PASS; stopped at pair flat timing: rst_n bound -32.8 ps at SS
2026-12-23-release-1.4,final,35651,43819,31.0,0.0,12.3,0,0,19484,923f5d5,clean make signoff --record in 87 min; block SIGNOFF PASS and --release PASS; pair OPEN on its tool: slack row only; flat func SS +23.7 ps; rst_n bound 779 ps
2026-12-24-a,final,37213,47112,32.8,0.0,14.9,0,0,19882,d9105cd with flow of 6e0e0ac,first layout of the bypass RTL; block sign-off all passed but record; capture setup +2972.2 hold +14.9; read path +121.6 ps against +213.6; pair flat func SS +29.8
2026-12-24-release-1.5,final,37384,46720,31.4,0.0,12.6,0,0,19872,8cda933 and c288e00,clean make signoff --record in 129 min on 8cda933; block SIGNOFF PASS in func shift capture and --release PASS; pair OPEN on slack (tool: row plus a min_period miss of the views fixed in 1219f05); views and sign-off of both levels again on c288e00
2026-12-24-release-1.5-commit,final,37384,46720,31.4,0.0,12.6,0,0,19872,eb9bdcb,clean make signoff --record in 111 min on the release commit; block SIGNOFF PASS in func shift capture and --release PASS (33 min); pair OPEN on its tool: slack row only with min_period +32.1; same DEF netlist SPEF LEF as 8cda933
