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

# ROUTE
# Hold is mended after routing, on the routed extraction, with the port
# reference picked there.
export ROUTE_HOLD_SLACK_MARGIN = -100
export HOLD_ECO_REFERENCE_EXTRACTED = 1
