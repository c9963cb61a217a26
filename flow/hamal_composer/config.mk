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

# SPEED GRADE
ifneq ($(HAMAL_GRADE),)
-include $(HAMAL_ROOT)/flow/$(DESIGN_NAME)/$(HAMAL_GRADE).mk
endif

# DERIVATIVE
ifneq ($(HAMAL_PART),)
include $(HAMAL_ROOT)/flow/$(DESIGN_NAME)/$(HAMAL_PART).mk
endif
