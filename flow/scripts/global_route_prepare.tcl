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
# With a margin of 0 or more, hold repair at this stage also pads ends that
# already meet it, several cells an end. Below 0 it mends only the ends that
# miss hold, since the tree stage has repaired with the full margin.
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_SLACK_MARGIN)
if {[info exists ::env(TREE_SETUP_SLACK_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(TREE_SETUP_SLACK_MARGIN)
}
