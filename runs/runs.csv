run,level,rtl,stage,cells,flops,cell_area_um2,utilization,wns_ns,tns_ns,hold_ns,overflow,drc,record
p6-synth,partition,6 channels,synthesis,58904,14527,1136642,,,,,,,partition-first-synthesis.rst
p6-place-plain,partition,6 channels,placement without setup repair,,,,,-0.74,-698.9,-0.54,,,partition-placement.rst
p6-place,partition,6 channels,placement,,,,,0.23,0.00,-0.54,,,partition-placement.rst
p6-groute,partition,6 channels,global route,,,,,0.24,0.00,0.07,0,,partition-placement.rst
p3-synth,partition,3 channels,synthesis,31060,7927,609405,,,,,,,partition-first-synthesis.rst
p3-place-plain,partition,3 channels,placement without setup repair,,,,,-1.40,-567.7,,,,partition-placement.rst
p3-place,partition,3 channels,placement,,,,0.620,0.44,0.00,-0.53,,,partition-placement.rst
p3-clock,partition,3 channels,clock tree,,,,,0.31,0.00,0.10,,,partition-placement.rst
p3-groute,partition,3 channels,global route,,,,,0.41,0.00,0.07,0,,partition-placement.rst
p3t-place,partition,3 channels sized with the top,placement,,,,0.621,0.46,0.00,-0.54,,,partition-placement.rst
p3t-clock,partition,3 channels sized with the top,clock tree,,,,,0.34,0.00,0.10,,,partition-placement.rst
p3t-groute,partition,3 channels sized with the top,global route,,,,,0.33,0.00,0.07,0,,partition-placement.rst
t-synth,top,3 channels and a local solver fix,synthesis,63091,13258,1138212,,,,,,,top-placement.rst
t-place-unfenced,top,3 channels and a local solver fix,placement without fences,,,,,-15.45,-4145.9,-0.52,,,top-placement.rst
t-place-plain,top,3 channels and a local solver fix,placement without setup repair,,,,,-2.88,,,,,top-placement.rst
t-place-open-channels,top,3 channels and a local solver fix,placement,,,,0.592,0.34,0.00,-0.53,,,top-placement.rst
t-clock-sram-tree,top,3 channels and a local solver fix,clock tree,,,,,-5.99,-117.7,0.05,,,top-placement.rst
t-groute-congested,top,3 channels and a local solver fix,global route,,,,,,,,congested,,top-placement.rst
t-place,top,3 channels and a local solver fix,placement,,,,0.599,0.17,0.00,-0.52,,,top-placement.rst
t-clock,top,3 channels and a local solver fix,clock tree,,,,,0.19,0.00,0.10,,,top-placement.rst
t-groute,top,3 channels and a local solver fix,global route,,,,,-0.16,-0.29,0.06,0,,top-placement.rst
p3r-synth,partition,3 channels after 81efd96,synthesis,31046,8002,613661,,,,,,,partition-placement.rst
p3r-place,partition,3 channels after 81efd96,placement,,,,0.621,0.49,0.00,-0.53,,,partition-placement.rst
p3r-clock,partition,3 channels after 81efd96,clock tree,,,,,0.38,0.00,0.10,,,partition-placement.rst
p3r-groute,partition,3 channels after 81efd96,global route,,,,,0.39,0.00,0.08,0,,partition-placement.rst
tr-synth,top,3 channels after 81efd96,synthesis,62851,13258,1134980,,,,,,,top-placement.rst
tr-place,top,3 channels after 81efd96,placement,,,,0.601,0.41,0.00,-0.53,,,top-placement.rst
tr-clock,top,3 channels after 81efd96,clock tree,,,,,-0.11,-0.11,0.05,,,top-placement.rst
tr-groute,top,3 channels after 81efd96,global route,,,,,0.26,0.00,0.05,0,,top-placement.rst
p3d-groute-m2-065,partition,3 channels after d58b629,global route,39885,,830690,,0.31,0.00,0.08,1,,partition-routing.rst
p3d-place,partition,3 channels after d58b629,placement,36449,8002,773628,0.625,0.48,0.00,-0.52,,,partition-routing.rst
p3d-clock,partition,3 channels after d58b629,clock tree,38934,,821938,,0.39,0.00,0.10,,,partition-routing.rst
p3d-groute,partition,3 channels after d58b629,global route,39781,,828245,,0.28,0.00,0.08,0,,partition-routing.rst
p3d-detail,partition,3 channels after d58b629,detailed route,39781,,828245,,0.40,0.00,0.04,,0,partition-routing.rst
p3d-eco,partition,3 channels after d58b629,routed ECO,39973,,829571,,0.40,0.00,0.09,,0,partition-routing.rst
p3d-final,partition,3 channels after d58b629,fill and GDS,39973,,829571,0.663,0.40,0.00,0.09,0,0,partition-routing.rst
td1-groute,top,after d58b629,global route,,,,,,,,stopped,,top-routing.rst
td2-clock,top,after d58b629,clock tree,80443,,1526342,,0.15,0.00,0.10,,,top-routing.rst
td2-groute,top,after d58b629,global route,82840,,1539983,,-3.30,-2140.5,0.05,266,,top-routing.rst
td3-clock,top,after d58b629,clock tree,97260,,1777453,,-8.94,-17331.4,0.06,,,top-routing.rst
td3-groute,top,after d58b629,global route,,,,,,,,stopped,,top-routing.rst
td4-clock,top,after d58b629,clock tree,79123,,1513551,,0.15,0.00,0.10,,,top-routing.rst
td4-groute,top,after d58b629,global route,,,,,,,,stopped,,top-routing.rst
td5-groute,top,after d58b629,global route,83684,,1551982,,-0.01,,0.08,54,,top-routing.rst
td5-detail,top,after d58b629,detailed route,83684,,1551982,,-0.08,,0.03,,0,top-routing.rst
td5-eco,top,after d58b629,routed ECO,83698,,1552442,,0.20,0.00,0.05,,0,top-routing.rst
td6-place,top,after d58b629,placement,73929,13358,1424086,0.604,0.19,0.00,-0.51,,,top-routing.rst
td6-clock,top,after d58b629,clock tree,79123,,1513551,,0.15,0.00,0.10,,,top-routing.rst
td6-groute,top,after d58b629,global route,83056,,1558183,,-0.12,-1.16,0.08,8,,top-routing.rst
td6-detail,top,after d58b629,detailed route,83056,,1558183,,-0.15,-0.40,0.01,,0,top-routing.rst
td6-eco,top,after d58b629,routed ECO,83090,,1559074,,0.06,0.00,0.06,,0,top-routing.rst
td6-final,top,after d58b629,fill and GDS,83090,,1559074,0.654,0.06,0.00,0.06,8,0,top-routing.rst
td7-place,top,after d58b629,placement,74807,13358,1436335,0.608,0.55,0.00,-0.51,,,top-routing.rst
td7-clock,top,after d58b629,clock tree,79737,,1520854,,-1.46,-2.85,0.05,,,top-routing.rst
td7-groute,top,after d58b629,global route,83165,,1546905,,-0.07,,0.06,22,,top-routing.rst
td7-eco,top,after d58b629,routed ECO,83196,,1547338,,0.23,0.00,0.06,,0,top-routing.rst
td8-groute,top,after d58b629,global route,81590,,1531455,,0.02,0.00,0.06,1,,top-routing.rst
td8-detail,top,after d58b629,detailed route,81590,,1531455,,0.22,0.00,0.05,,0,top-routing.rst
td8-eco,top,after d58b629,routed ECO,81629,,1532018,,0.22,0.00,0.06,,0,top-routing.rst
td8-final,top,after d58b629,fill and GDS,81629,,1532018,0.644,0.22,0.00,0.06,1,0,top-routing.rst
td9-clock,top,after d58b629,clock tree,79737,,1520854,,0.19,0.00,-0.47,,,top-routing.rst
td9-groute,top,after d58b629,global route,80522,,1525166,,-1.04,,0.06,3,,top-routing.rst
td9-final,top,after d58b629,fill and GDS,80523,,1524905,,0.03,0.00,0.03,3,0,top-routing.rst
td10-place,top,after 64b3baa,placement,73756,13358,1432474,0.607,0.51,0.00,-0.50,,,top-routing.rst
td10-clock,top,after 64b3baa,clock tree,79068,,1524990,,-2.60,,0.05,,,top-routing.rst
td10-groute,top,after 64b3baa,global route,85496,,1583940,,-0.03,,0.06,13,,top-routing.rst
td10-detail,top,after 64b3baa,detailed route,85496,,1583940,,0.11,0.00,0.06,,0,top-routing.rst
td10-eco,top,after 64b3baa,routed ECO,85525,,1584563,,0.11,0.00,0.06,,0,top-routing.rst
td10-final,top,after 64b3baa,fill and GDS,85525,,1584563,0.664,0.11,0.00,0.06,13,0,top-routing.rst
ti1-final,top,after 64b3baa,fill and GDS,81537,,1546105,,0.21,0.00,0.06,,1264,top-ir.rst
ti3-final,top,after 64b3baa,fill and GDS,82829,,1545990,,0.25,0.00,0.05,2,0,top-ir.rst
ti4-groute,top,after 64b3baa,global route,85002,,1581554,,-1.08,-495.2,0.06,5,,top-ir.rst
ti4-detail,top,after 64b3baa,detailed route,85002,,1581554,,-0.53,-108.9,0.04,,0,top-ir.rst
ti4-eco,top,after 64b3baa,routed ECO,85251,,1579963,,-0.45,-125.7,0.06,,0,top-ir.rst
ti4-final,top,after 64b3baa,fill and GDS,85251,,1579963,,-0.45,-125.7,0.06,5,0,top-ir.rst
ti5-clock,top,after 64b3baa,clock tree,78919,,1525970,,-1.72,-7.52,0.05,,,top-ir.rst
ti5-groute,top,after 64b3baa,global route,80965,,1538110,,-0.94,-115.2,0.05,25,,top-ir.rst
ti5-detail,top,after 64b3baa,detailed route,80965,,1538110,,-0.34,-5.86,0.05,,0,top-ir.rst
ti5-eco,top,after 64b3baa,routed ECO,81004,,1538822,,0.01,0.00,0.06,,0,top-ir.rst
ti5-final,top,after 64b3baa,fill and GDS,81004,,1538822,,0.01,0.00,0.06,25,0,top-ir.rst
pc1-place,partition,07d5d90,placement,36202,,771868,58.1,0.480,0.00,-0.526,,,utilization.rst
pc1-clock,partition,07d5d90,clock tree,37837,,806083,,0.634,0.00,0.100,,,utilization.rst
pc1-groute,partition,07d5d90,global route,38308,,810866,,0.164,0.00,0.078,0,,utilization.rst
pc1-detail,partition,07d5d90,detailed route,38308,,810866,,0.710,0.00,0.049,,0,utilization.rst
pc1-eco,partition,07d5d90,routed ECO,38342,,811089,,0.709,0.00,0.076,,0,utilization.rst
pc1-final,partition,07d5d90,fill and GDS,38342,,811089,60.6,0.709,0.00,0.076,0,0,utilization.rst
tc1-place,top,07d5d90,placement,74451,,1439126,,0.494,0.00,-0.505,,,top-closure.rst
tc1-clock,top,07d5d90,clock tree,77892,,1493730,,-3.298,-57.35,0.052,,,top-closure.rst
tc1-groute,top,07d5d90,global route,81505,,1534456,,0.009,0.00,0.054,0,,top-closure.rst
tc1-detail,top,07d5d90,detailed route,81505,,1534456,,-0.166,-0.22,-0.008,,0,top-closure.rst
tc1-eco,top,07d5d90,routed ECO,81515,,1535476,,0.184,0.00,0.052,,0,top-closure.rst
tc1-final,top,07d5d90,fill and GDS,81515,,1535476,57.8,0.184,0.00,0.052,0,0,top-closure.rst
tr1-place,top,07d5d90,placement,74451,,1439126,,0.495,0.00,-0.509,,,top-ir-virus.rst
tr1-clock,top,07d5d90,clock tree,78193,,1495022,,-3.542,-34.27,0.092,,,top-ir-virus.rst
tr1-route,top,07d5d90,global route,84437,,1558740,,0.046,0.00,0.084,0,,top-ir-virus.rst
tr1-detail,top,07d5d90,detailed route,84437,,1558740,,0.255,0.00,0.050,,0,top-ir-virus.rst
tr1-eco,top,07d5d90,routed ECO,84442,,1558954,,0.281,0.00,0.053,,0,top-ir-virus.rst
tr1-final,top,07d5d90,fill and GDS,84442,,1558954,,0.281,0.00,0.053,,0,top-ir-virus.rst
d1-synth,partition,3eaaea8 (SQM-24),synthesis,59067,14677,1143589,,,,,,,sqm24-first-pass.rst
d1-synth,top,3eaaea8 (SQM-24),synthesis,65048,13432,1160041,,,,,,,sqm24-first-pass.rst
d1-place,partition,3eaaea8 (SQM-24),placement (402 rows),69033,,1446478,,0.309,0.00,-0.522,,,sqm24-first-pass.rst
d1-final,partition,3eaaea8 (SQM-24),fill and GDS (402 rows),73939,,1514784,0.608,0.054,0.00,0.091,0,0,sqm24-first-pass.rst
d1-route,top,3eaaea8 (SQM-24),global route (402 rows; trunks at 0.12 W off the 10 nm grid),85234,,1577753,,0.104,0.00,0.074,8,,sqm24-first-pass.rst
d1-detail,top,3eaaea8 (SQM-24),detailed route (402 rows; trunks at 0.12 W off the 10 nm grid),85234,,1577753,,-0.003,-0.003,-0.018,8,9980,sqm24-first-pass.rst
d1-final,top,3eaaea8 (SQM-24),fill and GDS (402 rows),84747,,1577897,0.603,0.307,0.00,0.038,5,0,sqm24-first-pass.rst
d2-place,partition,3eaaea8 (SQM-24),placement (404 rows),69558,,1445190,0.585,0.345,0.00,-0.526,,,sqm24-first-pass.rst
d2-route,partition,3eaaea8 (SQM-24),global route,72819,,1504644,,0.147,0.00,0.058,0,,sqm24-first-pass.rst
d2-final,partition,3eaaea8 (SQM-24),fill and GDS,72994,,1505876,0.605,0.455,0.00,0.092,0,0,sqm24-first-pass.rst
d2-place,top,3eaaea8 (SQM-24),placement,76737,,1446732,0.532,-0.506,-0.506,-0.469,,,sqm24-first-pass.rst
d2-route,top,3eaaea8 (SQM-24),global route,87892,,1592791,,0.038,0.00,0.069,13,,sqm24-first-pass.rst
d2-final,top,3eaaea8 (SQM-24),fill and GDS,87912,,1594221,0.579,0.061,0.00,0.051,13,0,sqm24-first-pass.rst
r0-place,partition,3eaaea8 (SQM-24),placement (403 rows),69153,,1441385,0.584,0.305,0.00,-0.533,,,sqm24-release.rst
r0-route,partition,3eaaea8 (SQM-24),global route (403 rows),74259,,1519186,,0.112,0.00,0.078,0,,sqm24-release.rst
r0-final,partition,3eaaea8 (SQM-24),fill and GDS (403 rows),74379,,1520064,0.610,0.391,0.00,0.084,0,0,sqm24-release.rst
r1-final,top,3eaaea8 (SQM-24),fill and GDS (403 rows; first pass's flow),86829,,1597352,,0.020,0.00,0.046,0,53,sqm24-release.rst
r2-final,top,3eaaea8 (SQM-24),fill and GDS (bridge joins its strap),86291,,1584848,,0.046,0.00,0.030,7,0,sqm24-release.rst
r3-route,top,3eaaea8 (SQM-24),global route (placer's aims on),86634,,1579442,,0.010,0.00,0.079,3,,sqm24-release.rst
r4-final,top,3eaaea8 (SQM-24),fill and GDS (fences dropped after global placement),83465,,1564612,,0.030,0.00,0.095,3,0,sqm24-release.rst
r5-final,top,3eaaea8 (SQM-24),fill and GDS (ring SRAMs turned),87820,,1613141,,0.295,0.00,0.089,3,0,sqm24-release.rst
r6-place,top,3eaaea8 (SQM-24),placement (wide clock rule on roots),75788,,1451037,0.546,0.188,0.00,-0.512,,,sqm24-release.rst
r6-final,top,3eaaea8 (SQM-24),fill and GDS (wide clock rule on roots),87977,,1604093,0.597,0.231,0.00,0.085,0,0,sqm24-release.rst
r7-place,top,3eaaea8 (SQM-24),placement (TopMetal2 offset 4.8 um; release 2.0),75528,,1448702,0.545,0.433,0.00,-0.457,,,sqm24-release.rst
r7-route,top,3eaaea8 (SQM-24),global route (release 2.0; after repair: 1 edge in the first route),85111,,1583271,,0.022,0.00,0.072,0,,sqm24-release.rst
r7-final,top,3eaaea8 (SQM-24),fill and GDS (release 2.0),85864,,1588734,0.592,0.240,0.00,0.084,0,0,sqm24-release.rst
q1-route,top,3eaaea8 (SQM-24),global route (read registers held at their SRAMs' pins through global placement; trial),87068,,1584133,,0.194,0.00,0.082,1,,sqm24-release.rst
q2-route,top,3eaaea8 (SQM-24),global route (read registers moved to their SRAMs' pins after global placement; trial),92140,,1640530,,0.078,0.00,0.079,0,,sqm24-release.rst
q2-final,top,3eaaea8 (SQM-24),fill and GDS (read registers moved to their SRAMs' pins after global placement; trial),92463,,1642829,0.610,0.319,0.00,0.095,0,0,sqm24-release.rst
m3-final,partition,19155e8 (base),fill and GDS (register path and thresholds repaired; sized at 61.6%),38796,,816228,,0.487,0.00,0.091,0,0,register-reset-repair.rst
m3-final,top,19155e8 (base),fill and GDS (register path and thresholds repaired; first route 1 edge),84463,,1554052,,0.115,0.00,0.052,0,0,register-reset-repair.rst
m3-final,partition,19155e8 (SQM-24),fill and GDS (register path and thresholds repaired; sized at 61.6%),73339,,1527774,,0.574,0.00,0.085,0,0,register-reset-repair.rst
m3-final,top,19155e8 (SQM-24),fill and GDS (register path and thresholds repaired; first route 1 edge),87848,,1594146,,0.016,0.00,0.098,0,0,register-reset-repair.rst
m1-final,top,19155e8 (base),fill and GDS (partition sized at 61%; not taken),81066,,1528471,,0.234,0.00,0.038,6,0,register-reset-repair.rst
m2-ci-route,top,4e56a92 (SQM-24),global route at 4 threads on the partition's global-routed views (CI; RTL before 92d42bd),,,,,0.055,0.00,0.077,0,,register-reset-repair.rst
m3-ci-route,top,19155e8 (SQM-24),global route at 4 threads on the partition's global-routed views (CI before e158730),,,,,-0.267,-0.44,0.083,,,register-reset-repair.rst
m3-ci-route-routed-views,top,19155e8 (SQM-24),global route at 4 threads on the routed partition's views (CI from e158730),,,,,0.062,0.00,0.083,0,,register-reset-repair.rst
