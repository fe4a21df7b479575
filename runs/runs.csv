run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
floorplan trial on a placeholder netlist,detailed placement,0.000,0.000,not timed,not routed,not routed,9313,floorplan_trial.rst
