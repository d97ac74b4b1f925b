run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,notes
kohala_tsg_groute_r1_before,2026-12-22,3da89c3,kohala_tsg,place,0.00,0.00,0.28,,,13644,222743,"die 1890 x 2426.28 um, arm 189 um, utilization 35.4%, worst setup slack +0.24 ns"
kohala_tsg_groute_r1_before,2026-12-22,3da89c3,kohala_tsg,groute,-0.27,-1.48,,17915,,13644,222743,"1613 tracks at the arm edges, 532 and 519 nets cross the arm edges in the spine"
kohala_tsg_groute_r1,2026-12-22,3da89c3-dirty,kohala_tsg,place,0.00,0.00,0.30,,,13898,224554,"die 1890 x 2543.46 um, arm 306.18 um, utilization 26.6%, worst setup slack +0.95 ns"
kohala_tsg_groute_r1,2026-12-22,3da89c3-dirty,kohala_tsg,groute,0.00,0.00,,854,,13898,224554,"worst setup slack +0.79 ns, 813 tracks in the spine from capture-bus crosstalk repeaters, 418 and 348 crossing nets"
kohala_tsg_groute_r1_no_cure,2026-12-22,3da89c3-dirty,kohala_tsg,groute,0.00,0.00,,11,,13091,218608,"local run with the crosstalk cure off at the top, not in the repository, worst setup slack +0.89 ns, 364 and 353 crossing nets"
tsg_source_backend_1,2026-12-22,86f2e45,tsg_source,signoff,1.072,0,0.084,0,0,21139,332247,SIGNOFF PASS after the record row was written; setup is the worst slack at the slow corner and hold at the fast one
