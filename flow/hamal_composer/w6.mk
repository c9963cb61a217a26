# FLOORPLAN
# The composer's netlist is the 8-walker one. Its height follows the
# derivative's lower lane rows and its width keeps 56%, so its west edge holds
# the map inputs at three tracks apart in a band about 20 um shorter.

# CLOCK TREE
# On the first w6 composer four map inputs ended under the 20 ps of setup at
# SS, the worst lane1_map_data[137] at +12.9 ps behind an HB3xp67 and an
# HB2xp67 (142 ps at SS) that hold repair had put in at the tree, on the
# tree's estimate of FF. As in the g1150 composer, the core_clk inputs get
# their hold cells after routing alone, on the extraction, and the hold
# cells that cost most at SS for their delay at FF stay out.
export HOLD_AFTER_ROUTE_PORTS = lane*_map_valid lane*_map_data* lane*_map_desc* bind_* flush result_ready scan_in*
export HOLD_EXCLUDED_CELLS = */BUF*_ASAP7_75t_R */HB*_ASAP7_75t_R */BUF*_ASAP7_75t_L */HB*_ASAP7_75t_L \
  */HB3*_ASAP7_75t_SL */HB4*_ASAP7_75t_SL

# result_ready reaches the enables of the result port's gate and read gate,
# whose clock pins sit at a leaf of the main tree, about 100 ps ahead of the
# port budgets' reference register behind a gate (the sign-off of the first
# w6 composer on the repaired station: +11.66 ps at the port gate's copies,
# +21.19 ps at the read gate, against the 20 ps reserve). The port gate's
# registers drive result_data, whose outputs kept +74 ps or more there, and
# the read gate's keep more: each gate goes one buffer later.
export LATE_CLOCK_BUFFER = BUFx2_ASAP7_75t_R
export LATE_CLOCK_CELLS = u_pipeline.u_results.u_port_gate.u_icg*:1 u_pipeline.u_results.u_read_gate.u_icg*:1

# PLACE
# Each chain's scan_in gets its own input buffer at stitching; on the first
# w6 composer on the repaired station, scan_in[12] met its first flop's SI
# with no buffer between (sign-off's port buffer check).
export SCAN_IN_BUFFERS = 1

# ROUTE
# Hold is mended after routing, on the routed extraction, with the port
# reference picked there.
export ROUTE_HOLD_SLACK_MARGIN = -100
export HOLD_ECO_REFERENCE_EXTRACTED = 1
