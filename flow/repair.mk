# Repair margins and spare cells of both levels

# Repair after placement, after the tree and after global routing aims at the
# post-route repair's margins and at the sign-off's capacitance, so that the
# routed layout already meets them and the post-route repair has little left.
export SLEW_MARGIN = 35
export CAP_MARGIN = 35
export SETUP_SLACK_MARGIN = 0.5
export SMU_CAP_SCALE = slow 1.12 fast 0.88

# One cluster of spares within about 250 um of every flop. The mix holds what
# a typical fix needs: a register bit, a compare and a select, with inverters
# and buffers of two strengths, all inputs on tie cells. The register bit is
# a scan flop on a chain and a clock leaf of its nearest domain, with its
# data input tied low and its reset tied high.
export SMU_SPARE_MIX = sg13g2_sdfrbpq_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_a21oi_1 1 sg13g2_xor2_1 1 \
                       sg13g2_inv_1 1 sg13g2_inv_4 1 sg13g2_buf_2 1 sg13g2_buf_8 1
export SMU_SPARE_RADIUS = 235
export SMU_SPARE_PITCH = 25
export SMU_SPARE_TIE = sg13g2_tielo
export SMU_SPARE_TIE_PIN = L_LO
export SMU_SPARE_TIE_FANOUT = 8
export SMU_SPARE_TIE_HIGH = sg13g2_tiehi
export SMU_SPARE_TIE_HIGH_PIN = L_HI
export POST_DETAIL_PLACE_TCL = $(SMU_ROOT)/flow/spares_fix.tcl
