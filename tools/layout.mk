# LAYOUT
LAYOUT_LEVELS = hamal_lane hamal_composer hamal_sfm
LAYOUT_THREADS ?= 4
LAYOUT_PNR = /usr/local/bin/laypnr
LAYOUT_PLATFORM = $(FLOW_HOME)/platforms/asap7
LAYOUT_PYTHON ?= python3
CLASSIFY_STAGE ?= place

# messages of a constraint that names nothing in the netlist
export SDC_UNMATCHED_MESSAGES = STA-0349 STA-0351 STA-0361 STA-0363 STA-0366 STA-0471 STA-0472 STA-0473

layout_build = $(CURDIR)/$(BUILD)/$(1)/flow
layout_results = $(call layout_build,$(1))/results/asap7/$(1)/base
layout_netlist = $(or $(LAYOUT_NETLIST_$(1)),$(BUILD)/$(1)/synth/synth.v)
layout_sdc = $(or $(LAYOUT_SDC_$(1)),$(CURDIR)/$(CONSTRAINTS)/$(1).func.sdc)

# The tree builder of laypnr takes a bound on skew that the stock settings
# cannot pass, and without one it spends skew on timing. These arguments
# replace the stock ones, so they name the tree's buffers too.
LAYOUT_CTS_BUFFER = BUFx12_ASAP7_75t_L
layout_cts_args = -sink_clustering_enable -repair_clock_nets -buf_list $(or $(LAYOUT_CTS_BUFFER_$(1)),$(LAYOUT_CTS_BUFFER)) -max_skew 25

# The 1.15 GHz composer builds its tree of SLVT buffers. Its port paths have
# no common clock path with their reference register, so they pay the
# derates on the whole latency, and the SLVT tree is shorter.
LAYOUT_CTS_BUFFER_hamal_composer = $(if $(filter g1150,$(GRADE)),BUFx12_ASAP7_75t_SL)
# The 1.15 GHz lane too: its ready port paths were 8 to 25 ps short with the
# LVT tree on the repaired station, and +2.4 ps at sign-off with the SLVT one.
LAYOUT_CTS_BUFFER_hamal_lane = $(if $(filter g1150,$(GRADE)),BUFx12_ASAP7_75t_SL)

# The flow copies the netlist and constraints in as its synthesis results; -o
# keeps it from rebuilding them, so each call starts at the floorplan.
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(call layout_build,$(1)) \
  NUM_CORES=$(LAYOUT_THREADS) \
  OPENROAD_EXE=$(LAYOUT_PNR) \
  CTS_ARGS="$(call layout_cts_args,$(1))" \
  SYNTH_NETLIST_FILES=$(abspath $(call layout_netlist,$(1))) \
  -o $(call layout_results,$(1))/1_2_yosys.v \
  -o $(call layout_results,$(1))/1_2_yosys.sdc

LAYOUT_LEFS = $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(wildcard $(LAYOUT_PLATFORM)/lef/fakeram*.lef)

# PICTURES
# A partition is drawn from its DEF. The top is drawn from its merged GDS, so
# that the partitions' SRAMs and wiring show, and once more small. Its
# pictures keep M4 to M6 and the outlines (GDS layers 40, 50, 60 and 235):
# the walker channels, the lanes' straps and the buses that cross the lanes.
LAYOUT_TOP_PICTURE_LAYERS = 40/,50/,60/,235/
layout_picture = $(LAYOUT_PYTHON) scripts/layout_picture.py $(BUILD)/$(1)/final/final.def $(BUILD)/$(1)/final/final.png \
  --lef $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_LEFS)
layout_top_pictures = \
  $(LAYOUT_PYTHON) scripts/layout_picture.py $(BUILD)/$(1)/final/final.gds $(BUILD)/$(1)/final/final.png \
    --layers $(LAYOUT_TOP_PICTURE_LAYERS) && \
  $(LAYOUT_PYTHON) scripts/layout_picture.py $(BUILD)/$(1)/final/final.gds $(BUILD)/$(1)/final/final_small.png \
    --layers $(LAYOUT_TOP_PICTURE_LAYERS) --width 800

# FLOORPLAN DATA
# A new outline, macro slot or pin order voids every stage from the floorplan
# on; an unchanged one keeps them. New partition views always void the top's
# stages, since its placement and clock tree are timed by them.
layout_plan_update = \
  if ! diff -q $(@D).new/outline.mk $(@D)/outline.mk >/dev/null 2>&1 || \
     ! diff -q $(@D).new/macros.tcl $(@D)/macros.tcl >/dev/null 2>&1 || \
     ! diff -q $(@D).new/pins.tcl $(@D)/pins.tcl >/dev/null 2>&1; then \
    rm -f $(call layout_results,$(1))/[2-6]_*; \
  fi; \
  mkdir -p $(@D) && cp $(@D).new/* $(@D)/ && rm -rf $(@D).new

# A derivative's settings file (flow/LEVEL/PART.mk) may give FLOORPLAN_* entries.
floorplan_settings = $(if $(PART),flow/$(1)/$(PART).mk)

$(CURDIR)/$(BUILD)/hamal_lane/flow/floorplan/outline.mk: $(call layout_netlist,hamal_lane) flow/floorplan.py $(call floorplan_settings,hamal_lane)
	$(LAYOUT_PYTHON) flow/floorplan.py --level hamal_lane --netlist $< \
	  --lef $(LAYOUT_LEFS) --out $(@D).new $(addprefix --settings ,$(call floorplan_settings,hamal_lane))
	$(call layout_plan_update,hamal_lane)

$(CURDIR)/$(BUILD)/hamal_composer/flow/floorplan/outline.mk: $(call layout_netlist,hamal_composer) \
    $(call layout_netlist,hamal_lane) flow/floorplan.py $(call floorplan_settings,hamal_composer)
	$(LAYOUT_PYTHON) flow/floorplan.py --level hamal_composer --netlist $< \
	  --lane-netlist $(call layout_netlist,hamal_lane) --lef $(LAYOUT_LEFS) --out $(@D).new \
	  $(addprefix --settings ,$(call floorplan_settings,hamal_composer))
	$(call layout_plan_update,hamal_composer)

$(CURDIR)/$(BUILD)/hamal_sfm/flow/floorplan/outline.mk: $(call layout_netlist,hamal_sfm) flow/floorplan.py \
    $(CURDIR)/$(BUILD)/hamal_lane/flow/abstract/hamal_lane.lef \
    $(CURDIR)/$(BUILD)/hamal_composer/flow/abstract/hamal_composer.lef $(call floorplan_settings,hamal_sfm)
	$(LAYOUT_PYTHON) flow/floorplan.py --level hamal_sfm --netlist $< \
	  --lef $(LAYOUT_LEFS) $(filter %.lef,$^) --out $(@D).new $(addprefix --settings ,$(call floorplan_settings,hamal_sfm))
	rm -f $(call layout_results,hamal_sfm)/[2-6]_*
	$(call layout_plan_update,hamal_sfm)

$(CURDIR)/$(BUILD)/hamal_lane/flow/abstract/hamal_lane.lef:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) hamal_lane-abstract

$(CURDIR)/$(BUILD)/hamal_composer/flow/abstract/hamal_composer.lef:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) hamal_composer-abstract

# SYNTHESIS RESULTS
# A new netlist or new constraints void every stage after them, which the
# flow would otherwise keep because of -o.
define layout_level
$(call layout_results,$(1))/1_2_yosys.v: $(call layout_netlist,$(1))
	mkdir -p $$(@D)
	cmp -s $$< $$@ || { rm -f $$(@D)/1_synth.* $$(@D)/[2-6]_*; cp $$< $$@; }
	touch $$@

$(call layout_results,$(1))/1_2_yosys.sdc: $(call layout_sdc,$(1))
	mkdir -p $$(@D)
	cmp -s $$< $$@ || { rm -f $$(@D)/1_synth.* $$(@D)/[2-6]_*; cp $$< $$@; }
	touch $$@

.PHONY: $(1)-floorplan $(1)-place $(1)-detail-place $(1)-placed-def $(1)-cts $(1)-route $(1)-final $(1)-abstract $(1)-classify $(1)-clean-layout
$(1)-floorplan: $(call layout_build,$(1))/floorplan/outline.mk \
    $(call layout_results,$(1))/1_2_yosys.v $(call layout_results,$(1))/1_2_yosys.sdc
	$(call layout_flow,$(1)) $(call layout_results,$(1))/2_floorplan.odb

$(1)-place: $(1)-floorplan
	$(call layout_flow,$(1)) $(call layout_results,$(1))/3_3_place_gp.odb

$(1)-detail-place: $(1)-floorplan
	$(call layout_flow,$(1)) $(call layout_results,$(1))/3_place.odb $(call layout_results,$(1))/3_place.sdc
	PLACED_ODB=$(call layout_results,$(1))/3_place.odb \
	PLACED_DEF=$(call layout_build,$(1))/detail_placed.def \
	  $(LAYOUT_PNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/scripts/write_placed_def.tcl

# the global placement as DEF, for the early sign-off run
$(1)-placed-def: $(1)-place
	PLACED_ODB=$(call layout_results,$(1))/3_3_place_gp.odb \
	PLACED_DEF=$(call layout_build,$(1))/placed.def \
	  $(LAYOUT_PNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/scripts/write_placed_def.tcl

$(1)-cts: $(1)-floorplan
	$(call layout_flow,$(1)) $(call layout_results,$(1))/4_cts.odb

$(1)-route: $(1)-floorplan
	$(call layout_flow,$(1)) $(call layout_results,$(1))/5_route.odb

# routed layout, GDS and netlist for sign-off and the top
$(1)-final: $(1)-floorplan
	$(call layout_flow,$(1)) $(call layout_results,$(1))/6_final.gds $(call layout_results,$(1))/6_final.sdc
	mkdir -p $(BUILD)/$(1)/final
	for kind in odb def v sdc spef gds; do \
	  cp $(call layout_results,$(1))/6_final.$$$$kind $(BUILD)/$(1)/final/final.$$$$kind || exit 1; \
	done
	$(if $(filter hamal_sfm,$(1)),cp $(call layout_results,$(1))/power_feeds.txt $(BUILD)/$(1)/final/)
	$(if $(filter hamal_sfm,$(1)),$(call layout_top_pictures,$(1)),$(call layout_picture,$(1)))

# partition views from the routed layout, one corner per session
$(1)-abstract: $(1)-final
	mkdir -p $(call layout_build,$(1))/abstract
	for corner in slow typical fast; do \
	  libs="$$$$($(call layout_flow,$(1)) print-$$$$(echo $$$$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p')"; \
	  ABSTRACT_LIBS="$$$$libs" ABSTRACT_CORNER=$$$$corner \
	  ABSTRACT_SUPPLY_SEGMENT="$$$$($(call layout_flow,$(1)) print-ABSTRACT_SUPPLY_SEGMENT | sed -n 's/^ABSTRACT_SUPPLY_SEGMENT: //p')" \
	  PDN_PIN_LAYER="$$$$($(call layout_flow,$(1)) print-PDN_PIN_LAYER | sed -n 's/^PDN_PIN_LAYER: //p')" \
	  ABSTRACT_ODB=$(CURDIR)/$(BUILD)/$(1)/final/final.odb \
	  ABSTRACT_SPEF=$(CURDIR)/$(BUILD)/$(1)/final/final.spef \
	  ABSTRACT_SDC=$(call layout_sdc,$(1)) \
	  ABSTRACT_DIR=$(call layout_build,$(1))/abstract \
	  SDC_HELPERS=/opt/signoff/sdc.tcl PLATFORM_DIR=$(LAYOUT_PLATFORM) \
	    $(LAYOUT_PNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/scripts/write_abstract.tcl \
	    > $(call layout_build,$(1))/abstract/$$$$corner.log 2>&1 || exit 1; \
	done

# failing setup ends at SS by cause, after placement or after the tree
$(1)-classify:
	mkdir -p $(call layout_build,$(1))/classify
	CLASSIFY_LIBS="$$$$($(call layout_flow,$(1)) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	CLASSIFY_ODB=$(call layout_results,$(1))/$$(if $$(filter cts,$$(CLASSIFY_STAGE)),4_cts,3_place).odb \
	CLASSIFY_SDC=$(call layout_sdc,$(1)) CLASSIFY_LEVEL=$(1) CLASSIFY_STAGE=$$(CLASSIFY_STAGE) \
	CLASSIFY_REPORT=$(call layout_build,$(1))/classify/$$(CLASSIFY_STAGE).txt \
	SDC_HELPERS=/opt/signoff/sdc.tcl PLATFORM_DIR=$(LAYOUT_PLATFORM) \
	  $(LAYOUT_PNR) -exit -no_init -threads $(LAYOUT_THREADS) scripts/classify_paths.tcl \
	  > $(call layout_build,$(1))/classify/$$(CLASSIFY_STAGE).log 2>&1 || { tail -n 20 $(call layout_build,$(1))/classify/$$(CLASSIFY_STAGE).log; exit 1; }
	cat $(call layout_build,$(1))/classify/$$(CLASSIFY_STAGE).txt

$(1)-clean-layout:
	rm -rf $(call layout_build,$(1))
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# DELIMITER REVISION
# The revision's lane is the base lane's routed database with the ECO script
# applied. Its views are written as the base lane's are, and the revision's
# top is the base top's database with these views and its GDS merged again.
ECO_LANE = $(BUILD)/hamal_lane_eco
ECO_TOP = $(BUILD)/hamal_sfm_eco
ECO_HOLD_MARGIN ?= 15
ECO_MAX_SLEW ?= 250
ECO_SLEW_LIMIT ?= 320
# A grade signs off at 0 ps of setup, with no guard band to keep.
ECO_SETUP_GOAL ?= $(if $(GRADE),0,20)
ECO_FLOW_VARIABLES = SLOW_LIB_FILES FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTE_HOLD_SLACK_MARGIN \
  SCAN_CHAINS HOLD_DELAY_CELLS FILL_CELLS RCX_RULES DONT_USE_CELLS PLATFORM_DIR HAMAL_SCRIPTS SDC_HELPERS
ECO_POINT_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE INVBUF,\
  $(firstword $(sort $(wildcard $(LAYOUT_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))))

eco_lane_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/hamal_lane/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_LANE)/flow \
  NUM_CORES=$(LAYOUT_THREADS) \
  OPENROAD_EXE=$(LAYOUT_PNR)

.PHONY: hamal_lane_eco-final hamal_lane_eco-abstract hamal_composer_eco-final hamal_sfm_eco-final hamal_sfm_eco-abstract

$(ECO_LANE)/eco/points.tcl: $(BUILD)/hamal_lane/final/final.v eco/delimiter_points.py
	mkdir -p $(@D)
	$(LAYOUT_PYTHON) eco/delimiter_points.py --netlist $< --liberty $(ECO_POINT_LIBS) --out $@

$(ECO_LANE)/final/final.odb: $(ECO_LANE)/eco/points.tcl eco/delimiter.tcl $(BUILD)/hamal_lane/final/final.odb \
    $(BUILD)/hamal_lane/final/final.spef $(CONSTRAINTS)/hamal_lane.func.sdc
	rm -rf $(ECO_LANE)/final $(ECO_LANE)/flow
	mkdir -p $(ECO_LANE)/final
	$(call layout_flow,hamal_lane) $(addprefix print-,$(ECO_FLOW_VARIABLES)) \
	  | sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p' > $(ECO_LANE)/eco/flow.env
	. ./$(ECO_LANE)/eco/flow.env && \
	ECO_SLOW_LIBS="$$SLOW_LIB_FILES" ECO_FAST_LIBS="$$FAST_LIB_FILES" \
	ECO_START_ODB=$(CURDIR)/$(BUILD)/hamal_lane/final/final.odb \
	ECO_START_SPEF=$(CURDIR)/$(BUILD)/hamal_lane/final/final.spef \
	ECO_SDC=$(CURDIR)/$(CONSTRAINTS)/hamal_lane.func.sdc \
	ECO_POINTS=$(CURDIR)/$(ECO_LANE)/eco/points.tcl \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MAX_SLEW=$(ECO_MAX_SLEW) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SETUP_GOAL=$(ECO_SETUP_GOAL) ECO_THREADS=$(LAYOUT_THREADS) \
	ECO_OUT=$(CURDIR)/$(ECO_LANE)/final \
	  $(LAYOUT_PNR) -exit -no_init -threads $(LAYOUT_THREADS) eco/delimiter.tcl \
	  > $(ECO_LANE)/eco/eco.log 2>&1 || { tail -n 30 $(ECO_LANE)/eco/eco.log; exit 1; }
	grep -E '^ECO chains|DRT-0199' $(ECO_LANE)/eco/eco.log | tail -n 3
	head -n 12 $(ECO_LANE)/final/summary.txt

# The flow streams the GDS from the DEF, as for the base lane.
$(ECO_LANE)/final/final.gds: $(ECO_LANE)/final/final.odb
	mkdir -p $(ECO_LANE)/flow/results/asap7/hamal_lane/base $(ECO_LANE)/flow/logs/asap7/hamal_lane/base
	cp $(ECO_LANE)/final/final.def $(ECO_LANE)/flow/results/asap7/hamal_lane/base/6_final.def
	$(eco_lane_flow) do-gds
	cp $(ECO_LANE)/flow/results/asap7/hamal_lane/base/6_final.gds $@
	$(LAYOUT_PYTHON) scripts/layout_picture.py $(ECO_LANE)/final/final.def $(ECO_LANE)/final/final.png \
	  --lef $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_LEFS)
	$(LAYOUT_PYTHON) scripts/layout_picture.py $(ECO_LANE)/final/final.def $(ECO_LANE)/final/final_marked.png \
	  --lef $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_LEFS) \
	  --mark "^($$(paste -sd'|' $(ECO_LANE)/final/spares_used.txt))$$"

hamal_lane_eco-final: $(ECO_LANE)/final/final.gds

hamal_lane_eco-abstract: $(ECO_LANE)/flow/abstract/hamal_lane_fast.lib

$(ECO_LANE)/flow/abstract/hamal_lane_fast.lib: $(ECO_LANE)/final/final.gds
	mkdir -p $(ECO_LANE)/flow/abstract
	for corner in slow typical fast; do \
	  libs="$$($(call layout_flow,hamal_lane) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p')"; \
	  ABSTRACT_LIBS="$$libs" ABSTRACT_CORNER=$$corner \
	  ABSTRACT_SUPPLY_SEGMENT="$$($(call layout_flow,hamal_lane) print-ABSTRACT_SUPPLY_SEGMENT | sed -n 's/^ABSTRACT_SUPPLY_SEGMENT: //p')" \
	  PDN_PIN_LAYER="$$($(call layout_flow,hamal_lane) print-PDN_PIN_LAYER | sed -n 's/^PDN_PIN_LAYER: //p')" \
	  ABSTRACT_ODB=$(CURDIR)/$(ECO_LANE)/final/final.odb \
	  ABSTRACT_SPEF=$(CURDIR)/$(ECO_LANE)/final/final.spef \
	  ABSTRACT_SDC=$(call layout_sdc,hamal_lane) \
	  ABSTRACT_DIR=$(CURDIR)/$(ECO_LANE)/flow/abstract \
	  SDC_HELPERS=/opt/signoff/sdc.tcl PLATFORM_DIR=$(LAYOUT_PLATFORM) \
	    $(LAYOUT_PNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/scripts/write_abstract.tcl \
	    > $(ECO_LANE)/flow/abstract/$$corner.log 2>&1 || exit 1; \
	done

# The composer is the base one. Its database is written again as the
# revision's own DEF, beside copies of its other results and views.
ECO_COMPOSER = $(BUILD)/hamal_composer_eco

hamal_composer_eco-final: $(ECO_COMPOSER)/final/final.def

$(ECO_COMPOSER)/final/final.def: $(BUILD)/hamal_composer/final/final.odb $(BUILD)/hamal_composer/flow/abstract/hamal_composer_fast.lib
	rm -rf $(ECO_COMPOSER)
	mkdir -p $(ECO_COMPOSER)/final $(ECO_COMPOSER)/flow
	for kind in odb gds v sdc spef png; do \
	  cp $(BUILD)/hamal_composer/final/final.$$kind $(ECO_COMPOSER)/final/ || exit 1; \
	done
	cp -r $(BUILD)/hamal_composer/flow/abstract $(ECO_COMPOSER)/flow/
	CARRY_ODB=$(CURDIR)/$(BUILD)/hamal_composer/final/final.odb CARRY_DEF=$(CURDIR)/$@ \
	  $(LAYOUT_PNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/scripts/carry_database.tcl > $(ECO_COMPOSER)/carry.log 2>&1

# The top keeps its database, netlist and parasitics; only the lanes' GDS in
# the merge is new.
hamal_sfm_eco-final: $(ECO_TOP)/final/final.gds

# The revision's top views, written as the base top's are, with the
# revision's partition views loaded.
hamal_sfm_eco-abstract: $(ECO_TOP)/flow/abstract/hamal_sfm_fast.lib

eco_top_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/hamal_sfm/config.mk WORK_HOME=$(CURDIR)/$(ECO_TOP)/flow \
  PARTITION_BUILD_hamal_lane=$(CURDIR)/$(ECO_LANE) PARTITION_BUILD_hamal_composer=$(CURDIR)/$(ECO_COMPOSER)

$(ECO_TOP)/flow/abstract/hamal_sfm_fast.lib: $(ECO_TOP)/final/final.gds
	mkdir -p $(ECO_TOP)/flow/abstract
	for corner in slow typical fast; do \
	  libs="$$($(eco_top_flow) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p')"; \
	  ABSTRACT_LIBS="$$libs" ABSTRACT_CORNER=$$corner \
	  ABSTRACT_SUPPLY_SEGMENT="$$($(eco_top_flow) print-ABSTRACT_SUPPLY_SEGMENT | sed -n 's/^ABSTRACT_SUPPLY_SEGMENT: //p')" \
	  PDN_PIN_LAYER="$$($(eco_top_flow) print-PDN_PIN_LAYER | sed -n 's/^PDN_PIN_LAYER: //p')" \
	  ABSTRACT_ODB=$(CURDIR)/$(ECO_TOP)/final/final.odb \
	  ABSTRACT_SPEF=$(CURDIR)/$(ECO_TOP)/final/final.spef \
	  ABSTRACT_SDC=$(call layout_sdc,hamal_sfm) \
	  ABSTRACT_DIR=$(CURDIR)/$(ECO_TOP)/flow/abstract \
	  SDC_HELPERS=/opt/signoff/sdc.tcl PLATFORM_DIR=$(LAYOUT_PLATFORM) \
	    $(LAYOUT_PNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/scripts/write_abstract.tcl \
	    > $(ECO_TOP)/flow/abstract/$$corner.log 2>&1 || exit 1; \
	done

$(ECO_TOP)/final/final.gds: $(ECO_LANE)/final/final.gds $(ECO_LANE)/flow/abstract/hamal_lane_fast.lib \
    $(ECO_COMPOSER)/final/final.def $(BUILD)/hamal_sfm/final/final.def
	rm -rf $(ECO_TOP)
	mkdir -p $(ECO_TOP)/final $(ECO_TOP)/flow/results/asap7/hamal_sfm/base $(ECO_TOP)/flow/logs/asap7/hamal_sfm/base
	for kind in odb v sdc spef; do \
	  cp $(BUILD)/hamal_sfm/final/final.$$kind $(ECO_TOP)/final/ || exit 1; \
	done
	cp $(BUILD)/hamal_sfm/final/power_feeds.txt $(ECO_TOP)/final/
	CARRY_ODB=$(CURDIR)/$(BUILD)/hamal_sfm/final/final.odb CARRY_DEF=$(CURDIR)/$(ECO_TOP)/final/final.def \
	  $(LAYOUT_PNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/scripts/carry_database.tcl > $(ECO_TOP)/carry.log 2>&1
	cp $(ECO_TOP)/final/final.def $(ECO_TOP)/flow/results/asap7/hamal_sfm/base/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/hamal_sfm/config.mk WORK_HOME=$(CURDIR)/$(ECO_TOP)/flow \
	  NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=$(LAYOUT_PNR) \
	  PARTITION_BUILD_hamal_lane=$(CURDIR)/$(ECO_LANE) PARTITION_BUILD_hamal_composer=$(CURDIR)/$(ECO_COMPOSER) do-gds
	cp $(ECO_TOP)/flow/results/asap7/hamal_sfm/base/6_final.gds $@
	$(call layout_top_pictures,hamal_sfm_eco)

# HAND-OFF CONSTRAINTS
# The files are written in openroad, the sign-off's own timer, from the
# handed-off netlist, since openroad reads no database that laypnr writes.
# laypnr ranked the registers' clock arrivals a little differently and took
# another register nearest the mean as the reference of the lane's TT ports,
# which put the read-back hold 1.16 ps from sign-off (release 1.2).
HANDOFF_WRITE_PNR ?= openroad
# One session a level, mode and corner, on the routed database and the
# sign-off's parasitics of that corner. The sequential libraries are read
# without the clock gates' condition on SE and ENA, as sign-off reads them, so
# that the gated registers count towards the mean clock arrival in both modes.
handoff_corner_slow = SS
handoff_corner_typical = TT
handoff_corner_fast = FF
handoff_liberty = $(CURDIR)/$(BUILD)/handoff/liberty
handoff_cells = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(firstword $(sort $(wildcard $(LAYOUT_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz))))) \
  $(foreach vt,RVT LVT SLVT,$(handoff_liberty)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(addprefix $(LAYOUT_PLATFORM)/lib/NLDM/,fakeram_256x128.lib fakeram7_64x256.lib fakeram_256x64.lib)
handoff_views = $(if $(filter hamal_sfm,$(1)),$(foreach partition,hamal_lane hamal_composer,$(HANDOFF_VIEWS_$(partition))/$(partition)_$(2).lib))
handoff_logs = $(BUILD)/handoff/logs/$(REVISION)

define handoff_sdc_session
HANDOFF_LIBS="$(call handoff_cells,$(handoff_corner_$(3))) $(call handoff_views,$(1),$(3))" \
HANDOFF_LEVEL=$(1) \
HANDOFF_LEFS="$(call handoff_check_lefs,$(1))" \
HANDOFF_NETLIST=$(HANDOFF)/netlist/$(1).v \
HANDOFF_SPEF=$(HANDOFF_SIGNOFF_$(1))/parasitics/$(handoff_corner_$(3)).spef \
HANDOFF_SDC=$(CONSTRAINTS)/$(1).$(2).sdc \
HANDOFF_OUT=$(HANDOFF)/sdc/$(1).$(2).$(3).sdc \
SDC_HELPERS=/opt/signoff/sdc.tcl \
  $(HANDOFF_WRITE_PNR) -no_splash -exit -no_init -threads $(LAYOUT_THREADS) scripts/handoff_sdc.tcl \
  > $(handoff_logs)/$(1).$(2).$(3).log 2>&1 || { tail -n 20 $(handoff_logs)/$(1).$(2).$(3).log; exit 1; }
if grep -E '$(subst $() ,|,$(SDC_UNMATCHED_MESSAGES))' $(handoff_logs)/$(1).$(2).$(3).log; then \
  echo "$(1) $(2) $(3): a constraint matches nothing"; exit 1; fi

endef

.PHONY: handoff-sdc
handoff-sdc:
	rm -rf $(HANDOFF)/sdc $(handoff_logs) $(handoff_liberty)
	mkdir -p $(HANDOFF)/sdc $(handoff_logs) $(handoff_liberty)
	for library in $(wildcard $(LAYOUT_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*VT_[SFT][SFT]_nldm_220123.lib); do \
	  sed 's/when : "(ENA) + (!ENA \* SE)";//' $$library > $(handoff_liberty)/$$(basename $$library) || exit 1; \
	done
	$(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_sdc_session,$(level),$(mode),$(corner)))))
	ls $(HANDOFF)/sdc
