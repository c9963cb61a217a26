# CLOCK TREE
# The flat-timing allowance of 4 to 6 ps stays covered; the rest of the
# 1.06 GHz margin went into hold cells on port paths, which at SS cost 2.5
# times their FF delay out of the 209 ps inside a port.
export HOLD_SLACK_MARGIN = 8
# The grade signs off at 0 ps of setup, so from the tree on repair aims a
# little above that and hold repair may spend setup down to it. The
# floorplan's repair keeps the 25 ps aim, which shapes the placement.
export TREE_SETUP_SLACK_MARGIN = 10
export HOLD_ECO_SETUP_MARGIN = 10
# Gates and registers that map_ready reaches check it against clocks that
# arrive up to 80 ps ahead of the reference. The skid entry's 264 registers
# keep over 250 ps of setup on both sides, so its gate goes two buffers
# later, as does skid_valid (370 ps out). The output gate, frag_ready, idle,
# map_valid and ends_pending go one buffer later, which their outgoing paths
# (37 to 360 ps of setup after the tree) can give.
export LATE_CLOCK_BUFFER = BUFx2_ASAP7_75t_R
export LATE_CLOCK_CELLS = u_map_builder.u_skid_gate.u_icg*:2 u_map_builder.skid_valid*:2 u_map_builder.u_output_gate.u_icg*:1 \
  u_map_builder.frag_ready*:1 u_map_builder.idle*:1 u_map_builder.map_valid*:1 u_map_builder.ends_pending*:1

# PORT DRIVERS AND FLOPS
# Outputs have 209 ps inside at the grade, and frag_ready crosses the lane
# from its register by map_ready to the west edge. The output buffers are the
# faster SLVT BUFx6f, and repair may size scan flops (SDFH only: the falling
# edge ones stay out).
export PORT_DRIVER_CELL = BUFx6f_ASAP7_75t_SL
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# Hold cells on the ready and byte-stage port paths are paid at SS for their
# delay at FF: RVT and LVT buffers and delay cells take 2.1 to 2.7 times that
# delay, SLVT ones 1.8 to 2.0, and the two largest SLVT delay cells pad by
# up to 10 ps past the need. On the first lane on the repaired station an
# RVT BUFx4 (39 ps at SS) stood on map_ready's path to ends_pending[1].
export HOLD_EXCLUDED_CELLS = */BUF*_ASAP7_75t_R */HB*_ASAP7_75t_R */BUF*_ASAP7_75t_L */HB*_ASAP7_75t_L \
  */HB3*_ASAP7_75t_SL */HB4*_ASAP7_75t_SL

# FINISH
# Ends under 6 ps on the routed extraction get faster flavours of their
# cells where hold keeps 3 ps (setup_eco.tcl), on up to 400 paths an end,
# and the end flop may take a faster flavour too.
export SETUP_ECO_PASSES = 3
export SETUP_ECO_TARGET = 6
export SETUP_ECO_HOLD_MARGIN = 3
export SETUP_ECO_END_PATHS = 400
export SETUP_ECO_END_FLOPS = 1

# SPARE CELLS
# At the grade the pairs' address-stage class copies, and with them the
# compares of the delimiter set, lie spread across the lane (x = 23 to
# 116 um on the layout of the repaired station), and one BUFx4 from the
# register cluster reached the farthest compare at 368 ps of slew at SS
# (limit 320), which the change's slew repair could not mend with the
# delimiter set. Two fan-out clusters, one at the centre of each half of the
# pairs' compares, give each class bit and the enable a BUFx4 repeater a
# half (spares_delimiter.tcl, eco/delimiter.tcl).
export SPARE_FANOUT_KINDS = BUFx4 BUFx4 BUFx4 BUFx4 BUFx4 BUFx4

# CLOCK BUFFER SPACING
# With the SLVT tree, eight leaf and branch BUFx12 and an SRAM clock buffer
# were legalized within 5 x 2 um beside the map builder, and the static drop
# there reached 1.23% of VDD on VSS (limit 1%). Six sites of padding on each
# side of the tree's buffers spread them: 0.89% on the trial lane, setup
# +6.34 ps and hold +4.28 ps at sign-off.
export CLOCK_BUFFER_PADDING = 6
export CLOCK_BUFFER_PADDING_MASTERS = BUFx12_ASAP7_75t_SL
