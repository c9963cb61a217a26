# CAPACITY RESERVE
# The platform keeps a quarter of every layer back for the detailed router.
# M4 is the only free horizontal layer over the cell rows, since M2 carries
# the rails and the pin access, so it takes most horizontal wires at the
# channel mouths and the strap columns. It keeps a smaller reserve there.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M4 0.15

# HOLD DELAY CELLS
# As after the tree, hold at the SRAM inputs is repaired with delay cells.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# HOLD MARGIN
# A level may repair hold at global routing with a margin of its own. Below 0,
# ends that already meet hold get no more delay.
if {[info exists ::env(ROUTE_HOLD_SLACK_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_SLACK_MARGIN)
}
