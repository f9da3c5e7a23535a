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
