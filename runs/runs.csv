run,level,stage,parasitics,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,utilization_pct,slvt_pct
channel_synth_01,dgb_channel,synthesis,none,179.2,0,,,,4414,32548,42.5,11.3
channel_place_01,dgb_channel,placement,placement,56.7,0,-2.4,,,4922,32551,46.5,7.0
channel_cts_01 first run,dgb_channel,clock tree,placement,33.6,0,-41.0,,,6068,45983,55.6,5.2
channel_cts_01 first run,dgb_channel,global route,global route,30.5,0,12.8,0,,6131,46850,56.1,5.1
channel_cts_01 second run,dgb_channel,placement,placement,58.0,0,-2.4,,,4888,32510,46.2,8.0
channel_cts_01 second run,dgb_channel,clock tree,placement,42.6,0,-38.2,,,5565,39435,51.6,6.9
channel_cts_01 second run,dgb_channel,global route,global route,27.4,0,6.9,0,,5590,39779,51.8,6.8
channel_synth_02,dgb_channel,synthesis,none,191.3,0,,,,4136,30779,,11.2
channel_place_02,dgb_channel,placement,placement,42.7,0,-2.4,,,4605,30871,46.1,6.8
channel_place_02,dgb_channel,clock tree,placement,26.1,0,-28.5,,,5230,37382,51.3,5.8
channel_place_02,dgb_channel,global route,global route,30.0,0,8.1,0,,5258,37755,51.5,5.8
top_place_03,dgb_top,placement,placement,-529.8,-72722.7,11.9,,,,71407,,
top_place_04,dgb_top,placement,placement,-195.1,-2366.1,18.4,,,,,,
channel_route_01,dgb_channel,signoff,extracted,77.5,0,0.2,,0,5286.4,38178,51.8,
channel_route_02,dgb_channel,signoff (before ECO),extracted,60.8,0,-1.65,,0,5315.5,38575,52.6,
top_place_05,dgb_top,placement,placement,-150.2,-2362.1,12.8,,,,,,
top_place_06,dgb_top,placement,placement,-79.5,-385.5,14.0,,,,,,
top_place_07,dgb_top,placement,placement,-79.5,-79.8,14.0,,,,,,
top_cts_01,dgb_top,placement,placement,-134.7,-1756.7,13.7,,,,,,
channel_route_03,dgb_channel,signoff (after ECO),extracted,54.8,0,0.09,,0,5320.3,,52.6,
channel_route_04,dgb_channel,signoff (timing ECO for the 534 ps build),extracted,30.2,0,2.6,,0,5389.3,,,
top_place_08,dgb_top,placement,placement,-3.1,-15.2,13.4,,,,62078,,
top_cts_02 (260 x 700 um),dgb_top,global route probe,global route,,,,182395,,,,,
top_route_01,dgb_top,placement,placement,-167.6,-2141.4,20.0,,,,,,
top_route_01,dgb_top,clock tree (repair log),placement,-109.6,-877.7,-166.9,,,,,,
top_route_01,dgb_top,global route probe,global route,,,,82682,,,,,
top_route_02,dgb_top,placement,placement,-3.8,-7.0,-25.4,,,,,,
top_route_02,dgb_top,clock tree (repair log),placement,-28.8,-125.1,-70.6,,,,,,
top_route_02,dgb_top,global route (one round),global route,-150.5,-32952.2,-76.9,44403,,,,,
top_route_03,dgb_top,placement,placement,-17.7,-26.0,-25.3,,,11929.2,58730,10.5,0.0
top_route_03,dgb_top,clock tree (with hold_cells.tcl),placement,-163.0,-28712.2,-49.4,,,,,,
top_route_03,dgb_top,global route (one round; tree before hold_cells.tcl),global route,-306.7,-135747.2,-47.1,469,,,,,
top_route_03,dgb_top,global route (repaired),global route,-10.9,-12.7,-72.7,0,,,,,
top_route_04 (not kept),dgb_top,clock tree,placement,-143.2,-23501.0,-49.5,,,,70601,,
top_route_04 (not kept),dgb_top,global route,global route,-151.1,,-67.4,0,,,,,
top_route_05,dgb_top,global route (repaired),global route,-13.4,-29.2,-72.5,0,,,,,
top_route_05,dgb_top,detailed route (two iterations),extracted (signoff),-118.0,-7317.0,-69.4,,1249,13560.4,71505,12.0,0.0
top_route_06,dgb_top,detailed route (to the end),extracted (signoff),-117.9,-7312.0,-69.3,,7,13560.4,71505,12.0,0.0
top_route_07 A,dgb_top,placement,placement,-1.8,-1.9,-25.3,,,,,,
top_route_07 A,dgb_top,clock tree,placement,-124.4,-18710.0,-42.1,,,,,,
top_route_07 B (no sideband port buffers),dgb_top,global route (before repair),global route,-249.8,,-96.1,0,,,72869,,
top_route_07 A,dgb_top,global route (before repair),global route,-136.8,,-54.7,0,,,73390,,
top_route_08,dgb_top,clock tree,placement,-124.4,-18710.0,-42.1,,,,,,
top_route_08,dgb_top,global route (repaired without buffer removal and gate cloning),global route,-98.9,-1241.3,-70.7,0,,,73649,,
top_route_08,dgb_top,detailed route (to the end),extracted (signoff),-207.3,-6119.0,-74.0,,0,14093.9,73649,12.4,0.0
top_route_09,dgb_top,placement (strip and clock trunk floorplan),placement,-0.7,-0.7,-28.7,,,,,,
top_route_09,dgb_top,clock tree (trunk from a mid-height entry),placement,-9.8,-96.2,4.4,,,,,,
top_route_09,dgb_top,global route (repaired),global route,-44.8,-1970.3,-16.7,0,,,,,
top_route_09,dgb_top,detailed route (to the end),extracted (signoff),-65.9,,-39.2,,0,14100.3,80908,,
top_eco_01,dgb_top,timing ECO to legalization (detailed route stopped at 21 GB),extracted + placement estimates,-207.3,-6041.0,-5.8,,,,,,
top_route_10,dgb_top,placement (wide strip straps),placement,-2.8,-2.8,-29.0,,,,,,
top_route_10,dgb_top,clock tree,placement,-6.3,-12.6,3.7,,,,,,
top_route_10,dgb_top,global route (repaired),global route,0.0,0.0,-13.9,0,,,,,
top_route_10,dgb_top,detailed route (to the end),extracted (signoff),-67.3,,-16.6,,0,14069.7,80694,,
top_eco_01,dgb_top,timing ECO on top_route_10 (second try; route ended with 132 violations),extracted + placement estimates,-67.3,-3545.9,5.0,,132,,,,
top_route_12 probe (route 11's global route),dgb_top,global route (before repair),global route,-163.5,-15416.5,-8.3,0,,,,,
top_route_12,dgb_top,global route (before repair),global route,-86.1,,-0.8,0,,,,,
top_route_12,dgb_top,global route (after setup repair),global route,2.0,0.0,,,,,,,
top_route_12,dgb_top,global route (repaired),global route,-76.3,-114.2,24.0,0,,,,,
top_route_12,dgb_top,sign-off (routed; drc not yet recorded),extracted,-117.9,-970.2,7.9,,,15577.0,94782,,
top_route_12,dgb_top,flat timing across both levels,extracted,-116.3,-941.8,2.5,,,,,,
top_late_eco_01,dgb_top,sign-off without drc (ECO'd partition relinked; lvs 4 shorts),extracted,-117.9,-970.2,7.9,,,15577.0,94782,,
channel_eco_03,dgb_channel,late ECO sign-off (queue mend),extracted,7.5,0.0,5.2,,,5423.5,,,
top_route_13,dgb_top,global route (repaired),global route,11.1,0.0,14.0,0,,,,,
top_route_13,dgb_top,sign-off in part (routed; lvs 1 short; drc not run),extracted,-55.1,-421.8,9.1,,,,,,
top_eco_02,dgb_top,timing ECO on the routed top (flow's extraction),extracted,30.1,0.0,9.1,,,,,,
top_eco_02,dgb_top,sign-off (routing and drc fail on 10 markers of the held route),extracted,29.9,0.0,9.1,,10,15577.5,94785,13.2,0.0
top_eco_02,dgb_top_eco,sign-off (drc fails on the same markers; routing not run to its end),extracted,29.9,0.0,9.1,,10,15577.5,94785,13.2,0.0
top_eco_02,dgb_top,flat timing across both frozen levels,extracted,30.1,0.0,4.1,,,,,,
