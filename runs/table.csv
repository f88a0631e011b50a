run,stage,lanes,wns_ns,tns_ns,worst_setup_slack_ns,worst_hold_slack_ns,overflow,drc,utilization_pct,area_um2,instances,note
001,place,32,0.000,0.000,0.353,-0.444,,,53.1,1190743,26265,first placement of the L floorplan; ideal clocks; hold left to the clock tree stage
002,place,48,0.000,0.000,0.353,-0.450,,,53.1,1241822,29344,lane count set to 48, the nearest to 32,000 placed instances
