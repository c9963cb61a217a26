export DESIGN_NAME = hamal_composer
export MACRO_MASTERS = fakeram_256x128 fakeram7_64x256 fakeram_256x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# FLOORPLAN
export PDN_TCL = $(HAMAL_SCRIPTS)/pdn_partition.tcl
export PDN_PIN_LAYER = M6
# Rows that end at an SRAM or at the east edge were fed from one side only,
# up to 10 um away, and dropped 1.0% there. Straps at half the pitch put one
# within 2.7 um of every row end.
export PDN_STRAP_PITCH = 5.4
export PDN_STRAP_OFFSET = 2.7
# About 1,100 map inputs share the west edge. At two tracks apart they took
# half of it and overflowed the vertical layers behind them, so they keep
# three tracks apart and fill most of the edge.
export PIN_MIN_DISTANCE = 3

# PLACE
# chains by clock, numbered in this order
export SCAN_CHAINS = core_clk 29 ring_clk 1
# spares: the general set
export SPARE_GRID = 4 13
export SPARE_REACH = 35

# ROUTE
export MAX_ROUTING_LAYER = M6

# FINISH
# The flow-slot overlap compare (compose_overlap) ends several parallel
# chains of about fifteen OA gates, and can end under the 20 ps setup reserve
# once routed: its launch flops sit behind a longer gated branch of the tree
# than the capture flop. Ends under 25 ps on the routed extraction get faster
# flavours of the cells on their 400 worst paths, and of the flop at the end,
# where hold keeps 3 ps (setup_eco.tcl). The routed extraction orders these
# chains differently from the sign-off's, so the step works far more paths
# an end than the sign-off's worst few.
export SETUP_ECO_PASSES = 10
export SETUP_ECO_END_PATHS = 400
export SETUP_ECO_END_FLOPS = 1
export SETUP_ECO_TARGET = 25
export SETUP_ECO_HOLD_MARGIN = 3

# SPEED GRADE
ifneq ($(HAMAL_GRADE),)
-include $(HAMAL_ROOT)/flow/$(DESIGN_NAME)/$(HAMAL_GRADE).mk
endif

# DERIVATIVE
ifneq ($(HAMAL_PART),)
include $(HAMAL_ROOT)/flow/$(DESIGN_NAME)/$(HAMAL_PART).mk
endif
