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
# spares: the general set and the delimiter change's set
export SPARE_GRID = 4 2
export SPARE_REACH = 60
export SPARE_CHANGE_TCL = $(HAMAL_SCRIPTS)/spares_delimiter.tcl
export SPARE_SELECT_DEPTH = 2
export SPARE_ENTRY_KINDS = AND2x2_L AND2x2_L AND2x2_L AND2x2_L BUFx2 HB1xp67
export SPARE_HIT_KINDS = SDFHx1 BUFx2 HB1xp67
export SPARE_COMPARE_KINDS = XNOR2x1 XNOR2x1 XNOR2x1 XNOR2x1 XNOR2x1 AND5x1 AND2x2 BUFx2
export SPARE_REGISTER_KINDS = AND5x1 AND5x1 AND4x1 AND4x1 NOR2x1 NOR2x1 NOR2x1 NOR2x1 NOR2x1 NOR2x1 NOR2x1 NOR2x1 NOR2x1 \
  INVx1 INVx1 INVx1 OR2x2 OR2x2 OR2x2 OR2x2 OR2x2 OR2x2 OR2x2 AOI22x1 AOI22x1 AOI22x1 AOI22x1 AOI22x1 AO22x1 \
  SDFHx1 SDFHx1 SDFHx1 SDFHx1 SDFHx1 SDFHx1 BUFx4 BUFx4 BUFx4 BUFx4 BUFx4 BUFx4 BUFx2 BUFx2 HB1xp67 HB1xp67

# ROUTE
export MAX_ROUTING_LAYER = M5

# SPEED GRADE
ifneq ($(HAMAL_GRADE),)
-include $(HAMAL_ROOT)/flow/$(DESIGN_NAME)/$(HAMAL_GRADE).mk
endif

# DERIVATIVE
ifneq ($(HAMAL_PART),)
include $(HAMAL_ROOT)/flow/$(DESIGN_NAME)/$(HAMAL_PART).mk
endif
