run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
mul255_trial,2026-12-19,10ca673,place,53.2,0,,,,141.6
grebe_place_1,2026-12-19,10ca673,place,39.6,0,,,,7739.0
grebe_place_2,2026-12-20,4d2bdf7,place,42.6,0,,,,7757.6
