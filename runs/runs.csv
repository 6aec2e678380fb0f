run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
placement-1,2026-12-19,dc2f224,place,-1.207,-866.824,-0.603,16,,573475.6,34465,"slow corner, ideal clocks; overflow from a trial global route; DRC not run"
