run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,notes
tsg_source_backend_1,2026-12-22,86f2e45,tsg_source,signoff,1.072,0,0.084,0,0,21139,332247,SIGNOFF PASS after the record row was written; setup is the worst slack at the slow corner and hold at the fast one
