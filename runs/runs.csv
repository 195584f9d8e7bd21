run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,utilization_pct,cells,record
001,lane,synthesis,c7528ad,-48.2,-962,,,,,7523,001-metric-width.rst
002,lane,placement,trial flow,+82.0,0,-9.9,0.099,,31.5,7859,002-trial-placement.rst
002,exchange,placement,trial flow,+107.4,0,-14.5,0.099,,47.2,12419,002-trial-placement.rst
002,slice,placement,trial flow,-54.0,,,0.089,,68.8,3956,002-trial-placement.rst
003,slice,placement,sequencer registered,-23.2,-23.2,-6.8,0.089,,68.8,3952,003-sequencer-paths.rst
004,lane,finish and sign-off,a67c30a,+94.9,0,+3.3,0,0,50.0,8880,004-first-routed-pass.rst
004,exchange,finish and sign-off,a67c30a,+72.1,0,+3.1,0,0,45.9,21247,004-first-routed-pass.rst
004,slice,finish and sign-off,a67c30a,+114,0,+6.9,0,,67.0,16886,004-first-routed-pass.rst
005,slice,finish and sign-off (crossings structure equiv slack),67bc646,+92.1,0,+4.6,0,,67.0,16886,005-reset-bypass-and-lane-pass.rst
005,lane,sign-off PASS,67bc646,+94.9,0,+3.3,0,0,50.0,8880,005-reset-bypass-and-lane-pass.rst
006,exchange,sign-off OPEN (ir),b549dfd,+72.1,0,+3.1,0,0,45.9,21247,006-exchange-record.rst
007,slice,sign-off OPEN (ir levels record),c2031d8,+92.1,0,+4.6,0,0,67.0,16886,007-slice-whole-run.rst
008,exchange,sign-off PASS,073df94,+49.1,0,+3.3,0,0,45.7,23757,008-ir-and-clock-balance.rst
008,slice,sign-off PASS,fedfec4,+136.9,0,+5.3,0,0,67.0,16955,008-ir-and-clock-balance.rst
009,slice,RTL freeze,67bc646,,,,,,,,009-rtl-freeze.rst
010,slice,sign-off PASS (base),b6b475e,+100.0,0,+7.9,0,0,67.2,18483,010-reduced-revision.rst
010,slice,sign-off PASS (reduced),b6b475e,+75.6,0,+3.7,0,0,72.9,17183,010-reduced-revision.rst
011,lane,sign-off PASS,5545eb9,+69.6,0,+3.7,0,0,51.5,9470,011-outline-and-scan-order.rst
011,exchange,sign-off PASS,5545eb9,+72.3,0,+5.4,0,0,45.8,21040,011-outline-and-scan-order.rst
011,slice,sign-off PASS (base),5545eb9,+26.1,0,+6.2,0,0,66.9,19520,011-outline-and-scan-order.rst
011,slice,sign-off PASS (reduced),5545eb9,+34.5,0,+11.5,0,0,73.0,19987,011-outline-and-scan-order.rst
012,lane,release sign-off PASS,bfa7f31,+69.6,0,+3.7,0,0,51.5,9470,012-release-1.0.rst
012,exchange,release sign-off PASS,bfa7f31,+72.3,0,+5.4,0,0,45.8,21040,012-release-1.0.rst
012,slice,release sign-off PASS (base),bfa7f31,+26.1,0,+6.2,0,0,66.9,19520,012-release-1.0.rst
012,slice,release sign-off PASS (reduced),bfa7f31,+34.5,0,+11.5,0,0,73.0,19987,012-release-1.0.rst
013,lane,sign-off PASS (spare cells),86a8754,+94.3,0,+6.2,0,0,51.6,9100,013-spare-cells.rst
013,exchange,sign-off PASS (spare cells),86a8754,+82.4,0,+5.6,0,0,45.5,18172,013-spare-cells.rst
013,slice,sign-off PASS (base; spare cells),86a8754,+54.3,0,+8.4,0,0,67.6,16110,013-spare-cells.rst
013,slice,sign-off PASS (reduced; spare cells),86a8754,+79.4,0,+8.1,0,0,73.5,14456,013-spare-cells.rst
014,lane,release sign-off PASS,a85290b,+94.3,0,+6.2,0,0,51.6,9100,014-release-1.1.rst
014,exchange,release sign-off PASS,a85290b,+82.4,0,+5.6,0,0,45.5,18172,014-release-1.1.rst
014,slice,release sign-off PASS (base),a85290b,+54.3,0,+8.4,0,0,67.6,16110,014-release-1.1.rst
014,slice,release sign-off PASS (reduced),a85290b,+79.4,0,+8.1,0,0,73.5,14456,014-release-1.1.rst
016,lane,release sign-off PASS (1.1),40ab731,+94.3,0,+6.2,0,0,51.6,9100,016-release-1.2.rst
016,exchange,release sign-off PASS (1.1),40ab731,+82.4,0,+5.6,0,0,45.5,18172,016-release-1.2.rst
016,slice,release sign-off PASS (1.1 base),40ab731,+54.3,0,+8.4,0,0,67.6,16110,016-release-1.2.rst
016,slice,release sign-off PASS (1.1 reduced),40ab731,+79.4,0,+8.1,0,0,73.5,14456,016-release-1.2.rst
016,lane,release sign-off PASS (ECO),40ab731,+94.8,0,+6.2,0,0,51.6,9100,016-release-1.2.rst
016,slice,release sign-off PASS (ECO base),40ab731,+54.7,0,+8.4,0,0,67.6,16110,016-release-1.2.rst
016,slice,release sign-off PASS (ECO reduced),40ab731,+79.4,0,+8.1,0,0,73.5,14456,016-release-1.2.rst
017,lane,sign-off PASS (main line),9e9a376,+87.7,0,+8.4,0,0,51.7,9120,017-main-line-2.0.rst
017,exchange,sign-off PASS (main line),9e9a376,+78.6,0,+4.7,0,0,45.5,18081,017-main-line-2.0.rst
017,slice,sign-off PASS (main line base),9e9a376,+90.5,0,+8.6,0,0,67.4,14052,017-main-line-2.0.rst
017,slice,sign-off PASS (main line reduced),9e9a376,+35.1,0,+2.7,0,0,73.7,15566,017-main-line-2.0.rst
017,slice,sign-off PASS (12 ps hold kept base),2dd3b4b,+90.9,0,+11.2,0,0,67.5,14289,017-main-line-2.0.rst
017,slice,sign-off PASS (12 ps hold kept reduced),2dd3b4b,+39.3,0,+10.7,0,0,73.8,16086,017-main-line-2.0.rst
018,lane,placement at 833 ps,2dd3b4b,+31.1,0,-10.0,0.099,,49.3,8804,018-placement-833.rst
018,exchange,placement at 833 ps,2dd3b4b,+71.0,0,-14.2,0.099,,42.0,16839,018-placement-833.rst
018,slice,placement at 833 ps (base),2dd3b4b,-18.5,-18.5,+12.6,0.089,,67.0,16846,018-placement-833.rst
018,slice,placement at 833 ps (reduced),2dd3b4b,-4.0,-4.0,+13.0,0.091,,72.9,16517,018-placement-833.rst
017,lane,release sign-off PASS (fresh clone),2dd3b4b,+87.7,0,+8.4,0,0,51.7,9120,017-main-line-2.0.rst
017,exchange,release sign-off PASS (fresh clone),2dd3b4b,+78.6,0,+4.7,0,0,45.5,18081,017-main-line-2.0.rst
017,slice,release sign-off PASS (fresh clone base),2dd3b4b,+90.9,0,+11.2,0,0,67.5,14289,017-main-line-2.0.rst
017,slice,release sign-off PASS (fresh clone reduced),2dd3b4b,+39.3,0,+10.7,0,0,73.8,16086,017-main-line-2.0.rst
019,lane,first whole sign-off at 833 ps (lane-1200),100da22,+37.6,0,+6.3,,0,51.8,9172,019-first-build-833.rst
019,exchange,first whole sign-off at 833 ps (exchange-1200),100da22,+27.7,0,+9.7,,0,45.7,18422,019-first-build-833.rst
019,slice,first whole sign-off at 833 ps (slice-1200-base),100da22,-15.8,-15.8,+11.8,,0,67.5,14824,019-first-build-833.rst
019,slice,first whole sign-off at 833 ps (slice-1200-reduced),100da22,+5.7,0,+11.3,,0,73.6,15158,019-first-build-833.rst
020,lane,recorded sign-off PASS at 833 ps (lane-1200),789c89d,+37.6,0,+6.3,,0,51.8,9172,020-closure-833.rst
020,exchange,recorded sign-off PASS at 833 ps (exchange-1200),789c89d,+27.7,0,+9.7,,0,45.7,18422,020-closure-833.rst
020,slice,recorded sign-off PASS at 833 ps (slice-1200-base),789c89d,+7.7,0,+11.8,,0,67.7,15603,020-closure-833.rst
020,slice,recorded sign-off PASS at 833 ps (slice-1200-reduced),789c89d,+11.8,0,+11.6,,0,73.7,15832,020-closure-833.rst
021,lane,release sign-off FAIL at make checks (fresh clone; all eight runs PASS),789c89d,+37.6,0,+6.3,,0,51.8,9172,021-release-2.0.rst
021,lane,release sign-off PASS (fresh clone; lane-1200),d174e0b,+37.6,0,+6.3,,0,51.8,9172,021-release-2.0.rst
021,exchange,release sign-off PASS (fresh clone; exchange-1200),d174e0b,+27.7,0,+9.7,,0,45.7,18422,021-release-2.0.rst
021,slice,release sign-off PASS (fresh clone; slice-1200-base),d174e0b,+7.7,0,+11.8,,0,67.7,15603,021-release-2.0.rst
021,slice,release sign-off PASS (fresh clone; slice-1200-reduced),d174e0b,+11.8,0,+11.6,,0,73.7,15832,021-release-2.0.rst
022,exchange,finish (macro gate fed at the leaf's input; macro clocks up to 13.7 ps later at FF),uncommitted,,0,+2.4,,,46.0,21736,022-macro-clock-gates.rst
022,lane,whole sign-off FAIL at goals (lane-1200; the pending row of its met power goal still listed),7503d51,+50.9,0,+5.9,,0,51.7,9107,022-macro-clock-gates.rst
022,exchange,whole sign-off FAIL at goals (exchange-1200; the pending row of its met power goal still listed),7503d51,+50.5,0,+6.1,,0,45.3,17777,022-macro-clock-gates.rst
022,lane,sign-off PASS (lane-1200; 18.922 mW at 833 ps),7503d51,+50.9,0,+5.9,,0,51.7,9107,022-macro-clock-gates.rst
022,exchange,sign-off PASS (exchange-1200; 95.267 mW at 833 ps),7503d51,+50.5,0,+6.1,,0,45.3,17777,022-macro-clock-gates.rst
022,slice,sign-off PASS (slice-1200-base; 190.273 mW at 833 ps),7503d51,+33.1,0,+8.2,,0,67.8,16384,022-macro-clock-gates.rst
022,slice,sign-off PASS (slice-1200-reduced; 190.526 mW at 833 ps),7503d51,+51.1,0,+10.5,,0,73.8,16278,022-macro-clock-gates.rst
023,lane,power recovery trial on the routed lane (flow's extraction; 19.003 mW),274cec0,+22.9,0,+6.2,,,51.7,9758,023-register-gating-and-recovery.rst
023,exchange,power recovery trial on the routed exchange (flow's extraction; 95.317 mW),274cec0,+20.1,0,+6.6,,,45.1,20687,023-register-gating-and-recovery.rst
024,lane,release sign-off PASS (fresh clone; lane-1200; 18.922 mW),74c2098,+50.9,0,+5.9,,0,51.7,9107,024-release-2.1.rst
024,exchange,release sign-off PASS (fresh clone; exchange-1200; 95.267 mW),74c2098,+50.5,0,+6.1,,0,45.3,17777,024-release-2.1.rst
024,slice,release sign-off PASS (fresh clone; slice-1200-base; 190.273 mW),74c2098,+33.1,0,+8.2,,0,67.8,16384,024-release-2.1.rst
024,slice,release sign-off PASS (fresh clone; slice-1200-reduced; 190.526 mW),74c2098,+51.1,0,+10.5,,0,73.8,16278,024-release-2.1.rst
025,lane,finish at 833 ps (77.328 um die; flow's report),f4514a6,+41.8,0,+8.7,,0,51.6,10053,025-store-parity.rst
025,slice,placement at 833 ps (base; 6.912 um channels),949a943,+55.9,0,+14.0,0.0876,,68.6,17187,025-store-parity.rst
025,slice,repair on extracted wires with a second slew round at the first round's margin (base; 3215 routing violations; taken out),trial flow,,,,,3215,69.2,,025-store-parity.rst
025,slice,finish at 833 ps (base; one driver upsized for slew; flow's report),c9ac0d0,+10.9,0,+12.2,,0,69.2,20533,025-store-parity.rst
025,lane,working-tree sign-off (lane-1200; power and ir open; lane-1200-store 19.391 mW),0615f6a,+45.1,0,+8.5,,,51.6,9375,025-store-parity.rst
025,slice,working-tree sign-off without the function checks (slice-1200-base),0615f6a,+9.2,0,+9.0,,,69.2,15850,025-store-parity.rst
025,slice,working-tree sign-off without the function checks (slice-1200-reduced),0615f6a,+6.8,0,+10.3,,,75.3,15663,025-store-parity.rst
026,slice,IR trial on release 2.1's partitions with padding of failing ends only (reduced; 1.79% drop),a161d42,+27.6,0,+9.4,,,,19904,026-three-figures.rst
027,lane,release sign-off FAIL on power ir and record only (fresh clone; lane-1200; lane-1200-store 19.391 mW),0615f6a,+45.1,0,+8.5,,0,51.6,9375,027-release-3.0.rst
027,exchange,release sign-off PASS (fresh clone; exchange-1200; 95.267 mW),0615f6a,+50.5,0,+6.1,,0,45.3,17777,027-release-3.0.rst
027,slice,release checks PASS 25 of 25; slice sign-off runs not ended (fresh clone; slice-1200-store-base 192.389 mW),0615f6a,,,,,,,,027-release-3.0.rst
028,exchange,finish at the new shares (flow's figures),c054196,0.0,0,+4.0,,,45.5,21035,028-release-3.0-repairs.rst
028,slice,finish base with the flow's partition budgets (flow's figures),c054196,0.0,0,+9.5,,,69.2,20548,028-release-3.0-repairs.rst
028,slice,finish reduced with the flow's partition budgets (flow's figures),c054196,0.0,0,+12.1,,,75.5,20114,028-release-3.0-repairs.rst
029,slice,sign-off PASS; flat timing check -7.2 ps at 833 (base) where sign-off read +4.9,4044e7a,+4.9,0,+9.2,,0,69.2,20548,029-release-3.1.rst
029,slice,ECO with the inputs' 15 ps flat margin base (flow's figures),1f72448,+7.0,0,+12.1,,,69.2,20583,029-release-3.1.rst
029,slice,ECO with the inputs' 15 ps flat margin reduced (flow's figures),1f72448,+25.8,0,+11.6,,,75.5,20126,029-release-3.1.rst
029,lane,release sign-off PASS (fresh clone; lane-1200; 19.236 mW),f927f21,+45.1,0,+8.5,,0,51.6,9375,029-release-3.1.rst
029,exchange,release sign-off PASS (fresh clone; exchange-1200; 94.767 mW),f927f21,+45.1,0,+3.9,,0,45.5,21035,029-release-3.1.rst
029,slice,release sign-off PASS (fresh clone; slice-1200-base; 191.287 mW),f927f21,+20.3,0,+9.4,,0,69.2,20583,029-release-3.1.rst
029,slice,release sign-off PASS (fresh clone; slice-1200-reduced; 191.641 mW),f927f21,+25.2,0,+10.4,,0,75.5,20126,029-release-3.1.rst
