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
# die, which at FF lay 3.2 ps earlier than the top's own, and the ready
# inputs into the egress queues then missed hold by 0.5 ps with 2.7 ps in the
# top. The hold step after routing keeps 10 ps there.
export ROUTE_HOLD_ECO_MARGIN = 10
