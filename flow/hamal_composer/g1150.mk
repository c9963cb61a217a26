# PLACE
# The scan ports stand together within 4 um on the west (scan_in) and east
# (scan_out) edges, while the chains' bands span the 292 um height, so a
# chain's first and last flops lay up to 120 um from its ports. The chains
# now start and end at the flops nearest their ports.
export SCAN_ENDS_AT_PORTS = 1

# CLOCK TREE
# The flat-timing allowance of 4 to 6 ps stays covered; the rest of the
# 1.06 GHz margin went into hold cells on port paths, which at SS cost 2.5
# times their FF delay out of the 209 ps inside a port.
export HOLD_SLACK_MARGIN = 8

# The registers at the core_clk ports and the repeaters in front of them are
# SLVT: setup at SS of an SDFHx1 is 22 ps against 37 for RVT, and its clock
# to output 49 ps against 80. The output drivers are the strongest SLVT
# buffer of a BUFx4's height (32 ps into 20 fF against 58 for BUFx4 LVT).
export PORT_REGISTER_FLAVOR = SL
export PORT_REGISTER_PORTS = lane*_map_* bind_* flush result_* open_flows scan_in* scan_out*
export PORT_DRIVER_CELL = BUFx6f_ASAP7_75t_SL

# Hold cells on port paths are paid at SS for their delay at FF: RVT buffers
# and delay cells take 2.2 to 2.7 times that delay, LVT ones 2.1 to 2.3 and
# SLVT ones 1.8 to 2.0 (at the sub-fF loads of a chain of hold cells). The
# two largest SLVT delay cells come in steps of 20 to 30 ps at FF, which
# padded port paths by up to 10 ps past their need.
export HOLD_EXCLUDED_CELLS = */BUF*_ASAP7_75t_R */HB*_ASAP7_75t_R */BUF*_ASAP7_75t_L */HB*_ASAP7_75t_L \
  */HB3*_ASAP7_75t_SL */HB4*_ASAP7_75t_SL
# Setup repair on the global routes took out 838 hold cells of the tree
# stage, and hold repair then put in 1,825.
export KEEP_HOLD_CELLS = 1
# The core_clk inputs get their hold cells after routing alone: their need
# moves by up to 10 ps at FF from the tree's estimate to the routed layout,
# and cells added at both stages padded most of them past it.
export HOLD_AFTER_ROUTE_PORTS = lane*_map_valid lane*_map_data* lane*_map_desc* bind_* flush result_ready scan_in*

# compose_overlap ends the two 32-bit comparisons of a stored map against the
# deciding one (stored_overlap), a ripple of 18 OA222, and its own paths
# onwards keep over 130 ps. Four buffers (about 95 ps at SS and 45 at FF)
# clock it later; its input keeps about 25 ps of hold at FF.
# result_ready reaches the enables of the result port's gate and read gate,
# whose clock pins lay about 95 ps ahead of the port reference at SS (the
# gate's own delay, the buffer behind it and OCV). The read gate's registers
# keep over 60 ps of setup after them and go two buffers later; the port
# gate's (result_data to its port) go one. The gates are SLVT, whose enable
# setup at SS is 34 to 37 ps against 41 to 45 for LVT.
export CLOCK_GATE_FLAVOR = SL
export LATE_CLOCK_BUFFER = BUFx2_ASAP7_75t_R
export LATE_CLOCK_CELLS = u_pipeline.u_results.u_port_gate.u_icg*:1 u_pipeline.u_results.u_read_gate.u_icg*:2 \
  u_pipeline.compose_overlap*:4

# ROUTE
# The global routes put the clock about 15 ps later at SS than both the tree's
# estimate and the routed extraction, and the port registers later against
# the reference at FF, so hold repair there padded port paths that the routed
# layout does not need. Hold is mended after routing, on the routed extraction.
export ROUTE_HOLD_SLACK_MARGIN = -100

# FINISH
# Hold after routing picks the port reference on the extraction, and may
# spend setup down to 8 ps, not the 25 ps that the 1.06 GHz grade keeps; the
# port paths end with less. With 0 ps, the composer laid out on the repaired
# station ended at -3.49 ps at sign-off on scan_in[21] behind five hold cells,
# whose end kept +15.7 ps of hold at FF; with 8 ps, setup +6.18 ps and hold
# +2.16 ps (sign-off slack check of a trial from the same routed layout).
export HOLD_ECO_REFERENCE_EXTRACTED = 1
export HOLD_ECO_SETUP_MARGIN = 8
