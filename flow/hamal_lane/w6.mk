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
# decode. On the first six-walker lane that took read_hold[0] from a few ps
# of setup to -24 ps at SS. Those six flops are clocked three BUFx2 later
# (about 70 ps at SS); their only paths onwards are the ring crossing, which
# is timed without clock latency.
export LATE_CLOCK_BUFFER = BUFx2_ASAP7_75t_R
export LATE_CLOCK_CELLS = u_registers.u_station.read_hold[0]*:3 u_registers.u_station.read_hold[1]*:3 \
  u_registers.u_station.read_hold[2]*:3 u_registers.u_station.read_hold[3]*:3 \
  u_registers.u_station.read_hold[4]*:3 u_registers.u_station.read_hold[8]*:3
