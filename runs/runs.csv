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
