run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,utilization_pct
r01,5e6c1a9,place,-3.948,-698.721,-0.484,,,1114203,28395,55.68
r02,9fa3ba9,place,-4.551,-660.583,-0.662,,,1114307,28385,60.11
r03,27b42ea,place,-0.049,-0.246,0.004,,,1119779,28833,60.41
r04,27b42ea,place,-0.049,-0.246,-0.490,,,1115969,28599,60.20
r05,bae6edb,place,-0.049,-0.246,-0.490,0,,1116025,28605,60.20
r06,4f45ff5,place,-0.021,-0.080,-0.469,0,,1118186,28820,60.32
r06,4f45ff5,cts,-0.098,-1.033,0.039,,,1203203,31614,64.91
r07,0fde054,cts,-0.020,,-0.180,,,1195086,31361,64.47
r08,10b2150,cts,-0.155,-0.406,0.050,,,1195592,31392,64.50
r08,10b2150,grt,-0.118,-0.173,0.048,0,,1203940,31944,64.95
r08,10b2150,route,-0.118,-0.173,0.048,0,0,1203967,31949,64.95
r09,10b2150,signoff timing,-0.322,-4.110,-0.045,0,0,,31949,
r10,10b2150,signoff full,-0.322,-4.110,-0.045,0,0,,31949,
r11,761da7f,eco round 1 (on r08),-0.030,-0.063,0.027,0,0,1207020,32201,65.11
r12,442b37d,eco round 2 (on r08),-0.031,-0.070,0.050,0,0,1207330,32224,65.13
r13,761da7f,make signoff (clean),-0.102,-0.293,0.022,0,0,1205613,32087,65.04
r14,3ce81a3,eco round 2 (clean),-0.129,-1.044,0.047,0,0,1207180,32273,65.12
r15,64350dc,eco round 3 on r14 (timing checks only),0.085,0.000,0.048,0,,,,
r16,39becc5,route (development run from r13's synthesis; sign-off timing checks on base; no ECO),-0.086,-0.114,0.001,0,,,,
r17,39becc5,make signoff (clean),0.114,0.000,0.041,0,0,1208102,32183,65.17
r18,7553b4f,make signoff (clean; IR with the old feed points),0.053,0.000,0.052,0,0,1209347,32244,65.24
r19,8d81e16,make signoff (clean) SIGNOFF PASS,0.053,0.000,0.052,0,0,1209347,32244,65.24
r20,312e2bc,ECO round one on r19's base (sign-off timing only),0.072,0.000,0.049,,,,,
r21,48b68fd,planned clock tree on r19's placement to eco2 (sign-off parasitics slack clocks electrical power),0.187,0.000,0.049,0,,1169650,31901,63.10
r23,d439cb3,make signoff (clean) SIGNOFF PASS,0.209,0.000,0.038,0,0,1164138,29653,62.80
r24,933e30f,make signoff (clean; repeat of r23's flow on another machine) SIGNOFF PASS,0.209,0.000,0.038,0,0,1164138,29653,62.80
r25,cb5088a,make signoff (clean; release 1.1 sources) SIGNOFF PASS,0.209,0.000,0.038,0,0,1164138,29653,62.80
r26,ce57f9d,depth ECO on r25's database (development) SIGNOFF FAIL on nets_rerouted 46 of 47 then fixed,0.208,0.000,0.041,0,0,1164138,29653,62.80
r27,292098e,make signoff (clean; releases 1.1 and 1.2) both SIGNOFF PASS; one own check failed,0.208,0.000,0.041,0,0,1164138,29653,62.80
r28,b28eab5,make signoff (clean; releases 1.1 and 1.2) SIGNOFF PASS both; every own check passed,0.208,0.000,0.041,0,0,1164138,29653,62.80
r29,7f3fb63,reading of release 1.1's eco2 database (r28) at 6.667 ns on sign-off's extraction (STA only; 170 failing; TNS is the failing endpoints' sum),-0.644,-44.6,,,,,,
r30,1b0ae50,grade tree variants a1 to a3 at the tree stage (a1 39 and a2 36 failing; a3 none) figures of a3,0.113,0.000,0.029,,,,,
r31,1b0ae50,grade routed and ECO rounds (development; nampula_dru_150) SIGNOFF PASS,0.163,0.000,0.050,0,0,,29794,62.79
r32,22ca7d8,make signoff (clean; releases 1.1 1.2 and 1.3) stopped after 35 min: the grade build failed at its start writing the SRAM views beside release 1.1 build; views now written first,,,,,,,,
r33,c66bc2c,make signoff (clean; releases 1.1 1.2 and 1.3 at 8 and 6 threads) SIGNOFF PASS all three; every own check passed; grade figures,0.056,0.000,0.050,0,0,,29781,62.78
