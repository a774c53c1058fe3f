run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slab-synth-1,2026-12-21,synthesis,-43.9,-530.6,,,,12555.7
slab-place-1,2026-12-21,placement,13.0,0.0,16.5,0.099,not routed,13041.0
