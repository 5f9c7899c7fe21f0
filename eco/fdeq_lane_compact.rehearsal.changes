# Rehearsal of a metal-only change on fdeq_lane_compact: an inverter pair on a data net of the weighting slice
#
# The net drives the D pin of the post-add register of the direct high product
# that the 1.125 GHz grade's rehearsal takes, with about 280 ps of setup slack at
# SS (its slack on the derivative is in the record). Each logic group holds one
# INVx2, so the pair takes those of the two groups nearest the register, about
# 8 um apart, with the register between them.
take spare_logic_13_1_INVx2
take spare_logic_14_1_INVx2
net eco_rehearsal_inverted
net eco_rehearsal_restored
cut u_bin_weight.u_direct_hi.product_im\[18\]$_DFF_P_/D _42127_
join spare_logic_13_1_INVx2/A _42127_
join spare_logic_13_1_INVx2/Y eco_rehearsal_inverted
join spare_logic_14_1_INVx2/A eco_rehearsal_inverted
join spare_logic_14_1_INVx2/Y eco_rehearsal_restored
join u_bin_weight.u_direct_hi.product_im\[18\]$_DFF_P_/D eco_rehearsal_restored
