# CLOCK TREE
# The flat-timing allowance of 4 to 6 ps stays covered; the rest of the
# 1.06 GHz margin went into hold cells on port paths, which at SS cost 2.5
# times their FF delay out of the 209 ps inside a port.
export HOLD_SLACK_MARGIN = 8
# The skid entry's gate checks map_ready against a clock that arrives about
# 80 ps ahead of the reference. Its 264 registers keep over 250 ps of setup on
# both sides, so the gate and its copies go two buffers later.
export LATE_CLOCK_GATES = u_map_builder.u_skid_gate.u_icg*
export LATE_CLOCK_GATE_BUFFERS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
