export DESIGN_NAME = hamal_lane
export MACRO_MASTERS = fakeram_256x128

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# FLOORPLAN
export PDN_TCL = $(HAMAL_SCRIPTS)/pdn_partition.tcl
export PDN_PIN_LAYER = M5
# The top's drop analysis draws a block's current at the middle of each of its
# supply pin shapes. The lane's current enters its M5 straps from the rails
# along their whole length, so its view gives each strap as one shape for each
# VDD rail pitch.
export ABSTRACT_SUPPLY_SEGMENT = 1.08

# PLACE
# The logic strip is about a fifth full; a lower target density spreads it
# away from the via stacks under the M5 straps, where global routing overflowed.
export PLACE_DENSITY = 0.35
# chains by clock, numbered in this order
export SCAN_CHAINS = core_clk 7 ring_clk 1

# ROUTE
export MAX_ROUTING_LAYER = M5
