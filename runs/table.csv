run,stage,lanes,wns_ns,tns_ns,worst_setup_slack_ns,worst_hold_slack_ns,overflow,drc,utilization_pct,area_um2,instances,note
001,place,32,0.000,0.000,0.353,-0.444,,,53.1,1190743,26265,first placement of the L floorplan; ideal clocks; hold left to the clock tree stage
