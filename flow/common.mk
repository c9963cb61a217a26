HAMAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export HAMAL_SCRIPTS = $(HAMAL_ROOT)/flow/scripts
# build and constraints folders of the speed grade being built
HAMAL_BUILD ?= build
HAMAL_CONSTRAINTS ?= constraints

# DESIGN
export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)
export SDC_FILE = $(HAMAL_ROOT)/$(HAMAL_CONSTRAINTS)/$(DESIGN_NAME).func.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
override export PLATFORM_TCL = $(HAMAL_SCRIPTS)/platform.tcl
export SDC_HELPERS = /opt/signoff/sdc.tcl

# LIBRARIES
export MACRO_LEFS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS += $(MACRO_LEFS) $(BLOCK_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)
# for the typical partition views, which the top's sign-off reads
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_TYPICAL_LIBS)

# The platform assigns this list after the design's settings, so it is overridden
# here. DFFHQx4 has no scan twin, and the scan swap leaves SDF* and ICG* alone.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# SYNTHESIS RESULTS
export POST_SYNTH_TCL = $(HAMAL_SCRIPTS)/check_constraints.tcl

# FLOORPLAN
export FLOORPLAN_DATA = $(HAMAL_ROOT)/$(HAMAL_BUILD)/$(DESIGN_NAME)/flow/floorplan
-include $(FLOORPLAN_DATA)/outline.mk
export FOOTPRINT_TCL = $(HAMAL_SCRIPTS)/place_pins.tcl
export PIN_LAYERS_HORIZONTAL = M4
export PIN_LAYERS_VERTICAL = M5
export PIN_MIN_DISTANCE = 2
export POST_FLOORPLAN_TCL = $(HAMAL_SCRIPTS)/scan_swap.tcl
export SCAN_SKIP_PATTERN = *stage1*
export MACRO_PLACEMENT_TCL = $(HAMAL_SCRIPTS)/place_macros.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROW_HALO = 1.0
export MACRO_ROWS_HALO_X = $(MACRO_ROW_HALO)
export MACRO_ROWS_HALO_Y = 2.0
export TAPCELL_TCL = $(HAMAL_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE = 25
export POST_PDN_TCL = $(HAMAL_SCRIPTS)/check_floorplan.tcl
export PDN_STRAP_PITCH = 10.8
export PDN_STRAP_OFFSET = 5.4

# PLACE
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(HAMAL_SCRIPTS)/channel_blockages.tcl
export CHANNEL_MAX_DENSITY = 70
export WALKER_MOUTH = 6.0
export POST_GLOBAL_PLACE_TCL = $(HAMAL_SCRIPTS)/global_placed.tcl
# one spare cluster of these kinds and a tie cell per about 1,000 placed cells
export SPARE_KINDS = INVx1 BUFx2 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XNOR2x1 AO22x1 HB1xp67 SDFHx1
export UNSTITCHED_SCAN_PORTS = scan_out*
export SCAN_OUT_BUFFER = BUFx4f_ASAP7_75t_R
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_TILE = 12
export SCAN_ENABLE_FANOUT = 24
export POST_DETAIL_PLACE_TCL = $(HAMAL_SCRIPTS)/check_legal.tcl

# CLOCK TREE
export CONSTRAINTS_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(HAMAL_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(HAMAL_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_GATE_FANOUT = 24
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_BUFFERS = BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R
# SRAM clock lead in ps: the aim at the slow corner and the floor at the fast one
export SRAM_CLOCK_LEAD = 82
export SRAM_CLOCK_LEAD_FAST = 42
export SRAM_CLOCK_REACH = 100
# Hold read flat across the hierarchy comes out a few ps worse than in the
# partition alone, so the partition keeps that much in hand.
export HOLD_SLACK_MARGIN = 15
export HOLD_DELAY_CELLS = */HB*xp67_ASAP7_75t_*
# Setup is signed off at +20 ps at SS. Repair aims a little above that, and
# hold repair may not spend setup below it.
export SETUP_SLACK_MARGIN = 25
export PORT_DRIVER_CELL = BUFx4_ASAP7_75t_L

# ROUTE
export MIN_ROUTING_LAYER = M2
export PRE_GLOBAL_ROUTE_TCL = $(HAMAL_SCRIPTS)/global_route_prepare.tcl
export ROUTE_HOLD_SLACK_MARGIN = -0.01
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# FINISH
export PRE_FINAL_REPORT_TCL = $(HAMAL_SCRIPTS)/hold_eco.tcl
# hold slack in ps that the routed layout keeps at every end
export ROUTE_HOLD_ECO_MARGIN = 5
# The flow passes a stage only the settings it knows for that stage, so the
# step after routing gets its own copies.
export HOLD_ECO_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export HOLD_ECO_DELAY_CELLS = $(HOLD_DELAY_CELLS)
export HOLD_ECO_FILL_CELLS = $(FILL_CELLS)
export HOLD_ECO_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export HOLD_ECO_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export POST_FINAL_REPORT_TCL = $(HAMAL_SCRIPTS)/report_final.tcl
