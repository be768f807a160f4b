run,level,stage,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth-1,dts_slice,synthesis,32362,8023,,,,,,,synthesis-counts.rst
synth-1,dts_scoreboard,synthesis,24972,5319,,,,,,,synthesis-counts.rst
synth-1,osmanthus_dts,synthesis,49828,47768,,,,,,,synthesis-counts.rst
place-1,dts_scoreboard,placement,25957,,52.1,0.0,0.0,,,,placement-first.rst
place-2,dts_scoreboard,placement,25967,,53.9,0.0,0.0,,,,placement-first.rst
place-1,dts_slice,placement,35775,,,-166.4,-62824.2,,,,placement-first.rst
place-2,dts_slice,placement,35085,,50.8,-90.6,-14534.6,,,,placement-first.rst
