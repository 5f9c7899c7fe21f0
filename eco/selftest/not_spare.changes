# Broken change list for the stage's self-test: it takes a cell that is no spare
take u_bin_weight.u_direct_hi.product_im\[18\]$_DFF_P_
