run,commit,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place-1,172d63f,placement,-4.874,-469.6,-0.66,0,,1686684,first full RTL; ref_facet period multiplexer into elapsed and the reload
place-2,3952500,placement,-3.337,-523.5,,0,,1692330,reference period registered; facet_next increment multiplexer into the reload
place-3,3cafcd1,placement,-0.222,-1.468,-0.660,0,,1693776,next increment registered; setup repair at placement
place-4,b1fd885,placement,-0.132,-3.105,,0,,1693667,"frozen RTL and outline; scan shift simulation of the stitched netlist passed (9 chains, 89 to 647 flops)"
cts-1,3952500,clock tree,-0.408,-3.934,0.084,,,1794421,scratch build; 26 rebuffer cells in series left after setup repair
route-1,3cafcd1,timing ECO,-1.555,-20.5,-0.029,0,0,1800807,scratch build; global route -0.741 ns on the platform's wire parasitics; extracted -2.678 ns before the ECO; Metal5 carries twice the platform's capacitance
route-2,b1fd885,sign-off (stopped in DRC),-0.645,-6.58,0.002,0,2580,1809527,repair at global route on fitted wire parasitics; ECO on the SPEF left 13 setup endpoints; 139 clock pins over 150 ps behind gated trees split by the middle macro pair; M2.b where the middle macro rows abut
route-3,11c8186,detailed route (ECO stopped),-0.473,-4.409,-0.261,0,0,1804199,leaf buffers moved beside their sinks (86 buffers); extracted worst setup from u_line_buffer.u_slot2.expected_line to u_halo_width.width_s12 through a nand4_1 at 2.1 ns slew; hold at the fast corner; the ECO stopped when the session ended
route-4,127de2b,clock tree (stopped),-1.008,-5.757,0.065,,,,row gap and slew margin; setup repair after the tree re-strung 50 rebuffer cells in series from u_facet_timing.elapsed to interval_reg; stopped in global route
route-4b,127de2b with b5e24f7's repair change,clock tree (stopped),-0.753,-27.76,0.065,,,,no rebuffering after chain removal; gated groups at 3.11 to 3.89 ns against 3.40 ns for free flops; 161 worst paths lost 0.67 ns to skew on average; stopped in global route
route-5,e0788fc,sign-off,-0.541,-26.78,-0.099,0,520,1828276,frozen RTL through make signoff; gated groups balanced; setup misses all skew-driven (0.30 to 0.63 ns); hold misses on queue scan inputs; DRC NW.b1 at the middle pair row gap; own checks all pass
route-6a,43ecca0,global route (stopped),-0.102,-0.111,0.057,,,1824952,slew margin 60% at placement and after the tree; read flops at the SRAM pin edge; wide leaf nets split; repair_design at global route ran over 30 min at the 60% margin (each repaired net rerouted at once) and was stopped
route-6,6e24775 with the ECO of 9b8964a,sign-off,-0.182,-5.225,0.017,0,0,1827403,"fitted layer parasitics at global route; ECO round 1 on extraction with hold cells at the endpoint and useful skew; sign-off passed hold, clocks, electrical and DRC; setup missed on facet-period and clock-gate enable paths"
route-6 round 2,56a8527 on route-6,ECO (extracted),-0.049,-0.159,0.007,0,,,second ECO round on round 1's result; scan inputs left out of the useful-skew hold test; 82 skew buffers; own extraction
route-6 round 3,56a8527 on round 2,ECO (extracted),-0.051,-0.158,0.051,0,,,third round; u_facet_timing.inc_next[11] barred from useful skew by 0.106 ns of hold against the slow-corner buffer delay
route-6 round 4,d05e27b on round 3,ECO (extracted),-0.014,-0.032,0.051,0,,,useful-skew hold test with the fast-corner buffer delay; +0.003 ns inside the session
route-6 round 5,d05e27b on round 4,ECO (extracted),-0.003,-0.006,0.049,0,,,+0.002 ns inside the session; routing took the rest back
route-6 final,8df39fa on round 5,sign-off,0.021,0,0.046,0,0,1842194,round 6 delays flops within 0.03 ns of a miss (40 skew buffers); sign-off run route6-final on this database
release-1.0.1,052981b,sign-off,0.025,0,0.051,0,0,1840370,"clean build through make signoff in one piece; two clean builds byte for byte equal; ECO rounds 1 to 3 with the final script (rounds 4 to 6 unchanged); sign-off failed only on rebuilt against the route-6 views, which were then replaced by this build's"
tree11-a1,8e39ed6,timing ECO (stopped),-0.495,-4.945,0.038,0,,,tree-1.1 attempt 1: levels sized again at global route; extracted skew 0.602 ns with the derate; 22 of 24 setup misses elapsed to inc_next after two ECO rounds; stopped
rel11a,bb7b2ef,timing ECO (stopped),-0.591,-9.767,-0.035,0,,1733348,tree-1.1 attempt 2: tree stage sizing only; extracted after detailed route: mean 2.361 ns and skew 0.494 ns with the derate; stopped in the first ECO round
rel11b,6a91f68,timing ECO (stopped),,,,0,,,tree-1.1 attempt 3: levels sized again on the extraction in the first ECO round; skew 0.494 to 0.489 ns with the derate; stopped in the first ECO round
rel11c,43867f5,global route (stopped),-0.716,-88.62,-0.058,0,,,first facet_timing change; trunk net 3182 um of guides for a 495 um span; mean 2.804 ns at global route; period loop 160 of 215 misses; stopped
rel11d,3b66df2,timing ECO (sign-off slack clocks and power only),-0.115,-0.246,0.060,0,,,tree-1.1 attempt 4: balanced H-tree nodes and two facet_timing changes; sign-off mean 2.552 ns and skew 0.344 ns on clk_core; clock power 6.85 mW of 33.59 mW; 108 hold delay cells; six setup misses acc to coef_s2
eco-drive-trial,4715cbb,timing ECO (stopped in round 3),-0.206,-0.693,0.037,0,,,ECO with driver buffers on attempt 4's routed database; 16 and 3 drivers buffered in rounds 1 and 2; worst path moved to the next branch of the acc to coef_s2 cone; stopped
release-1.1,d3bb6e3,sign-off,0.218,0,0.054,0,0,1733303,"release 1.1 build: clean make signoff in one piece; phase register reset and ECO driver buffers; detailed route -0.795 ns closed in ECO round 3; sign-off mean 2.438 ns, skew 0.404 ns, clock power 6.81 mW of 33.18 mW; 99 hold delay cells; sign-off failed only rebuilt and record against release 1.0.1"
eco-trial-dev,9154f89,metal ECO and sign-off (development database),0.218,0,0.054,,0,1753421,"trial change list on release 1.1's final database with 56 scratch spare groups; 4 nets rerouted and no cell changed; sign-off 27 passed, grid, ir and antenna failed on faults of the development database, record has no ECO rows"
trial-1.2-T1,dc0936a,ECO round 1 (stopped in its detailed route),-0.465,-5.296,0.005,0,0,1751142,"first trial of release 1.2: 142 spare groups on a 100 um checkerboard, decaps in the fill, upper clock nets 0.40 um wide on Metal4 and Metal5; route stage 4318 s; figures on the routed extraction; DRC of the routed layout passed with decaps; skew 0.337 ns with derate; round 1 estimated +0.198 ns then DRT-1231 on an untouched SRAM pin; 26 logic cells over 150 um from a spare group"
trial-1.2-T2,c350703,detailed route,-0.354,-4.806,0.023,0,0,1786735,"release 1.2 plan: 208 spare groups on a 130 um lattice with two in reach; placement -0.029 ns at 60% utilization; global route -0.665 ns (u_facet_timing.divisor to quotient); route stage 4506 s; figures on the routed extraction; skew 0.363 ns with derate; spare fit passed at placement (127.4 um worst, 44 gates and 4 flops within 150 um, 1.2.1 change at 5.0 to 16.0 times its need)"
rel12-eco-a,1eeae27,timing ECO (stopped),0.151,0,0.058,0,0,,"release 1.2 build, first ECO run: placement +0.080 ns, global route -0.172 ns, route stage 2586 s, routed extraction -0.565 ns; round 1 to +0.151 ns; round 2 sized the tree for 3 ps and its detailed route stopped with DRT-0206 on the untouched upper clock net clknet_h2_1437"
rel12-eco-b,ac3b20b,sign-off (failed),0.151,0,0.058,0,,,"release 1.2 build, second ECO run (tree sized in round 1 only): round 1 as before, round 2 clean; sign-off failed parasitics (14 clock_upper nets left open by round 1's detailed route, with no violation reported) and grid (12896 supply pins of dont_touch spare cells on no net, ODB-0383); figures read on the open nets"
release-1.2,cd92a93,sign-off,0.113,0,0.059,0,0,1825258,"release 1.2 build, third ECO run (rule taken off before the rounds, spare supply pins joined): round 1 -0.565 to +0.113 ns extracted, round 2 clean; sign-off failed only rebuilt and record against release 1.1; mean 1.977 ns, skew 0.315 ns, clock power 10.17 mW of 38.16 mW; 96 hold delay cells; 208 spare groups; 85297 decaps, 2858 pF (estimate)"
eco-trial-1.2,cd92a93,metal ECO and sign-off (release 1.2 database),0.113,0,0.059,,0,,"trial change list through spare_g169's inverter pair (79 um from the load) on the release 1.2 final database; 4 nets rerouted, no cell changed; ECO sign-off 30 passed, only record failed (no rows for the trial, which is not handed over)"
release-1.3,cb702a1,sign-off,0.220,0,0.049,0,0,1822508,"release 1.3 build, one make signoff from a clean checkout: facet table pins only fall at a core reset (taken and read_slot without reset); placement -0.118 ns, global route -0.211 ns, route stage 1490 s, routed extraction -0.425 ns with skew 0.412 ns; ECO round 1 sized the tree (to 0.326 ns), round 2 +0.164 to +0.220 ns, round 3 clean, 2220 s; sign-off failed only rebuilt and record against release 1.2; mean 1.912 ns, skew 0.311 ns, clock power 8.87 mW of 36.73 mW; 153 hold delay cells; 208 spare groups; 85468 decaps, 2863 pF (estimate)"
