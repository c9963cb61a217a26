# CLOCK TREE
# The flat-timing allowance of 4 to 6 ps stays covered; the rest of the
# 1.06 GHz margin went into hold cells on port paths, which at SS cost 2.5
# times their FF delay out of the 209 ps inside a port.
export HOLD_SLACK_MARGIN = 8
