# Added to the fdeq_lane_1250 fix list: an inverter on the D pin of m01[10], a fifth register
take spare_logic_8_2_INVx2
net fix1_selftest_inverted
cut u_cfg_core.m01\[10\]$_DFF_P_/D net15181
join spare_logic_8_2_INVx2/A net15181
join spare_logic_8_2_INVx2/Y fix1_selftest_inverted
join u_cfg_core.m01\[10\]$_DFF_P_/D fix1_selftest_inverted
