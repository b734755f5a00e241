run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,cells,trunk_slow_ns,trunk_fast_ns,lead_slow_ns,lead_fast_ns
top_route_1,2026-12-22,top,global route,1.305,0.000,0.105,18114,,,3fbdd0e+,,,,,
top_route_2,2026-12-22,top,global route,0.973,0.000,0.114,790,,,3fbdd0e+,,,,,
top_route_3,2026-12-22,top,global route,1.557,0.000,0.116,248,,,d4977ea+,,,,,
top_route_4,2026-12-22,top,global route,0.553,0.000,0.112,33,,,d4977ea+,,,,,
top_route_5,2026-12-22,top,detailed route,0.897,0.000,0.094,0,0,194433,d4977ea+,,,,,
top_route_6,2026-12-22,top,global route,0.022,0.000,0.103,3,,,2da2156+,,,,,
top_route_7,2026-12-22,top,detailed route,0.553,0.000,0.102,0,0,,26ebf48+,,,,,
top_route_7,2026-12-22,top,sign-off slack,0.615,,-2.898,,,,26ebf48+,,,,,
top_route_8,2026-12-22,top,detailed route,0.379,0.000,0.094,0,0,,26ebf48+,,,,,
top_route_8,2026-12-22,top,sign-off slack,0.473,,-0.083,,,,26ebf48+,,,,,
top_route_9,2026-12-22,top,detailed route,0.347,0.000,0.095,0,0,218147,26ebf48+,,,,,
top_route_9,2026-12-22,top,sign-off slack,0.417,,0.091,,,,26ebf48+,,,,,
top_route_10,2026-12-22,top,detailed route,0.319,0.000,0.082,0,0,214821,26ebf48+,,,,,
top_route_10,2026-12-22,top,sign-off slack,0.308,,0.080,,,,26ebf48+,,,,,
top_route_11,2026-12-22,top,detailed route,0.319,0.000,0.085,0,0,214824,26ebf48+,,,,,
top_route_11,2026-12-22,top,sign-off slack,0.306,,0.082,,,,26ebf48+,,,,,
region_route_1,2026-12-22,region,sign-off slack,-0.096,-1.932,0.006,11916,,,3fbdd0e+,,,,,
region_route_2,2026-12-22,region,sign-off slack,-0.032,-0.134,0.016,12,,,26ebf48+,,,,,
region_route_2,2026-12-22,region,sign-off,-0.032,-0.134,0.016,12,0,163875,26ebf48+,,,,,
top_route_12,2026-12-22,top,global route,-0.328,-0.862,0.113,1,,,b12bd2f,,,,,
region_route_3,2026-12-22,region,detailed route,0.012,0.000,0.037,0,0,164057,b12bd2f,,,,,
region_route_4,2026-12-22,region,detailed route,-0.031,-0.115,0.042,0,0,,25e99a9,,,,,
region_route_5,2026-12-22,region,detailed route,0.020,0.000,0.035,0,0,164057,641702d,,,,,
top_route_13,2026-12-22,top,global route,0.512,0.000,0.097,1,,,641702d,,,,,
top_route_14,2026-12-22,top,global route,0.842,0.000,0.118,0,,,535d8c0,,,,,
top_route_14,2026-12-22,top,detailed route,0.799,0.000,0.081,0,0,,535d8c0,,,,,
top_route_15,2026-12-22,top,detailed route,0.804,0.000,0.084,0,0,203410,06481c6,,,,,
region_route_6,2026-12-22,region,detailed route,0.020,0.000,0.035,0,0,164450,2e186e6,,,,,
top_route_16,2026-12-22,top,global route,0.225,0.000,-0.070,2,,,2e186e6,,,,,
top_route_17,2026-12-22,top,global route,0.818,0.000,-0.069,3,,,0934530,,,,,
top_route_18,2026-12-22,top,global route,,,,4,,,0934530+,,,,,
top_route_19,2026-12-22,top,detailed route,1.170,0.000,-0.006,0,0,204667,0934530+,,,,,
top_route_20,2026-12-22,top,global route,1.167,0.000,,1,,,0934530+,,,,,
top_route_21,2026-12-22,top,detailed route,1.170,0.000,0.083,0,0,,9e1ff7d,,,,,
top_route_22,2026-12-22,top,global route,,,,1,,,9e1ff7d,,,,,
top_route_23,2026-12-22,top,detailed route,0.926,0.000,0.072,0,0,210483,b7a54a8,,,,,
top_route_24,2026-12-23,top,detailed route,1.088,0.000,0.072,0,0,215105,fd9f925,19814,1.674/1.658/1.647/1.660,0.617/0.610/0.606/0.612,1.698/1.714/1.725/1.712,0.617/0.623/0.627/0.621
top_route_25,2026-12-23,top,detailed route,0.593,0.000,0.051,0,0,218023,1829ce1,19759,1.588/1.570/1.548/1.562,0.604/0.595/0.591/0.597,1.698/1.715/1.738/1.724,0.613/0.621/0.626/0.620
top_route_26,2026-12-23,top,detailed route,0.707,0.000,0.049,0,0,217783,b8f330d,19772,1.582/1.567/1.557/1.571,0.602/0.595/0.592/0.599,1.772/1.788/1.798/1.784,0.641/0.648/0.651/0.644
top_route_27,2026-12-23,top,detailed route,1.305,0.000,0.058,0,0,216988,8c21fcf,19655,1.563/1.549/1.552/1.566,0.598/0.592/0.591/0.597,1.800/1.813/1.811/1.796,0.647/0.653/0.654/0.648
top_route_28,2026-12-23,top,detailed route,1.092,0.000,0.070,0,0,216322,f922761,19409,1.573/1.558/1.556/1.571,0.599/0.593/0.592/0.598,1.946/1.960/1.963/1.948,0.704/0.710/0.712/0.705
