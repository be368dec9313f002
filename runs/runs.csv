run,date,commit,stage,lanes,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
trial_synthesis_16,2026-12-20,f9bedc5,synthesis,16,-238.0,-40299,,,,46553,13662.2,"SS, ideal clocks, wires by fan-out, before repair; hold not timed; equivalent to the RTL"
trial_synthesis_8,2026-12-20,f9bedc5,synthesis,8,-164.1,-28590,,,,46336,13608.8,"SS, ideal clocks, wires by fan-out, before repair; hold not timed; equivalence not run"
placement_r00,2026-12-20,f07471e,placement,16,-273.0,-6231.6,,135,,50940,7473,"SS, ideal clocks, 5% OCV; no repair at placement"
placement_r01,2026-12-20,f07471e,placement,16,24.4,0,,183,,51306,7504,"repair_design and setup repair at SS with a 20 ps margin"
placement_r05,2026-12-20,974a85e,placement,16,50.3,0,,133,,51552,7527,"padding of the unary decoder cone, repair again after legalization; +26.7 ps on global-route estimates"
