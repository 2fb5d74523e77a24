run,commit,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place-1,172d63f,placement,-4.874,-469.6,-0.66,0,,1686684,first full RTL; ref_facet period multiplexer into elapsed and the reload
place-2,3952500,placement,-3.337,-523.5,,0,,1692330,reference period registered; facet_next increment multiplexer into the reload
place-3,3cafcd1,placement,-0.222,-1.468,-0.660,0,,1693776,next increment registered; setup repair at placement
place-4,b1fd885,placement,-0.132,-3.105,,0,,1693667,frozen RTL and outline; scan shift simulation of the stitched netlist passed (9 chains, 89 to 647 flops)
