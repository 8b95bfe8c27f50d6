connect	spare_c19_inv_0	A	_020196_
net	eco_test_n
connect	spare_c19_inv_0	Y	eco_test_n
connect	spare_c19_nand2_0	A	eco_test_n
connect	spare_c19_flop_0	D	eco_test_n
net	eco_test_q
connect	spare_c19_flop_0	QN	eco_test_q
connect	spare_c19_flop_0	CLK	clknet_leaf_0__008154_
connect	spare_c19_flop_0	SI	_005701_
connect	spare_c19_flop_0	SE	net2445
connect	g_lane[0].u_lane.keep_group_e5[1]$_DFF_P_	SI	eco_test_q
