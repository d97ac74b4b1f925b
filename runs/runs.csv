run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,notes
kohala_tsg_groute_r1_before,2026-12-22,3da89c3,kohala_tsg,place,0.00,0.00,0.28,,,13644,222743,"die 1890 x 2426.28 um, arm 189 um, utilization 35.4%, worst setup slack +0.24 ns"
kohala_tsg_groute_r1_before,2026-12-22,3da89c3,kohala_tsg,groute,-0.27,-1.48,,17915,,13644,222743,"1613 tracks at the arm edges, 532 and 519 nets cross the arm edges in the spine"
kohala_tsg_groute_r1,2026-12-22,3da89c3-dirty,kohala_tsg,place,0.00,0.00,0.30,,,13898,224554,"die 1890 x 2543.46 um, arm 306.18 um, utilization 26.6%, worst setup slack +0.95 ns"
kohala_tsg_groute_r1,2026-12-22,3da89c3-dirty,kohala_tsg,groute,0.00,0.00,,854,,13898,224554,"worst setup slack +0.79 ns, 813 tracks in the spine from capture-bus crosstalk repeaters, 418 and 348 crossing nets"
kohala_tsg_groute_r1_no_cure,2026-12-22,3da89c3-dirty,kohala_tsg,groute,0.00,0.00,,11,,13091,218608,"local run with the crosstalk cure off at the top, not in the repository, worst setup slack +0.89 ns, 364 and 353 crossing nets"
tsg_source_backend_1,2026-12-22,86f2e45,tsg_source,signoff,1.072,0,0.084,0,0,21139,332247,SIGNOFF PASS after the record row was written; setup is the worst slack at the slow corner and hold at the fast one
kohala_tsg_backend_1_before,2026-12-22,d86c070,kohala_tsg,route,0.00,0.00,0.09,,0,13813,226938,"tree balanced to the partitions' latest clock path, worst setup slack +0.79 ns after extraction, flat hold -0.022 ns at trig_q[2] (fast), 328.6 fF at the cap_in[191] buffer in sign-off"
kohala_tsg_backend_1,2026-12-22,53ba3b8,kohala_tsg,cts,0.00,0.00,0.10,,,13566,224862,"two buffers ahead of each partition clock pin, worst setup slack +0.93 ns (slow), hold at the fast corner"
kohala_tsg_backend_1,2026-12-22,53ba3b8,kohala_tsg,groute,0.00,0.00,0.09,9,,13874,227061,"9 gcell edges one track over the adjusted capacity in the spine, worst setup slack +0.54 ns"
kohala_tsg_backend_1,2026-12-22,53ba3b8,kohala_tsg,route,0.00,0.00,0.09,,0,13874,227061,"worst setup slack +0.81 ns after extraction, 0 antenna violations, flat hold +0.046 ns (fast)"
kohala_tsg_backend_1,2026-12-22,53ba3b8,kohala_tsg,signoff,0.691,0,0.107,,0,13874,227061,"SIGNOFF OPEN: coverage, structure (apb_paddr[1:0] unread) and levels open; setup is the worst slack at the slow corner and hold at the fast one"
kohala_tsg_backend_1,2026-12-22,d86c070,tsg_source,signoff,1.280,0,0.066,,0,23698,385110,"SIGNOFF OPEN: coverage open; second whole run on the GDS that the top merges"
kohala_tsg_backend_1,2026-12-22,80332c8,tsg_source,signoff,1.280,0,0.066,,0,23698,385110,"SIGNOFF PASS with the bench's coverage build mended (99.5% of lines), on the GDS that the top merges"
kohala_tsg_backend_1,2026-12-22,80332c8,kohala_tsg,signoff,0.691,0,0.107,,0,13874,227061,"SIGNOFF OPEN on structure alone (apb_paddr[1:0] unread), levels pass; setup is the worst slack at the slow corner and hold at the fast one"
kohala_tsg_backend_2,2026-12-22,8eb7a79,tsg_source,route,0.00,0.00,0.09,0,0,23698,385110,"worst setup slack +1.26 ns after extraction, ECO stage found no miss"
kohala_tsg_backend_2,2026-12-22,8eb7a79,tsg_source,signoff,1.280,0,0.066,0,0,23698,385110,SIGNOFF PASS; setup at the slow corner and hold at the fast one
kohala_tsg_backend_2,2026-12-22,8eb7a79,kohala_tsg,place,0.00,0.00,0.29,,,,207400,"19 clock gates in the RTL, die 1890 x 2766.48 um, utilization 24.7%, worst setup slack +1.24 ns"
kohala_tsg_backend_2,2026-12-22,8eb7a79,kohala_tsg,groute,0.00,0.00,,68,,,,"66 gcell edges over the adjusted capacity in the spine, worst setup slack +0.72 ns"
kohala_tsg_backend_2,2026-12-22,8eb7a79,kohala_tsg,route,0.00,0.00,0.10,,0,12691,218949,"worst setup slack +0.88 ns after extraction, ECO stage found no miss, flat hold +0.046 ns (fast)"
kohala_tsg_backend_2,2026-12-22,8eb7a79,kohala_tsg,signoff,0.719,0,0.118,,0,12691,218949,"SIGNOFF PASS with --record; own floorplan check fails on 24.7% utilization"
kohala_tsg_backend_2_gatesim,2026-12-22,b6af42d,tsg_source,signoff,1.280,0,0.066,0,0,23698,385110,"SIGNOFF FAIL on gatesim: gated top registers read random after reset (regmap, seeds 1 to 3)"
kohala_tsg_backend_2_gds_hash,2026-12-22,ab141e6,kohala_tsg,signoff,0.719,0,0.118,,8192,12691,218949,"SIGNOFF FAIL: partition GDS rebuilt with a new time stamp, levels failed, SRAM pins off the 5 nm grid when checked flat, LVS failed"
kohala_tsg_backend_2_clean,2026-12-22,85bc04e,kohala_tsg,signoff,0.719,0,0.118,,0,12691,218949,"make signoff in a fresh clone, 21 min 41 s, both levels SIGNOFF PASS, DEF and GDS equal bit for bit, own floorplan check of the top fails on utilization"
kohala_tsg_floorplan_a1,2026-12-22,working copy,kohala_tsg,place,-0.45,-0.90,,,,,,"noise along the spine: die 1865 x 2573.70 um (4799950 um2), spine 105 um, arm 94.50 um, utilization 49.1%"
kohala_tsg_floorplan_a1,2026-12-22,working copy,kohala_tsg,groute,-3.24,-248.11,,43089,,,,"113 nets shared by north and south noise generators, final sum spread along the arm"
kohala_tsg_floorplan_a2,2026-12-22,769dd69,kohala_tsg,place,0.00,0.00,,,,,,"combiner across the arm: die 1895 x 2532.12 um (4798367 um2), spine 135 um, arm 52.92 um, utilization 49.6%"
kohala_tsg_floorplan_a2,2026-12-22,769dd69,kohala_tsg,groute,0.00,0.00,,7716,,,,"routability-driven placement; overflow vertical in the spine between the pair sums"
kohala_tsg_floorplan_a2,2026-12-22,769dd69,kohala_tsg,route,,,,,2357,,,"global route allowed to leave congestion (local change); the router stopped after ten passes, 290 antenna faults"
kohala_tsg_floorplan_a3,2026-12-22,working copy,kohala_tsg,groute,-1.14,-26.60,,9461,,,,"noise added in the pair sums (RTL not simulated): die 1890 x 2532.12 um, utilization 49.4%"
kohala_tsg_floorplan_a3_spine185,2026-12-22,working copy,kohala_tsg,groute,-0.21,,,20432,,,,"15 um margins, spine 185 um at 33.4% (range lowered to judge routing), utilization 38.4%"
kohala_tsg_capclear,2026-12-22,2b606fb,kohala_tsg,signoff,0.759,0,0.107,,0,,220820,"capture pins 150 um clear of the spine; SIGNOFF OPEN on the die area goal only, --record"
kohala_tsg_drc_extra,2026-12-22,2b606fb,kohala_tsg,signoff,,,,,0,,,"DRC with every rule of the kit's deck, 688 s, PASS"
release_1.0,2026-12-22,fa7dba0,tsg_source,signoff,1.280,0,0.066,,0,23698,385110,"make signoff in a fresh clone, 1379 s, SIGNOFF PASS"
release_1.0,2026-12-22,fa7dba0,kohala_tsg,signoff,0.759,0,0.107,28,0,,220820,"SIGNOFF OPEN on the die area goal (5228647 um2 against 4800000); own floorplan check fails on utilization 24.7%"
kohala_tsg_drc_extra_1.1,2026-12-23,d34fc55,kohala_tsg,signoff,,,,,0,,,"DRC with every rule of the kit's deck on the release 1.1 layout, 755 s, PASS"
tsg_source_a4_strips,2026-12-22,working copy before db3b92a,tsg_source,eco,0.262,0,,326,0,,,"banks stacked, bank 0 capture registers in the strips; A_DOUT[33] 0.07 pF against 0.064 (fast), eco stage stopped"
tsg_source_a4_channel,2026-12-22,working copy before db3b92a,tsg_source,route,,,,1939,4,,,"capture channel as a region; 4 Metal1 spacing faults where channel rails stopped 0.08 um short of the strips"
tsg_source_a4_trees,2026-12-22,db3b92a,tsg_source,eco,1.227,0,0.091,12,0,,,"planned reset and scan enable trees; sign-off clocks fails, port skew 0.644 ns"
tsg_source_a4_gates,2026-12-22,f6bf207,tsg_source,signoff,1.237,0,0.078,12,0,,,"bank 0 registers fixed under their pins, clock gates at their registers; clocks, slack and electrical pass, tree skew 158.6 ps"
kohala_tsg_a4_plan,2026-12-22,working copy before db3b92a,kohala_tsg,groute,0.81,0,,947,,,,"plan's places, u_src1 NE: each pair's sample bits mirrored about the centre, congestion over 465 gcells"
kohala_tsg_a4_columns,2026-12-22,working copy before db3b92a,kohala_tsg,groute,1.28,0,,199,,,,"pair partitions share a column"
kohala_tsg_a4_finalsum,2026-12-22,f6bf207,kohala_tsg,signoff,0.856,0,0.092,7,,,,"final sum left to the placer; legality check crashed on the empty row band, 100 capture wires beside the partitions"
kohala_tsg_a4_blocked,2026-12-23,ea7c64b,kohala_tsg,eco,1.060,0,0.082,0,0,,,"Metal2 and Metal4 blocked beside the partitions; 384 capture wires on TopMetal1; no overflow at the route stage"
tsg_source_1.1,2026-12-23,ea7c64b,tsg_source,signoff,1.165,0,0.114,,0,23601,387764,"SIGNOFF PASS, --record; die 1029538 um2"
kohala_tsg_1.1,2026-12-23,7ff057f,kohala_tsg,signoff,0.956,0,0.098,,0,12271,219571,"SIGNOFF PASS, --record; die 4727064 um2"
release_1.1,2026-12-23,d34fc55,tsg_source,signoff,1.165,0,0.114,,0,23601,387764,"make signoff in a fresh clone, 1997 s, SIGNOFF PASS; --release SIGNOFF PASS in 451 s"
release_1.1,2026-12-23,d34fc55,kohala_tsg,signoff,0.956,0,0.098,0,0,12271,219571,"make signoff in a fresh clone, SIGNOFF PASS with the die area goal (4727064 um2); --release SIGNOFF PASS in 576 s"
kohala_tsg_eco1_plain,2026-12-23,ddadd83,kohala_tsg-eco1,eco,,,,,,,,"scratch run of the netlist update from the plain synthesized netlist on release 1.1's final top: every scan flop made plain, 2000 cells removed, 3839 nets unwired; led to the scan view"
kohala_tsg_eco1_buf1,2026-12-23,ddadd83,kohala_tsg-eco1,eco,1.060,0,0.099,,0,,,"uncommitted stage: new buf_1 port buffers and a 0.05 ns hold bar padded the start's own paths with 71 buffers, 187 nets rerouted; not kept"
kohala_tsg_eco1_dlygate,2026-12-23,d17c83d,kohala_tsg-eco1,signoff,0.956,0,0.098,,0,12282,219678,"new delay-cell port buffers: 20 cells added, 10 removed, 55 nets rerouted; sign-off without the function group passed every layout check"
kohala_tsg_eco1,2026-12-23,2e376e0,kohala_tsg-eco1,signoff,0.956,0,0.098,,0,12282,219678,"port buffers put back: 16 cells added, 6 removed, 0 moved, 46 nets rerouted; frozen PASS; sign-off without the function group passed every layout check"
release_1.2,2026-12-23,1deaa2f,tsg_source,signoff,1.165,0,0.114,,0,23601,387764,"make signoff in a fresh clone beside the lock, 3440 s, SIGNOFF PASS; --release SIGNOFF PASS in 686 s"
release_1.2,2026-12-23,1deaa2f,kohala_tsg,signoff,0.956,0,0.098,,0,12271,219571,"release 1.1's top rebuilt in the same run, SIGNOFF PASS; --release SIGNOFF PASS in 936 s"
release_1.2,2026-12-23,1deaa2f,kohala_tsg-eco1,signoff,0.956,0,0.098,,0,12282,219678,"the ECO's top, SIGNOFF PASS with lock and record compared; 16 cells added, 6 removed, 46 nets rerouted; --release SIGNOFF PASS in 1926 s"
power_1.3_working_copy,2026-12-23,working copy before 56bf9f5,tsg_source,power,0.32,0,,,,,,"first layout of the power changes without the enables' reset term, die at 292 rows: 23.225 mW over the stream window against 28.555 mW"
release_1.3_tsg_source,2026-12-23,5743b48,tsg_source,signoff,1.212,0,0.115,,0,20236,368889,"SIGNOFF PASS with the power goal: 23.438 mW over the window (-17.9%), 19.752 mW whole run; 2,734 flops"
release_1.3_kohala_tsg,2026-12-23,5743b48,kohala_tsg,signoff,1.209,0,0.114,,0,10591,,"SIGNOFF PASS with the power goal: 122.133 mW over the window (-14.6%); flat timing setup +1.129 ns, hold +0.001 ns"
release_1.3,2026-12-23,09e5879,tsg_source,signoff,1.212,0,0.115,,0,20236,368889,"make signoff in a fresh clone beside the lock, 2882 s, SIGNOFF PASS 30 with the power goal (23.438 mW); --release SIGNOFF PASS in 907 s, run alone after a side-by-side attempt ran out of memory"
release_1.3,2026-12-23,09e5879,kohala_tsg,signoff,1.209,0,0.114,,0,10591,,"same run, SIGNOFF PASS 32 with the power goal (122.13 mW); databases and GDS equal to the main build's; --release SIGNOFF PASS in 1438 s"
spares_1.4_first,2026-12-23,149fa1f,tsg_source,place,,,,,,,367685,"spare clusters inserted at the end of global placement: 40 clusters, utilization 52.8% to 54.5% placed; largest distance 156.42 um; equivalence of the placed netlist passed"
spares_1.4_first,2026-12-23,149fa1f,kohala_tsg,place,,,,,,,219100,"26 clusters in the arm, 52.4% to 54.2% placed; largest distance 139.08 um; first draft's margin rule failed on four unloaded buffers and their tie in the north margin"
dac_hold_1.4,2026-12-23,1fd9d42,kohala_tsg,final,,,0.100,,0,,,"three buffer stages ahead of the output registers' leaf nets: flat dac_* hold at the fast corner -0.028 to +0.100 ns (flow parasitics), two stages gave +0.052 ns; port skew 0.304 ns slow"
release_1.4_tsg_source,2026-12-23,65ae0ac,tsg_source,signoff,1.192,0,0.107,,0,20236,378540,"SIGNOFF PASS 29 with the power goal: 22.81 mW over the window; 40 spare clusters; --record"
release_1.4_kohala_tsg,2026-12-23,65ae0ac,kohala_tsg,signoff,1.126,0,0.082,,0,10591,228426,"SIGNOFF PASS 31 with the power goal: 120.14 mW over the window; 26 spare clusters; flat hold +0.060 ns at dac_data; --record"
release_1.4,2026-12-24,db1582b,tsg_source,signoff,1.192,0,0.107,,0,20236,378540,"make signoff in a fresh clone beside the lock, 2126 s, SIGNOFF PASS 30 with lock and record compared; --release SIGNOFF PASS in 698 s"
release_1.4,2026-12-24,db1582b,kohala_tsg,signoff,1.126,0,0.082,,0,10591,228426,"same run, SIGNOFF PASS 32; flat hold +0.071 ns at dac_data with sign-off parasitics; databases and GDS equal to the main build's; --release SIGNOFF PASS in 1000 s"
eco2_a1_design_layers,2026-12-24,uncommitted draft of a033ff7,kohala_tsg-eco2,eco,,,,,382,10591,228426,"fix stage with set_routing_layers Metal2-Metal5 for the whole design: the capture bus left TopMetal1 (445647 um), 382 violations, 569 nets changed; stopped"
eco2_a2_single_kinds,2026-12-24,a033ff7,kohala_tsg-eco2,eco,1.081,0,0.058,,0,10591,228426,"29 spares with mux2, xor2 and buf_4; timing met, 83 nets changed by the first count; dropped for design review R36, since mux2, xor2 and buf_4 stand once in a cluster"
release_1.5_eco2_main,2026-12-24,d788377,kohala_tsg-eco2,signoff,1.126,0,0.077,,0,10590,228430,"SIGNOFF PASS 32 on the main build with --record: 120.22 mW; 37 spares taken, 0 cells changed, 102 nets rerouted; Metal1-Metal5 and Via1-Via4 changed; 3 faults caught"
release_1.5,2026-12-24,d788377,tsg_source,signoff,1.192,0,0.107,,0,20236,378540,"make signoff in a fresh clone beside the lock, 4567 s (exit 1, see kohala_tsg-eco2): SIGNOFF PASS 30; --release SIGNOFF PASS 30 in 675 s"
release_1.5,2026-12-24,d788377,kohala_tsg,signoff,1.126,0,0.082,,0,10591,228426,"release 1.4's top by its own configuration in the same run, SIGNOFF PASS 32; --release SIGNOFF PASS 32 in 1225 s"
release_1.5,2026-12-24,d788377,kohala_tsg-eco2,signoff,1.126,0,0.077,,0,10590,228430,"same run: bench build killed for memory by a --release run started beside it (ERROR); own checks all passed, flat hold +0.071 ns; --release alone SIGNOFF PASS 33 with record and 3 faults in 1505 s; DEF, netlist, GDS equal to the main build's"
fill_a1,2026-12-24,bd5e946,tsg_source,signoff,,,,,72,20236,380291,"first fill, sign-off DRC of the partition alone with the kit's extra rules: 37, 28, 5 and 3 markers of M2Fil.b to M5Fil.b (filler to filler under 0.42 um across two fill polygons); Activ 35.87% of the partition"
fill_a2,2026-12-24,bd5e946,tsg_source,signoff,,,,,0,20236,380291,"fillers closer than the filler space dropped (109 Metal2, 43 Metal3, 7 Metal4, 3 Metal5): extra-rule DRC 0 markers; whole die after fill Activ 35.74%, Metal1-Metal5 37.10-41.48%, TopMetal2 40.37%, no density rule missed"
release_2.0_tsg_source,2026-12-24,3e1221c,tsg_source,signoff,1.270,0,0.108,,0,20236,380291,"SIGNOFF PASS 29 on the main build with --record: 23.06 mW over the window, IR 0.068%, filled GDS (DRC with the extra rules, LVS clean)"
release_2.0_kohala_tsg,2026-12-24,3e1221c,kohala_tsg,signoff,0.990,0,0.068,,0,10606,230910,"main build with --record: SIGNOFF FAIL 29 passed, mutants and gatesim failed on the bench's clock hold in reset_main (bench fix b357386, gate-level runs then 24 of 24); 121.39 mW, IR 0.162%, density met, 3 faults caught"
drc_extra_2.0,2026-12-24,3e1221c,kohala_tsg,drc,,,,,0,10606,230910,"the kit's DRC with the extra rules on both levels' filled GDS: partition 3 of 3 in 613 s, top 3 of 3 in 767 s, no marker"
release_2.0,2026-12-24,189c421,tsg_source,signoff,1.270,0,0.108,,0,20236,380291,"make signoff in a fresh clone beside the lock on the replaced machine, alone, exit 0 in 6876 s (design of e25bb9b): SIGNOFF PASS 30, 23.06 mW, IR 0.068%, mutants 96.7%; --release SIGNOFF PASS 30 in 1950 s; the first release run of e25bb9b (3135 s, same figures) lost its top --release result with its machine"
release_2.0,2026-12-24,189c421,kohala_tsg,signoff,0.990,0,0.068,,0,10606,230910,"same run: SIGNOFF PASS 32 with record 21 of 21, 3 faults caught, density over the whole die met; 121.39 mW, IR 0.162%; every project check passed; --release alone SIGNOFF PASS 32 in 3984 s"
release_2.1_main,2026-12-25,0018045,tsg_source,signoff,1.192,0,0.108,,0,20244,381062,"main build with --record: whole run SIGNOFF PASS 29 (no fault listed yet), then bench, coverage, mutants, gatesim and faults with --record (coverage repeated alone after a build killed for memory), 1 fault caught; 23.37 mW, IR 0.064%"
release_2.1_main,2026-12-25,0018045,kohala_tsg,signoff,1.389,0,0.078,,0,10604,228839,"main build with --record in two parts: layout, timing and logic checks (24 passed, goals left for the bench figures), then bench, coverage, mutants, gatesim and faults (7 passed, 3 faults caught); 122.41 mW, IR 0.174%"
drc_extra_2.1,2026-12-25,2999276,tsg_source,drc,,,,,0,20244,381062,"the kit's DRC with the extra rules on the partition's filled GDS: 3 of 3 in 1075 s, no marker"
release_2.1,2026-12-25,2999276,tsg_source,signoff,1.192,0,0.108,,0,20244,381062,"make signoff in a fresh clone beside the lock, exit 0 in 5077 s: SIGNOFF PASS 31, record 20 of 20, 1 fault caught; 23.37 mW, IR 0.064%, mutants 96.7%; final DEF and GDS equal to the main build's"
release_2.1,2026-12-25,2999276,kohala_tsg,signoff,1.389,0,0.078,,0,10604,228839,"same run: SIGNOFF PASS 32, record 21 of 21, 3 faults caught, density over the whole die met; 122.41 mW, IR 0.174%; flat setup +1.085 ns, hold +0.067 ns; every project check passed"
drc_extra_2.1,2026-12-25,2999276,kohala_tsg,drc,,,,,0,10604,228839,"the kit's DRC with the extra rules on the top's filled GDS: 3 of 3 in 1283 s, no marker"
release_2.1_release,2026-12-25,2999276,tsg_source,signoff,1.192,0,0.108,,0,20244,381062,"signoff run --release in the release run's clone, beside CI and other runs: SIGNOFF PASS 31 in 3020 s"
release_2.1_release,2026-12-25,2999276,kohala_tsg,signoff,1.389,0,0.078,,0,10604,228839,"signoff run --release in the release run's clone, beside the partition's: SIGNOFF PASS 32 in 3758 s, record 21 of 21, 3 faults caught"
