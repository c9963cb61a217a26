# FLOORPLAN
# The scan ports stood in the one group of south ports, placed near the
# composer, so a lane's scan inputs, on its west edge, ran along the south edge
# and then up the die: about 500 um to lane 2, 325 ps at SS where the port's
# 380 ps and the lane view's setup leave 234 ps. A port wired straight to a
# partition pin is now fixed below the channel beside that pin. The clock,
# reset and ring ports that stay in the group then land near the middle of the
# edge, which shortens the top's tree by about 75 ps at SS.
export PARTITION_PIN_PORTS = scan_in* scan_out*

# FINISH
# Flat timing takes the top ports' reference from every register of the
# die, most of them the composer's, which with the composer's SLVT tree clock
# about 56 ps before the egress queues' registers at FF. The top's own
# reference lies about 23 ps later, and the ready inputs into the queues
# missed hold flat by 5.4 ps while the top alone kept 8.8 ps. The hold step
# after routing keeps 20 ps and may spend setup down to 5 ps (30 at
# 1.06 GHz), since the grade signs off at 0.
export ROUTE_HOLD_ECO_MARGIN = 20
export HOLD_ECO_SETUP_MARGIN = 5
# That step read the ports against a reference picked before the extraction,
# and saw 12.3 ps on u_egress.u_match_queue.out_record[44] where sign-off read
# 6.6 ps (flat -3.45 ps); repair to 20 ps would have cost more setup than
# out_record[28] has (23.5 ps at SS), so such ends were left as they were.
# The reference is now picked on the extraction, and ends left so are
# repaired again towards a smaller margin. Towards 12 ps, with the repaired
# station's lanes, the ready inputs into the match queue (+16 ps of setup at
# SS) kept 10.9 ps at FF in the top and -4.49 ps flat, whose reference lay
# 14 ps earlier; they are now repaired towards 18 ps.
export HOLD_ECO_REFERENCE_EXTRACTED = 1
export HOLD_ECO_SECOND_MARGIN = 18
# Registers whose data and scan inputs come from the top's own registers
# alone are timed the same in flat timing and in the top, so they keep the
# 5 ps of the other levels. The repaired station's lanes (SLVT trees) moved
# the map wires of lane 0, whose repeaters grew by 537 cells; 403 of the
# top's 874 hold cells stood in front of scan inputs alone.
export HOLD_ECO_INTERNAL_MARGIN = 5

# CLOCK TREE
# The hold step after routing gives each end its own margin (below), so the
# tree's repair aims at the 5 ps that the top's own registers keep there,
# not 8; with the late lane clocks below it had put in 360 hold cells.
export HOLD_SLACK_MARGIN = 5
# With the SLVT trees of the repaired station's lanes, the top's tree reached
# lanes 1 and 3 about 20 ps (FF) before lanes 0 and 2, and flat timing read
# the reference skew from lane 1 to the composer at -26.97 ps (floor -25).
# One BUFx2 ahead of each of their core_clk pins (about 14 ps at FF, 27 at
# SS) brings them to lanes 0 and 2.
export LATE_CLOCK_BUFFER = BUFx2_ASAP7_75t_L
export LATE_CLOCK_CELLS = u_lane1:1:core_clk u_lane3:1:core_clk
