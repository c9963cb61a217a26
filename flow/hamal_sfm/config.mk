export DESIGN_NAME = hamal_sfm
export MACRO_MASTERS =

# partition views from their own runs
PARTITIONS = hamal_lane hamal_composer
# PARTITION_BUILD_<name> names another build of a partition, such as the
# delimiter revision's lane.
PARTITION_BUILD = $(or $(PARTITION_BUILD_$(1)),$(HAMAL_ROOT)/$(HAMAL_BUILD)/$(1))
PARTITION_VIEWS = $(call PARTITION_BUILD,$(1))/flow/abstract
export BLOCK_LEFS = $(foreach b,$(PARTITIONS),$(call PARTITION_VIEWS,$(b))/$(b).lef)
export BLOCK_SLOW_LIBS = $(foreach b,$(PARTITIONS),$(call PARTITION_VIEWS,$(b))/$(b)_slow.lib)
export BLOCK_FAST_LIBS = $(foreach b,$(PARTITIONS),$(call PARTITION_VIEWS,$(b))/$(b)_fast.lib)
export BLOCK_TYPICAL_LIBS = $(foreach b,$(PARTITIONS),$(call PARTITION_VIEWS,$(b))/$(b)_typical.lib)
export ADDITIONAL_GDS = $(foreach b,$(PARTITIONS),$(call PARTITION_BUILD,$(b))/final/final.gds)

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# FLOORPLAN
export PDN_TCL = $(HAMAL_SCRIPTS)/pdn_top.tcl
export MACRO_ROW_HALO = 1.0
export POWER_MESH_PITCH = 21.6
export POWER_FEED_PITCH = 43.2

# PLACE
# Ports 0 to 61 are the partitions' chains (four lanes of 8, the composer's
# 30); the top's own follow them.
export SCAN_CHAINS = core_clk 9 ring_clk 1
export SCAN_FIRST_PORT = 62
# spares: the general set in the two logic strips, repeaters in the channels
export SPARE_STRIP_LINES = 3
export SPARE_CHANNEL_CLUSTERS = 26
export SPARE_CHANNEL_KINDS = INVx1 BUFx2 HB1xp67
export SPARE_REACH = 65

# CLOCK TREE
# The partitions' own hold margin covers the difference between their views
# and flat timing; the top's registers need less.
export HOLD_SLACK_MARGIN = 8
# Repair aims 10 ps past the 20 ps that the ready inputs into the egress
# registers must keep, because the routed layout reads those paths 2 to 6 ps
# below the flow's estimate at global routing.
export SETUP_SLACK_MARGIN = 30
export PARTITION_CLOCK_REPORTS = $(foreach b,$(PARTITIONS),$(HAMAL_ROOT)/$(HAMAL_BUILD)/$(b)/flow/reports/asap7/$(b)/base/6_final_clocks.rpt)

# ROUTE
export MAX_ROUTING_LAYER = M7

# FINISH
# The drop is analysed from the feed points instead of the stock way.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = $(HAMAL_SCRIPTS)/report_final_top.tcl
export PARTITION_POWER_REPORTS = $(foreach b,$(PARTITIONS),$(HAMAL_ROOT)/$(HAMAL_BUILD)/$(b)/flow/logs/asap7/$(b)/base/6_report.json)
# 8 x 4 mW a lane; 2 x 4, 5 and 2.5 mW in the composer
export PARTITION_SRAM_MW = hamal_lane 32 hamal_composer 15.5

# SPEED GRADE
ifneq ($(HAMAL_GRADE),)
-include $(HAMAL_ROOT)/flow/$(DESIGN_NAME)/$(HAMAL_GRADE).mk
endif

# DERIVATIVE
ifneq ($(HAMAL_PART),)
include $(HAMAL_ROOT)/flow/$(DESIGN_NAME)/$(HAMAL_PART).mk
endif
