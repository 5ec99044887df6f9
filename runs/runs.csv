run,date,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,record
part-01,2026-12-21,rast_part,before 9da97ad,3_place,0,0,-5.5,n/a,n/a,35456,not kept,part-01.rst
part-02,2026-12-21,rast_part,9da97ad,3_place,0,0,-5.8,n/a,n/a,35655,not kept,part-02.rst
part-03,2026-12-22,rast_part,93c4ccf,3_place,0,0,-5.8,n/a,n/a,35614,5092,part-03.rst
part-04,2026-12-22,rast_part,8a10e53,3_place,0,0,-6.0,n/a,n/a,35622,5092,part-04.rst
top-02,2026-12-22,rast_top,93c4ccf,3_3 stopped,-1594,n/a,n/a,0.31 (placement),n/a,25673,not kept,top-02.rst
top-03,2026-12-22,rast_top,8a10e53,3_6 place repair,-4.65,-19.79,4.31,n/a,n/a,35757,5464,top-03.rst
part-05,2026-12-22,rast_part,cd40b79,5_1_grt,-19.2,-56.7,5.0,0,n/a,39806,not kept,part-05.rst
part-06,2026-12-22,rast_part,before a4b2357,6_final,0,0,-3.7,0,0,40185,5907,part-06.rst
top-04,2026-12-22,rast_top,4231a2c,4_cts,-68.5,-769.7,-45.7,n/a,n/a,38975,5678,top-04.rst
part-07,2026-12-22,rast_part,a4b2357,6_final,-13.4,-13.4,1.6,0,0,41123,6006,part-07.rst
top-05,2026-12-22,rast_top,bee4240,5_1_grt not finished,n/a,n/a,n/a,not reported,n/a,38975,5678,top-05.rst
part-08,2026-12-22,rast_part,e637f41,6_final,0,0,1.6,n/a,0,41123,6006,part-08.rst
top-06,2026-12-22,rast_top,4231a2c,5_1_grt probes,n/a,n/a,n/a,52833 (probe 3),n/a,38975,5678,top-06.rst
part-09,2026-12-22,rast_part,83c8361,6_final (eco),+12.5 (sign-off),0,+1.9 (sign-off FF),0,0,41350,6033,part-09.rst
top-08,2026-12-23,rast_top,fc35603,6_final,-153.3 (sign-off SS),-18990,-60.5 (sign-off FF),0,0 (router),36118,5712,top-08.rst
top-09,2026-12-23,rast_top,3cde849 with counters in the middle channel,5_1_grt failed,-115.5 (after the tree),n/a,+4.4 (after the tree),3008,n/a,n/a,not kept,top-09.rst
part-10,2026-12-23,rast_part,9b59c31,6_final (eco),+12.5 (sign-off),0,+1.9 (sign-off FF),0,0,41350,6033,part-10.rst
top-10,2026-12-23,rast_top,fe884d2,5_2_route (no GDS),-74.2 (after global route),-242.9,-3.5 (after global route),0,0 (router),n/a,not kept,top-10.rst
top-11,2026-12-23,rast_top,f9c4a3c with the top ECO,6_final (eco),-17.3 (sign-off SS),-95.3,-35.5 (sign-off FF),0,0,36398,not kept,top-11.rst
part-11,2026-12-23,rast_part,38e31bc,6_final (eco),+4.8 (sign-off SS),0,+1.9 (sign-off FF),0,0,39485,5834,part-11.rst
top-12,2026-12-23,rast_top,1bc958c to 9ca49ec,6_final (eco),-37.0 (sign-off SS),-346.1,-32.0 (sign-off FF),0,2 (router),40179,not kept,top-12.rst
part-12,2026-12-23,rast_part,fca667a (flow of 38e31bc),6_final (eco),+14.9 (sign-off SS),0,+1.8 (sign-off FF),0,0,39490,5834.5,part-12.rst
top-13,2026-12-24,rast_top,bf2e379 to ddc39e3,6_final (eco),met; output -13.6 (sign-off SS),-210.6 (outputs),-42.2 (sign-off FF),0,0,41208,6349.8,top-13.rst
top-14,2026-12-24,rast_top,682cd2c to bf54ae6,6_final (eco),-0.3 (sign-off SS),-0.3,+1.4 (sign-off),0,1 (router short),41263,6361.3,top-14.rst
top-15,2026-12-24,rast_top,046d6b3 to 533f13f,6_final (eco),+1.2 (flow SS; no sign-off run),0 (flow),-8.5 (flow),0,0,41161,6337.8,top-15.rst
top-16,2026-12-24,rast_top,00d0e34 to 1ee8ae9,6_final (eco),+7.3 (sign-off SS),0,-15.8 (sign-off FF),0,1 (router short),41242,6352.8,top-16.rst
top-17,2026-12-24,rast_top,a4c0f6e,6_final (eco_a; top-16 base),+7.4 (sign-off SS; 21 nets open),n/a,-0.35 (sign-off FF; 21 nets open),0,4 (1 EOL fault) and 21 open nets,41252,6353.6,top-17.rst
top-18,2026-12-25,rast_top,80bcd54 (first pass) to a04e4b2 (second pass),6_final (eco; top-16 base),+20.3 (sign-off SS),0,+4.1 (sign-off FF),0,0,41331,6358.2,top-18.rst
top-19,2026-12-25,rast_top,f5c7999,6_final (eco; top-16 base),+17.5 (sign-off SS),0,+5.0 (sign-off FF),0,0,41790,6478.7,top-19.rst
part-13,2026-12-25,rast_part,1eacca2 (make signoff from a clean checkout),6_final (eco),+14.9 (sign-off SS),0,+1.8 (sign-off FF),0,0,39490,5834.5,top-20.rst
top-20,2026-12-25,rast_top,1eacca2 (make signoff from a clean checkout),6_final (eco),+17.7 (sign-off SS),0,+5.0 (sign-off FF),0,0,41790,6478.7,top-20.rst
part-14,2026-12-25,rast_part,e6c7f79 (release 1.1 run from a clean checkout),6_final (eco),+14.9 (sign-off SS),0,+1.8 (sign-off FF),0,0,39490,5834.5,top-21.rst
top-21,2026-12-25,rast_top,e6c7f79 (release 1.1 run from a clean checkout),6_final (eco),+15.2 (sign-off SS),0,+5.2 (sign-off FF),0,0,41790,6478.7,top-21.rst
top-22,2026-12-25,rast_top,48da01d (ECO of the point-drop interrupt on top-21),6_final (point_drop),+13.8 (sign-off SS),0,+2.4 (sign-off FF),0,0,41828,6483.1,top-22.rst
top-23,2026-12-26,rast_top,eeb9f6c (ECO of the point-drop interrupt on top-21; every other net held),6_final (point_drop),+13.8 (sign-off SS),0,+5.2 (sign-off FF),0,94 (sign-off routing check; run stopped),41826,6483.0,top-23.rst
top-24,2026-12-26,rast_top,a9a26da (ECO of the point-drop interrupt on top-21),6_final (point_drop),+16.2 (sign-off SS),0,+5.2 (sign-off FF),0,0,41826,6483.0,top-24.rst
part-15,2026-12-26,rast_part,d148c49 (release 1.2 run from a clean checkout),6_final (eco),+14.9 (sign-off SS),0,+1.8 (sign-off FF),0,0,39490,5834.5,top-25.rst
top-25,2026-12-26,rast_top,d148c49 (release 1.2 run from a clean checkout),6_final (eco),+19.5 (sign-off SS),0,+5.2 (sign-off FF),0,0,41790,6478.7,top-25.rst
top-26,2026-12-26,rast_top,a73d4e8 (release 1.2 run: ECO of the point-drop interrupt on top-25),6_final (point_drop),+17.7 (sign-off SS),0,+5.2 (sign-off FF),0,0,41826,6483.0,top-26.rst
part-16,2026-12-26,rast_part,d051d8c (clean checkout; benches at 7f88ff6),6_final (eco),+21.1 (sign-off SS),0,+2.6 (sign-off),0,0,39310,5793.8,top-27.rst
top-27,2026-12-26,rast_top,d051d8c (clean checkout; benches at 7f88ff6),6_final (eco),+20.0 (sign-off SS),0,+0.8 (sign-off SS),0,0,41994,6504.0,top-27.rst
top-28,2026-12-26,rast_top,428ae8d (clone; tree step on top-27's placement),6_final (eco),+5.0 (sign-off SS),0,+3.4 (sign-off FF),0,0,42073,6512.3,top-28.rst
top-29,2026-12-26,rast_top,f2ae128 (clone; tree step on top-27's placement; stopped in the closure ECO),6_final (base),-119.1 (final report),-4829.3,-91.5 (final report),0,0,41460,6379.0,top-29.rst
top-30,2026-12-27,rast_top,177ade4 (clone; tree step on top-27's placement),6_final (eco),+20.2 (sign-off SS),0,+4.5 (sign-off FF),0,0,42272,6519.0,top-30.rst
part-17,2026-12-27,rast_part,08335f6 (clean checkout; --release),6_final (eco),+21.1 (sign-off SS),0,+2.6 (sign-off),0,0,39310,5793.8,top-31.rst
top-31,2026-12-27,rast_top,08335f6 (clean checkout; --release; stopped in the closure ECO),6_final (base),-57.4 (final report),-1700.1,-31.1 (final report),0,0,41421,6374.1,top-31.rst
part-18,2026-12-28,rast_part,043ca27 (clean checkout; --release),6_final (eco),+21.1 (sign-off SS),0,+2.6 (sign-off),0,0,39310,5793.8,top-32.rst
top-32,2026-12-28,rast_top,043ca27 (clean checkout; --release),6_final (eco),+20.2 (sign-off SS),0,+4.5 (sign-off FF),0,0,42272,6519.2,top-32.rst
