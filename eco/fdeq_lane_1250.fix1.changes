# Functional change 1 on fdeq_lane_1250: bit 10 of the staged and committed m00 and m11 clears to 0
#
# Each register's next state clear ? 1 : x becomes clear ? 0 : x, which is
# NOR2(clear, !x). The clear term is net818 or net3463, and !x is already in the
# netlist: the hold-buffered inverted request bit for the staged rows, and the
# staged register's QN for the committed rows. Each logic group holds one
# NOR2x2, so staged_m00 takes group 6_2 (11.9 um) and leaves group 7_2 to
# staged_m11, whose next group lies 12.8 um off. The cut gates (OR2 _44500_
# and _44495_, NAND2 _53121_ and _73903_) keep their inputs and drive nothing;
# they are not spares.

# staged_m00[10]: cut the OR2 _44500_ off D
take spare_logic_6_2_NOR2x2
net fix1_staged_m00_10
cut u_cfg_core.staged_m00\[10\]$_DFF_P_/D _09621_
join spare_logic_6_2_NOR2x2/A net818
join spare_logic_6_2_NOR2x2/B net14406
join spare_logic_6_2_NOR2x2/Y fix1_staged_m00_10
join u_cfg_core.staged_m00\[10\]$_DFF_P_/D fix1_staged_m00_10

# staged_m11[10]: cut the OR2 _44495_ off D
take spare_logic_7_2_NOR2x2
net fix1_staged_m11_10
cut u_cfg_core.staged_m11\[10\]$_DFF_P_/D _09616_
join spare_logic_7_2_NOR2x2/A net818
join spare_logic_7_2_NOR2x2/B net14444
join spare_logic_7_2_NOR2x2/Y fix1_staged_m11_10
join u_cfg_core.staged_m11\[10\]$_DFF_P_/D fix1_staged_m11_10

# m00[10]: cut the NAND2 _53121_ off D; !x is staged_m00[10]'s QN
take spare_logic_9_2_NOR2x2
net fix1_m00_10
cut u_cfg_core.m00\[10\]$_DFF_P_/D _19298_
join spare_logic_9_2_NOR2x2/A net3463
join spare_logic_9_2_NOR2x2/B _00148_
join spare_logic_9_2_NOR2x2/Y fix1_m00_10
join u_cfg_core.m00\[10\]$_DFF_P_/D fix1_m00_10

# m11[10]: cut the NAND2 _73903_ off the hold buffer hold14805, which stays in front of D
take spare_logic_8_2_NOR2x2
net fix1_m11_10
cut hold14805/A _42007_
join spare_logic_8_2_NOR2x2/A net3463
join spare_logic_8_2_NOR2x2/B _00135_
join spare_logic_8_2_NOR2x2/Y fix1_m11_10
join hold14805/A fix1_m11_10
