# FLOORPLAN
# Three walker pairs: the outline and the SRAM slots follow the netlist's six
# SRAMs, and the strip keeps the 8-walker lane's height at 56%.

# PLACE
# Three columns of general spares keep the 8-walker lane's spacing of about
# 45 um across the narrower strip.
export SPARE_GRID = 3 2

# CLOCK TREE
# The delimiter change ORs its register's read-back into read_hold bits 0 to
# 4 and 8, ahead of the flops, and loads the station's address flops with its
# decode. On the first six-walker lane that took read_hold[0] from +108 ps to
# -24 ps at SS. Those ends keep 110 ps beyond the repair margin from the tree
# on, so the change leaves them over 20 ps. Clocking the six flops later had
# also served, but it raised the lane view's latest clock path by 50 ps, and
# the top's tree, which balances that path, then clocked the lanes about
# 60 ps before the composer at FF.
export SETUP_RESERVE = 110
export SETUP_RESERVE_PINS = u_registers.u_station.read_hold[0]*/CLK u_registers.u_station.read_hold[1]*/CLK \
  u_registers.u_station.read_hold[2]*/CLK u_registers.u_station.read_hold[3]*/CLK \
  u_registers.u_station.read_hold[4]*/CLK u_registers.u_station.read_hold[8]*/CLK
