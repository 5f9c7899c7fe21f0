# Rehearsal of a metal-only change on fdeq_lane_sixmacro: an inverter pair on a data net of the weighting slice
#
# The net drives the D pin of the post-add register of the direct high product
# that the other levels' rehearsals take. Each logic group holds one INVx2, so
# the pair takes those of the two groups nearest the register, the first beside
# it and the second about 9 um east.
take spare_logic_14_1_INVx2
take spare_logic_15_1_INVx2
net eco_rehearsal_inverted
net eco_rehearsal_restored
cut u_bin_weight.u_direct_hi.product_im\[18\]$_DFF_P_/D _22936_
join spare_logic_14_1_INVx2/A _22936_
join spare_logic_14_1_INVx2/Y eco_rehearsal_inverted
join spare_logic_15_1_INVx2/A eco_rehearsal_inverted
join spare_logic_15_1_INVx2/Y eco_rehearsal_restored
join u_bin_weight.u_direct_hi.product_im\[18\]$_DFF_P_/D eco_rehearsal_restored
