# Functional change 1 on fdeq_lane: bit 10 of the staged and committed m00 and m11 clears to 0
#
# Each register's next state clear ? 1 : x becomes clear ? 0 : x, which is
# NOR2(clear, !x). The clear term is net729 or net730, and !x is already in the
# netlist: the hold-buffered inverted request bit for the staged rows, and the
# staged register's QN for the committed rows. Each fix takes the NOR2x2 of the
# logic group nearest its register. The cut gates (OR2 _43281_ and _43276_,
# NAND2 _51200_ and _70611_) keep their inputs and drive nothing; they are not spares.

# staged_m00[10]: cut the OR2 _43281_ off D
take spare_logic_7_2_NOR2x2
net fix1_staged_m00_10
cut u_cfg_core.staged_m00\[10\]$_DFF_P_/D _10015_
join spare_logic_7_2_NOR2x2/A net729
join spare_logic_7_2_NOR2x2/B net5418
join spare_logic_7_2_NOR2x2/Y fix1_staged_m00_10
join u_cfg_core.staged_m00\[10\]$_DFF_P_/D fix1_staged_m00_10

# staged_m11[10]: cut the OR2 _43276_ off D
take spare_logic_8_2_NOR2x2
net fix1_staged_m11_10
cut u_cfg_core.staged_m11\[10\]$_DFF_P_/D _10010_
join spare_logic_8_2_NOR2x2/A net730
join spare_logic_8_2_NOR2x2/B net6260
join spare_logic_8_2_NOR2x2/Y fix1_staged_m11_10
join u_cfg_core.staged_m11\[10\]$_DFF_P_/D fix1_staged_m11_10

# m00[10]: cut the NAND2 _51200_ off D; !x is staged_m00[10]'s QN
take spare_logic_10_1_NOR2x2
net fix1_m00_10
cut u_cfg_core.m00\[10\]$_DFF_P_/D _18956_
join spare_logic_10_1_NOR2x2/A net730
join spare_logic_10_1_NOR2x2/B _00148_
join spare_logic_10_1_NOR2x2/Y fix1_m00_10
join u_cfg_core.m00\[10\]$_DFF_P_/D fix1_m00_10

# m11[10]: cut the NAND2 _70611_ off D; !x is staged_m11[10]'s QN
take spare_logic_10_2_NOR2x2
net fix1_m11_10
cut u_cfg_core.m11\[10\]$_DFF_P_/D _40549_
join spare_logic_10_2_NOR2x2/A net730
join spare_logic_10_2_NOR2x2/B _00135_
join spare_logic_10_2_NOR2x2/Y fix1_m11_10
join u_cfg_core.m11\[10\]$_DFF_P_/D fix1_m11_10
