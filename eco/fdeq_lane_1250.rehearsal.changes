# Rehearsal of a metal-only change on fdeq_lane_1250: an inverter pair on a data net of the weighting slice
#
# The net drives the D pin of a post-add register of the mirror high product,
# with about 240 ps of setup slack at SS in release 1.3. Each logic group holds
# one INVx2, so the pair takes those of two neighbouring groups, 10 um apart.
take spare_logic_16_1_INVx2
take spare_logic_17_1_INVx2
net eco_rehearsal_inverted
net eco_rehearsal_restored
cut u_bin_weight.u_mirror_hi.product_im\[17\]$_DFF_P_/D _25538_
join spare_logic_16_1_INVx2/A _25538_
join spare_logic_16_1_INVx2/Y eco_rehearsal_inverted
join spare_logic_17_1_INVx2/A eco_rehearsal_inverted
join spare_logic_17_1_INVx2/Y eco_rehearsal_restored
join u_bin_weight.u_mirror_hi.product_im\[17\]$_DFF_P_/D eco_rehearsal_restored
