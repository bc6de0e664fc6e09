run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
place_1,2026-12-19,0b17044,global_place,-1.739,-154.171,-0.137,-,-,710702
place_2,2026-12-19,0b17044+,global_place,0.351,0.000,-0.137,-,-,710367
place_2,2026-12-19,0b17044+,placed,0.313,0.000,-0.127,-,-,712261
place_3,2026-12-19,2a963c4,global_place,0.663,0.000,-0.138,-,-,710332
place_3,2026-12-19,2a963c4,placed,0.586,0.000,-0.136,-,-,712001
place_4,2026-12-19,2a963c4,placed,0.477,0.000,-0.129,-,-,715233
place_5,2026-12-20,933f646+,placed,0.570,0.000,-0.148,-,-,716233
route_1,2026-12-20,f614a58,scan,-0.336,-3.559,-0.110,-,-,661369
route_1,2026-12-20,f614a58,cts,-0.018,-0.041,0.042,-,-,722832
route_1,2026-12-20,af028bf,global_route,-0.147,-0.815,0.036,0,-,726841
route_2,2026-12-20,0376f49,scan,-0.127,-0.127,-0.106,-,-,661249
route_2,2026-12-20,0376f49,cts,-0.288,-0.928,0.042,-,-,721436
route_2,2026-12-20,0376f49,global_route,-0.294,-1.059,0.049,0,-,726067
route_2,2026-12-20,0376f49,routed,-0.166,-0.344,-0.019,0,0,725076
route_3,2026-12-20,a3cedf1,cts,0.020,0.000,0.045,-,-,715628
route_3,2026-12-20,a3cedf1,global_route,-0.082,-0.663,0.032,0,-,717980
route_3,2026-12-20,a3cedf1,routed,-0.013,-0.013,-0.014,0,0,717082
clean_213a2fc,2026-12-20,213a2fc,cts,0.020,0.000,0.045,-,-,-
clean_213a2fc,2026-12-20,213a2fc,global_route,-0.092,-0.722,0.032,0,-,717967
clean_213a2fc,2026-12-20,213a2fc,signoff,0.148,0.000,-0.029,0,0,717970
main_26656c1,2026-12-20,26656c1,signoff,0.139,0.000,-0.107,0,-,730693
post_route_1,2026-12-20,26656c1+,signoff,0.019,0.000,0.011,0,-,-
post_route_2,2026-12-20,136238d,cts,0.087,0.000,0.040,-,-,716370
post_route_2,2026-12-20,136238d,global_route,-0.112,-0.668,0.039,0,-,719377
post_route_2,2026-12-20,136238d,routed,0.252,0.000,-0.034,0,0,719377
post_route_2,2026-12-20,136238d,signoff,0.186,0.000,0.032,0,-,-
clean_c68806d,2026-12-20,c68806d,signoff,0.140,0.000,-0.164,0,0,730737
clean_99d21bb,2026-12-20,99d21bb,global_route,-0.112,-0.668,0.039,0,-,719377
clean_99d21bb,2026-12-20,99d21bb,signoff,0.252,0.000,-0.070,0,0,719377
closure_r1,2026-12-20,ca690b6,signoff,0.186,0.000,0.032,0,-,-
closure_r3,2026-12-20,2c28bb2,global_route,-0.062,-0.441,0.038,0,-,-
closure_r3,2026-12-20,2c28bb2,signoff,0.170,0.000,-0.018,0,-,716390
closure_r4,2026-12-20,2c28bb2+,signoff,0.170,0.000,-0.018,0,-,-
closure_r5,2026-12-20,5ca6e17,signoff,0.170,0.000,-0.017,0,-,-
release_e620c7c,2026-12-20,e620c7c,signoff,0.101,0.000,0.010,0,0,717107
release_eco_60991ee,2026-12-20,60991ee,signoff,0.101,0.000,0.029,0,0,719386
release_0803366,2026-12-20,0803366,signoff,0.101,0.000,0.010,0,0,717107
release_eco_0803366,2026-12-20,0803366,signoff,0.101,0.000,0.029,0,0,719386
grade125_r0,2026-12-20,2ba32db,placed,0.309,0.000,-0.145,-,-,640844
grade125_r0,2026-12-20,2ba32db,cts,0.054,0.000,0.044,-,-,706424
grade125_r1,2026-12-20,2ba32db+,placed,0.405,0.000,-0.145,-,-,640607
grade125_r1,2026-12-20,2ba32db+,cts,0.165,0.000,0.043,-,-,707059
grade125_r1,2026-12-20,2ba32db+,global_route,-0.062,-0.132,0.030,0,-,709839
grade125_r2,2026-12-20,3a91b83,placed,0.449,0.000,-0.145,-,-,640607
grade125_r2,2026-12-20,3a91b83,cts,0.329,0.000,0.045,-,-,705765
grade125_r2,2026-12-20,3a91b83,global_route,-0.075,-0.263,0.022,0,-,709360
grade125_r2,2026-12-20,3a91b83,routed,0.212,0.000,-0.043,0,0,709360
grade125_r2,2026-12-20,3a91b83,final,0.032,0.000,0.020,0,0,708249
grade125_r2,2026-12-20,3a91b83,signoff,0.032,0.000,0.013,0,-,-
grade125_r3,2026-12-20,3a91b83+,global_route,-0.075,-0.246,0.010,0,-,709314
grade125_r3,2026-12-20,3a91b83+,routed,0.255,0.000,-0.070,0,0,709314
grade125_r3,2026-12-20,3a91b83+,final,0.251,0.000,0.001,0,0,708988
grade125_r3,2026-12-20,3a91b83+,signoff,0.251,0.000,0.001,0,-,-
grade125_r4,2026-12-20,64b7df7,final,0.251,0.000,0.020,0,0,709020
grade125_r4,2026-12-20,64b7df7,signoff,0.251,0.000,0.011,0,-,-
grade125_r4,2026-12-20,2b84e12,signoff_whole,0.251,0.000,0.011,0,0,711840
release_574419b,2026-12-21,574419b,signoff,0.170,0.000,0.011,0,0,716722
release_eco_574419b,2026-12-21,574419b,signoff,0.170,0.000,0.026,0,0,719137
grade125_574419b,2026-12-21,574419b,signoff,0.251,0.000,0.011,0,0,711840
release_2ed73c0,2026-12-21,2ed73c0,signoff,0.170,0.000,0.011,0,0,716722
release_eco_2ed73c0,2026-12-21,2ed73c0,signoff,0.170,0.000,0.026,0,0,719137
grade125_2ed73c0,2026-12-21,2ed73c0,signoff,0.251,0.000,0.011,0,0,711840
release_b6d65a8,2026-12-21,b6d65a8,signoff,0.101,0.000,0.010,0,0,717107
release_eco_b6d65a8,2026-12-21,b6d65a8,signoff,0.093,0.000,0.050,0,0,719591
grade125_b6d65a8,2026-12-21,b6d65a8,signoff,0.312,0.000,0.017,0,0,714727
compact_fp1,2026-12-21,fd1f83b+,cts,0.557,0.000,0.040,-,-,722966
compact_fp1,2026-12-21,fd1f83b+,global_route,-,-,-,57,-,-
compact_fp2_analysis,2026-12-21,fd1f83b+,global_route,0.078,0.000,-0.114,0,-,-
compact_fp2,2026-12-21,f863669,global_route,0.069,0.000,-0.093,0,-,735062
compact_fp3,2026-12-21,a1cda32,global_route,0.133,0.000,0.040,0,-,725297
compact_fp3,2026-12-21,a1cda32,routed,0.006,0.000,-0.053,0,0,725297
compact_fp3_firm,2026-12-21,7b7b265,global_route,-0.170,-1.451,-0.030,0,-,727368
release_eeb8b6e,2026-12-22,eeb8b6e,signoff,0.356,0.000,0.016,0,0,712471
release_eco_eeb8b6e,2026-12-22,eeb8b6e,signoff,0.381,0.000,0.050,0,2,715209
grade125_eeb8b6e,2026-12-22,eeb8b6e,signoff,0.168,0.000,0.012,0,0,715314
compact_eeb8b6e,2026-12-22,eeb8b6e,global_route,-,-,-,-,-,-
compact_7bd121a,2026-12-22,7bd121a,global_route,0.102,0.000,-0.201,0,-,742614
compact_7bd121a,2026-12-22,7bd121a,routed,-0.081,-0.081,-0.297,0,0,-
compact_7bd121a,2026-12-22,7bd121a,final,0.051,0.000,0.005,0,0,-
release_15af391,2026-12-22,15af391,signoff,0.356,0.000,0.017,0,0,712651
grade125_15af391,2026-12-22,15af391,signoff,0.168,0.000,0.012,0,0,715314
release_eco_759401a,2026-12-22,759401a,signoff,0.381,0.000,0.050,0,0,715302
compact_759401a,2026-12-22,759401a,signoff,0.018,0.000,0.050,0,0,751267
grade125_c0bb72e,2026-12-23,c0bb72e,signoff,0.163,0.000,0.020,0,0,718205
compact_2223771,2026-12-23,2223771,signoff,0.272,0.000,0.050,0,0,754195
