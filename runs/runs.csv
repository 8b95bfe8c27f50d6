run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
mul255_trial,2026-12-19,10ca673,place,53.2,0,,,,141.6
cell_count,2026-12-19,10ca673,synth,,,,,,
grebe_place_1,2026-12-19,10ca673,place,39.6,0,,,,7739.0
grebe_place_2,2026-12-20,4d2bdf7,place,42.6,0,,,,7757.6
grebe_route_1,2026-12-20,d6624b3,route,14.7,0,10.8,0,91436,
grebe_route_2,2026-12-20,d6624b3,route,14.7,0,10.8,0,355,
signoff_1,2026-12-20,d6624b3,signoff,16.8,0,-73.7,0,71289,8313.0
grebe_grid_1,2026-12-20,d6624b3,route,-1.9,,10.0,0,802,
grebe_cts_1,2026-12-20,8d9597e,cts,18.4,0,10.0,,,
signoff_2,2026-12-20,8d9597e,signoff,21.1,0,-43.5,0,0,8117.8
grebe_route_3,2026-12-20,72ee991,route,,,,0,821,
signoff_3,2026-12-20,2dadc2b,signoff,7.2,0,12.2,0,0,8362.2
grebe_route_4,2026-12-20,543ca86,route,,,12.1,0,120,
grebe_route_5,2026-12-20,543ca86,route,,,12.0,0,0,
signoff_4,2026-12-20,543ca86,signoff,21.3,0,11.9,0,0,8266.6
grebe_route_6,2026-12-20,e37c98b,route,,,12.1,0,0,
signoff_5,2026-12-20,200fb5c,signoff,20.1,0,12.0,0,0,8264.7
signoff_6,2026-12-20,c26792f,signoff,20.1,0,12.0,0,0,8264.7
handoff_1,2026-12-20,33dc55a,views,20.0,0,11.7,,,
release_1,2026-12-20,41563aa,signoff,20.1,0,12.0,0,0,8264.7
handoff_2,2026-12-20,c289e5e,views,20.0,0,11.7,,,
hold_buffers_1,2026-12-20,38fbaa4,final,20.0,0,12.0,,,8264.8
scan_order_1,2026-12-20,1fe3899,final,10.7,0,12.2,,0,8120.3
hold_margin_1,2026-12-20,3a64580,final,13.5,0,10.2,,0,8091.6
hold_margin_2,2026-12-20,6556ab4,final,22.9,0,4.3,,0,7979.7
padding_1,2026-12-20,3a64580,final,17.1,0,10.8,,0,7974.6
padding_2,2026-12-20,0736056,final,20.9,0,4.9,,0,7904.6
vt_swap_1,2026-12-20,fbb037d,final,13.7,0,5.0,,0,7904.6
signoff_7,2026-12-20,fbb037d,signoff,13.7,0,5.0,0,0,7904.5
release_2,2026-12-20,b062893,signoff,13.7,0,5.0,0,0,7904.5
sram_lead_1,2026-12-20,fbb037d,signoff,13.7,0,5.0,,0,7904.5
signoff_8,2026-12-20,06d30f1,signoff,14.0,0,4.2,0,0,8099.8
hold_margin_3,2026-12-20,06d30f1,final,,,3.5,,,8099.8
eco_1,2026-12-20,15f2ea3,signoff,14.0,0,4.2,0,0,8099.8
release_3,2026-12-20,7bf4cf8,signoff,14.0,0,4.2,0,0,8099.8
budget_833,2026-12-20,7bf4cf8,signoff,-62.0,-44411.4,,,,8099.8
grade_1,2026-12-20,e88ac13,signoff,12.4,0,5.0,0,0,8356.1
clock_tree_2,2026-12-20,42e3c39,cts,,,,,,
signoff_9,2026-12-20,42e3c39,signoff,11.4,0,6.2,0,0,8244.9
hold_margin_4,2026-12-20,42e3c39,final,,,5.9,,,8244.9
release_4,2026-12-20,eb05b35,signoff,11.4,0,6.2,0,0,8244.9
port_registers_1,2026-12-20,c6b94a9,place,22.9,0,,,,
signoff_10,2026-12-20,df5ce03,signoff,10.2,0,5.1,0,0,8167.2
signoff_11,2026-12-20,7d7c246,signoff,10.2,0,5.1,0,0,8167.2
stack6_trial_1,2026-12-20,267d121,place,19.1,0,,,,
stack6_signoff_1,2026-12-20,6584141,signoff,12.8,0,3.3,0,0,8293.3
signoff_12,2026-12-20,af85acb,signoff,13.1,0,5.6,0,0,8157.6
stack6_signoff_2,2026-12-20,af85acb,signoff,13.6,0,4.9,0,0,8351.8
handoff_3,2026-12-20,af85acb,views,12.7,0,5.6,,,
handoff_4,2026-12-21,bd6509f,views,12.8,0,5.0,,,
port_registers_2,2026-12-21,fa6f020,route,,,,,,
clock_tree_4,2026-12-21,fa6f020,eco,,,,,,
signoff_13,2026-12-21,fa6f020,signoff,10.2,0,5.5,0,0,8221.4
stack6_signoff_3,2026-12-21,fa6f020,signoff,13.3,0,4.1,0,0,8325.7
hold_margin_5,2026-12-21,fa6f020,signoff,,,,,,
grebe_grid_3,2026-12-21,fa6f020,signoff,,,,,,
release_5,2026-12-21,02355ed,release,10.2,0,5.5,0,0,8221.4
clock_trace_1,2026-12-21,fa6f020,eco,,,,,,
signoff_14,2026-12-21,013149c,signoff,14.1,0,5.3,0,0,8186.9
stack6_signoff_4,2026-12-21,013149c,signoff,11.5,0,4.9,0,0,8311.1
clock_tree_5,2026-12-21,013149c,signoff,,,,,,
hold_margin_6,2026-12-21,013149c,signoff,,,,,,
release_6,2026-12-21,e3e9c62,release,14.1,0,5.3,0,0,8186.9
held_route_1,2026-12-21,81b6955,route,,,,,0,
drop_trace_1,2026-12-21,8e246c0,signoff,,,,,,
ci_time_1,2026-12-21,d0e040a,ci,,,,,,
eco_2,2026-12-21,c22bff5,signoff,14.1,0,0.8,0,0,8186.9
stack6_eco_2,2026-12-21,c22bff5,signoff,11.0,0,1.9,0,0,8311.1
release_7,2026-12-21,abc18de,release,14.1,0,0.8,0,0,8186.9
ring_clock_1,2026-12-22,514ae73,unit,,,,,,
signoff_15,2026-12-22,163cea0,signoff,11.0,0,5.0,0,0,8175.7
stack6_signoff_5,2026-12-22,163cea0,signoff,12.8,0,5.5,0,0,8252.1
release_8,2026-12-22,fc2c1e1,release,11.0,0,5.0,0,0,8175.7
