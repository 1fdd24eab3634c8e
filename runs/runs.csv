run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01_trial_synthesis,synthesis,,,,,,16682,57267 cells at LANES 5 and 59877 at LANES 6; LANES 5 kept
02_first_placement,placement,16.45,0,,,,18123,SS with OCV and 25 ps uncertainty; ideal clocks; 58736 cells; 54% utilization
