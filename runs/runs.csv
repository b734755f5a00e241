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
top_route_29,2026-12-23,top,detailed route,1.111,0.000,0.061,0,0,222757,0bbccd2,17523,1.592/1.579/1.574/1.588,0.607/0.601/0.599/0.605,1.881/1.895/1.900/1.886,0.675/0.681/0.684/0.678
top_route_30,2026-12-23,top,detailed route,1.139,0.000,0.062,0,0,221713,0bbccd2+,17305,1.601/1.585/1.572/1.586,0.608/0.601/0.597/0.602,1.918/1.934/1.947/1.933,0.691/0.698/0.703/0.697
top_route_31,2026-12-23,top,global route,,,,5,,,0bbccd2+,,,,,
top_route_32,2026-12-23,top,global route,,,,20,,,0bbccd2+,,,,,
top_route_33,2026-12-23,top,detailed route,1.158,0.000,0.064,0,0,223101,46956ab,16178,1.643/1.627/1.617/1.632,0.622/0.615/0.612/0.619,1.903/1.919/1.929/1.914,0.686/0.693/0.695/0.688
top_route_34,2026-12-23,top,detailed route,1.124,0.000,0.063,0,0,221786,38c96e9+,15989,1.664/1.647/1.631/1.646,0.631/0.623/0.620/0.626,1.916/1.933/1.949/1.934,0.692/0.699/0.703/0.697
top_route_35,2026-12-23,top,detailed route,1.148,0.000,0.063,0,0,222052,918d24a+,15957,1.711/1.693/1.691/1.710,0.650/0.642/0.642/0.650,1.875/1.893/1.895/1.877,0.675/0.683/0.683/0.675
top_route_36,2026-12-23,top,detailed route,1.322,0.000,0.083,0,0,220507,efbd3ee,15767,1.636/1.621/1.612/1.626,0.621/0.615/0.613/0.619,1.895/1.910/1.919/1.905,0.677/0.684/0.686/0.680
top_route_37,2026-12-23,top,global route,,,,2,,,efbd3ee+,,,,,
top_route_38,2026-12-23,top,global route,,,,2,,,efbd3ee+,,,,,
top_route_39,2026-12-23,top,detailed route,1.315,0.000,0.083,0,0,220565,195be3c,15820,1.671/1.654/1.629/1.643,0.633/0.626/0.620/0.626,1.876/1.893/1.919/1.905,0.671/0.678/0.685/0.678
top_route_40,2026-12-23,top,global route,,,,1,,,195be3c+,,,,,
top_route_41,2026-12-23,top,detailed route,1.188,0.000,0.071,0,0,226976,195be3c+,16245,1.654/1.641/1.654/1.670,0.629/0.623/0.627/0.634,1.827/1.841/1.827/1.812,0.654/0.660/0.657/0.650
top_route_42,2026-12-23,top,global route,,,,1,,,cdad848+,,,,,
top_route_43,2026-12-23,top,detailed route,1.210,0.000,0.060,0,0,220624,56dd411,15715,1.719/1.705/1.709/1.724,0.654/0.648/0.650/0.656,1.814/1.828/1.824/1.809,0.647/0.653/0.652/0.645
top_route_44,2026-12-23,top,detailed route,0.673,0.000,0.068,0,0,210204,56dd411+,16819,1.574/1.552/1.555/1.577,0.627/0.617/0.618/0.629,1.748/1.770/1.767/1.745,0.608/0.619/0.617/0.607
top_route_45,2026-12-23,top,detailed route,0.520,0.000,0.098,0,0,209601,56dd411+,16627,1.581/1.558/1.559/1.580,0.630/0.619/0.619/0.630,1.819/1.842/1.841/1.820,0.634/0.645/0.645/0.634
top_route_46,2026-12-23,top,detailed route,0.900,0.000,0.073,0,0,210538,56dd411+,16761,1.605/1.583/1.586/1.607,0.638/0.628/0.629/0.640,1.796/1.818/1.815/1.794,0.627/0.638/0.636/0.626
top_route_47,2026-12-23,top,detailed route,,,,0,,,56dd411+,16524,,,,
top_route_48,2026-12-23,top,detailed route,0.751,0.000,0.075,0,0,211779,56dd411+,16499,1.589/1.568/1.577/1.598,0.632/0.622/0.625/0.636,1.748/1.769/1.760/1.739,0.610/0.620/0.616/0.606
top_route_49,2026-12-23,top,detailed route,0.743,0.000,0.073,0,0,210178,56dd411+,16052,1.608/1.584/1.586/1.608,0.639/0.628/0.628/0.639,1.742/1.765/1.764/1.742,0.606/0.618/0.617/0.607
top_route_50,2026-12-23,top,detailed route,0.735,0.000,0.113,0,0,225792,56dd411+,15443,1.570/1.549/1.559/1.580,0.626/0.616/0.619/0.629,1.771/1.791/1.781/1.760,0.619/0.629/0.626/0.616
top_route_51,2026-12-23,top,detailed route,0.779,0.000,0.114,0,0,226577,56dd411+,15517,1.606/1.582/1.567/1.587,0.638/0.627/0.622/0.632,1.736/1.760/1.775/1.755,0.607/0.619/0.623/0.613
top_route_52,2026-12-23,top,detailed route,0.738,0.000,0.113,0,0,225723,78e7a6a,15413,1.577/1.557/1.567/1.589,0.629/0.619/0.622/0.633,1.765/1.786/1.775/1.753,0.617/0.627/0.624/0.613
top_route_53,2026-12-23,top,detailed route,0.738,0.000,0.113,0,0,225732,78e7a6a+,15417,1.577/1.557/1.567/1.589,0.629/0.619/0.622/0.633,1.765/1.786/1.775/1.753,0.617/0.627/0.624/0.613
top_route_54,2026-12-23,top,detailed route,0.874,0.000,0.113,0,0,226619,78e7a6a+,15480,1.586/1.564/1.569/1.591,0.631/0.621/0.623/0.633,1.698/1.720/1.715/1.693,0.583/0.594/0.591/0.581
top_route_55,2026-12-23,top,detailed route,0.874,0.000,0.113,0,0,226629,583b9e1,15480,1.586/1.564/1.569/1.591,0.631/0.621/0.623/0.633,1.698/1.720/1.714/1.693,0.583/0.594/0.591/0.581
region_route_7,2026-12-23,region,detailed route,0.042,0.000,0.048,0,0,166208,1c0d9ea,16907,,,,
eco_1,2026-12-23,top ECO,ECO route,0.874,0.000,0.113,,0,,5bfb2b1+,15481,,,,
eco_2,2026-12-23,top ECO,ECO route,,,,,0,,5bfb2b1+,15481,,,,
eco_3,2026-12-23,top ECO,ECO route,0.874,0.000,0.113,,0,,5bfb2b1+,15483,,,,
eco_4,2026-12-23,top ECO,ECO route,0.874,0.000,0.113,,0,,38bf879,15483,1.586/1.564/1.569/1.591,0.631/0.621/0.623/0.633,1.698/1.720/1.715/1.693,0.583/0.594/0.591/0.581
eco_5,2026-12-23,top ECO,ECO route,0.874,0.000,0.113,,0,,38bf879+,15482,,,,
top_spares_1,2026-12-23,top,detailed route,0.925,0.000,0.103,0,0,224670,769dffa,15234,1.546/1.525/1.527/1.547,0.617/0.607/0.608/0.618,1.667/1.688/1.687/1.666,0.575/0.585/0.584/0.574
top_spares_2,2026-12-23,top,detailed route,0.996,0.000,0.113,0,0,220859,7cdb47e+,15905,1.598/1.576/1.583/1.605,0.635/0.624/0.627/0.637,1.717/1.739/1.732/1.710,0.593/0.603/0.600/0.590
top_spares_3,2026-12-23,top,detailed route,0.952,0.000,0.103,0,0,224808,f4f0a15,15204,1.556/1.535/1.530/1.551,0.621/0.610/0.609/0.619,1.702/1.723/1.728/1.707,0.586/0.596/0.597/0.587
top_spares_4,2026-12-23,top,detailed route,0.980,0.000,0.095,0,0,219966,581a97b,14200,1.549/1.528/1.533/1.554,0.619/0.608/0.610/0.621,1.679/1.700/1.695/1.674,0.579/0.589/0.588/0.577
eco_stub_1,2026-12-23,top ECO,detailed route,,,,0,1642,,f2861fe+,14200,,,,
eco_stub_2,2026-12-23,top ECO,detailed route,,,,0,0,,f2861fe+,14201,,,,
eco_stub_3,2026-12-23,top ECO,detailed route,0.980,0.000,0.095,0,0,219966,f2861fe+,14200,1.550/1.529/1.534/1.555,0.619/0.609/0.611/0.621,,
eco_stub_4,2026-12-23,top ECO,detailed route,0.980,0.000,0.095,0,0,219966,bab0dfe,14200,,,,
eco_stub_5,2026-12-23,top ECO,detailed route,0.980,0.000,0.095,0,0,219966,844101b,14200,1.549/1.529/1.534/1.554,0.619/0.609/0.610/0.621,1.679/1.700/1.695/1.674,0.579/0.589/0.588/0.577
eco_stub_6,2026-12-23,top ECO,detailed route,,,,0,8468,,844101b+,14200,,,,
top_base_1,2026-12-23,top,detailed route,0.879,0.000,0.089,0,0,214190,f491237,15072,1.574/1.553/1.560/1.582,0.626/0.616/0.619/0.630,1.697/1.719/1.711/1.690,0.584/0.594/0.591/0.580
top_base_13flow,2026-12-23,top,detailed route,0.533,0.000,0.090,0,0,213072,ae12857,15177,1.562/1.540/1.542/1.563,0.623/0.612/0.613/0.623,1.737/1.759/1.757/1.736,0.598/0.609/0.608/0.598
top_base_13levels,2026-12-23,top,detailed route,0.537,0.000,0.091,0,0,213011,f491237+,15124,1.562/1.540/1.541/1.562,0.622/0.611/0.613/0.623,1.736/1.758/1.757/1.736,0.598/0.609/0.608/0.597
top_base_13rtl,2026-12-23,top,detailed route,0.982,0.000,0.096,0,0,220271,5199ea8+,14203,1.543/1.523/1.526/1.547,0.617/0.607/0.608/0.618,1.681/1.702/1.699/1.678,0.580/0.590/0.589/0.578
top_base_2,2026-12-23,top,detailed route,0.879,0.000,0.089,0,0,214203,5199ea8,15074,1.574/1.553/1.560/1.582,0.626/0.616/0.619/0.630,1.697/1.719/1.711/1.690,0.584/0.594/0.591/0.580
region_16_1,2026-12-24,region,detailed route,-0.036,-0.253,0.051,0,0,,1c144c4,,,,,
region_16_2,2026-12-24,region,detailed route,-0.016,-0.016,0.047,0,0,,1c144c4+,,,,,
region_16_3,2026-12-24,region,detailed route,0.002,0.000,0.050,0,0,,1c144c4+,,,,,
region_16_4,2026-12-24,region,detailed route,0.001,0.000,0.056,0,0,162359,98c7950+,16659,,,,
top_16_1,2026-12-24,top,detailed route,1.195,0.000,0.090,0,0,214361,fbdabab+,15155,1.721/1.692/1.695/1.723,0.691/0.675/0.666/0.680,1.620/1.649/1.646/1.618,0.554/0.571/0.580/0.565
region_16_5,2026-12-24,region,detailed route,-0.011,-0.011,0.051,0,0,165357,6ebbc4f,16757,,,,
top_16_2,2026-12-24,top,detailed route,0.739,0.000,0.091,0,0,215294,6ebbc4f,15084,1.664/1.632/1.630/1.660,0.665/0.648/0.649/0.665,1.685/1.718/1.719/1.689,0.582/0.599/0.598/0.582
top_16_3,2026-12-24,top,detailed route,0.739,0.000,0.091,0,0,215294,54f5e0a,15084,1.664/1.632/1.630/1.660,0.665/0.648/0.649/0.665,1.685/1.718/1.719/1.689,0.582/0.599/0.598/0.582
region_17_1,2026-12-24,region,detailed route,-0.029,,0.040,0,0,,4ce4100+,,,,,
region_17_2,2026-12-24,region,detailed route,-0.011,,0.042,0,0,,4ce4100+,,,,,
region_17_3,2026-12-24,region,detailed route,0.009,,0.033,0,0,,70c85b6,,,,,
top_17_1,2026-12-24,top,detailed route,,,,0,0,,70c85b6,,1.709/1.676/1.684/1.713,,,
top_17_2,2026-12-24,top,detailed route,,,,0,0,,6b56030,13509,1.694/1.666/1.675/1.707,,,
region_17_4,2026-12-24,region,detailed route,-0.027,,0.052,0,0,,6b56030+,,,,,
region_17_5,2026-12-24,region,detailed route,-0.036,,0.052,0,0,,6b56030+,,,,,
top_17_4,2026-12-24,top,detailed route,,,,0,0,,6b56030+,13527,1.678/1.650/1.653/1.686,,,
region_17_6,2026-12-24,region,detailed route,-0.013,,0.042,0,0,165517,6b56030+,17017,,,,
top_17_5,2026-12-24,top,detailed route,0.880,0.000,0.090,0,0,215121,6b56030+,13637,1.731/1.701/1.682/1.711,0.706/0.691/0.683/0.699,1.799/1.829/1.848/1.819,0.629/0.644/0.652/0.637
region_17_7,2026-12-24,region,detailed route,-0.013,-0.040,0.046,0,0,165540,873653f,17021,,,,
top_17_6,2026-12-24,top,detailed route,0.878,0.000,0.090,0,0,215111,873653f,13642,1.725/1.695/1.670/1.699,0.704/0.689/0.679/0.695,1.799/1.829/1.854/1.824,0.629/0.644/0.653/0.638
region_18_1,2026-12-24,region,detailed route,-0.056,-0.603,0.046,0,0,,a7986fe+,,,,,
region_18_3,2026-12-24,region,detailed route,-0.043,-0.384,0.039,0,0,,a7986fe+,,,,,
region_18_4,2026-12-24,region,detailed route,-0.038,-0.426,0.036,0,0,,a7986fe+,,,,,
region_18_5,2026-12-24,region,detailed route,-0.007,-0.010,0.045,0,0,,a7986fe+,,,,,
region_18_6,2026-12-24,region,detailed route,-0.031,-0.404,0.044,0,0,,a7986fe+,,,,,
region_18_7,2026-12-24,region,detailed route,0.016,0.000,0.043,0,0,,a7986fe+,,,,,
region_18_8,2026-12-24,region,detailed route,-0.025,-0.068,0.048,0,0,,a7986fe+,,,,,
region_18_9,2026-12-24,region,detailed route,-0.005,-0.008,0.056,0,0,,a7986fe+,,,,,
region_18_10,2026-12-24,region,detailed route,-0.007,-0.011,0.054,0,0,,bc1d7d8,,,,,
region_18_11,2026-12-24,region,detailed route,-0.005,-0.010,0.053,0,0,,bc1d7d8+,,,,,
top_18_1,2026-12-24,top,detailed route,0.734,0.000,0.107,0,0,,bc1d7d8,,,,,
region_18_12,2026-12-24,region,detailed route,-0.011,-0.011,0.059,0,0,,bc1d7d8+,,,,,
region_18_13,2026-12-24,region,detailed route,-0.019,-0.071,0.046,0,0,,bc1d7d8+,,,,,
region_18_14,2026-12-24,region,detailed route,-0.018,-0.048,0.047,0,0,,cc0931d,,,,,
region_18_15,2026-12-24,region,detailed route,-0.006,-0.016,0.042,0,0,,cc0931d+,,,,,
top_18_2,2026-12-24,top,detailed route,1.122,0.000,0.106,0,0,,cc0931d,,,,,
region_18_16,2026-12-24,region,detailed route,-0.003,-0.003,0.009,0,0,,cc0931d+,,,,,
region_18_17,2026-12-24,region,detailed route,-0.018,-0.048,0.045,0,0,,cc0931d+,,,,,
region_18_18,2026-12-24,region,detailed route,-0.018,-0.030,0.037,0,0,,cc0931d+,,,,,
region_18_19,2026-12-24,region,detailed route,-0.003,-0.005,0.018,0,0,,7ded98a,,,,,
region_18_20,2026-12-24,region,detailed route,-0.003,-0.005,0.018,0,0,,18904e4,,,,,
top_18_3,2026-12-24,top,detailed route,1.190,0.000,0.108,0,0,,18904e4,,,,,
region_18_21,2026-12-24,region,detailed route,-0.009,-0.011,0.042,0,0,,172c7b0,,,,,
region_18_22,2026-12-24,region,detailed route,-0.010,-0.018,0.054,0,0,,172c7b0+,,,,,
top_18_4,2026-12-24,top,detailed route,1.155,0.000,0.098,0,0,,172c7b0,,,,,
top_19_1,2026-12-25,top,detailed route,0.668,0.000,0.112,0,0,208085,bfe609f,14513,1.663/1.632/1.644/1.674,0.676/0.660/0.668/0.685,1.832/1.863/1.851/1.821,0.629/0.645/0.637/0.620
top_19_2,2026-12-25,top,detailed route,1.167,0.000,0.106,0,0,,f25e0df,14163,,,,
top_19_3,2026-12-25,top,detailed route,1.167,0.000,0.106,0,0,217795,8c7eaa8,14162,1.666/1.633/1.643/1.673,0.680/0.662/0.668/0.684,1.832/1.865/1.855/1.825,0.627/0.645/0.639/0.622
top_20_1,2026-12-25,top,detailed route,1.158,0.000,0.085,0,0,217626,8340f2f,14139,1.666/1.633/1.643/1.673,0.678/0.660/0.670/0.685,1.843/1.876/1.866/1.836,0.643/0.661/0.651/0.636
top_20_3,2026-12-25,top,detailed route,1.111,0.000,0.085,0,0,216807,20a01f3,13882,1.669/1.635/1.650/1.681,0.679/0.660/0.670/0.686,1.853/1.886/1.871/1.841,0.648/0.667/0.657/0.641
