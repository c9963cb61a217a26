# TOOLS
GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck
PYTHON ?= python3

TOOL_THREADS ?= 4
SIM_SEED ?= 1

# Simulation: $(SIM) -f FILES.f --top TOP [model.c]
SIM = $(POPPY) sim --seed $(SIM_SEED)

# Place and route: OpenROAD-flow-scripts runs on this executable.
PNR_EXE := $(shell command -v $(LAYPNR))

# LEVELS
LEVELS := hamal_lane hamal_composer hamal_sfm

COMMON_RTL := rtl/common/hamal_pkg.sv $(filter-out rtl/common/hamal_pkg.sv,$(sort $(wildcard rtl/common/hamal_*.sv)))
RTL_hamal_lane = $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
RTL_hamal_composer = $(COMMON_RTL) $(sort $(wildcard rtl/composer/*.sv))
RTL_hamal_sfm = $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv rtl/composer/*.sv rtl/top/*.sv))

# The delimiter revision's lane is synthesized from the patched copy.
TOP_hamal_lane_eco := hamal_lane
RTL_hamal_lane_eco = $(addprefix build/eco/src/,$(RTL_hamal_lane))
level_top = $(or $(TOP_$(1)),$(1))
# spare flops that the delimiter change took, with the registers they stand for
EQ_REGISTER_MAP_hamal_lane_eco = $(BUILD)/hamal_lane_eco/final/registers.txt

build/eco/src/rtl/%: build/eco/src/applied ;

# The top keeps the partitions as hardened blocks.
BLACKBOXES_hamal_sfm := hamal_lane hamal_composer

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS := $(addprefix $(ASAP7_LIB)/,fakeram_256x128.lib fakeram7_64x256.lib fakeram_256x64.lib)
CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(firstword $(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))

# SYNTHESIS AND EQUIVALENCE
# Synthesis: $(BUILD)/LEVEL/synth/ holds synth.v, the stages for eqcheck, the
# reports, synth.log and the copy of the RTL that both synthesis and the
# equivalence reference read, so that an edit between the two runs is no
# difference.
# Equivalence: eqcheck refuses links and inputs in its own folder, so it runs
# in the physical $(BUILD)/LEVEL/eqcheck/ with its inputs in in/. EQ_NETLIST
# names another netlist of the level, and EQ_STITCHED=1 takes the scan outputs
# off both sides for a netlist with stitched chains.
EQ_STITCHED ?= 0

# Macros of a derivative's RTL (NAME=VALUE), given to synthesis, the
# equivalence reference and the simulator. They join a netlist's inputs only
# where there are any, so that the default build keeps its records.
RTL_DEFINES ?=
SYNTH_INPUT_DEFINES = $(if $(strip $(RTL_DEFINES)),echo "defines $(strip $(RTL_DEFINES))";)

define level_rules
# A netlist whose inputs have the same content as at its last run is kept,
# with a new date, so that a fresh checkout does not redo the layout.
$(BUILD)/$(1)/synth/synth.v: tools/synth.tcl $(CONSTRAINTS)/$(call level_top,$(1)).func.sdc $$(RTL_$(1))
	if [ -f $$@ ] && { sha256sum $$^; $(SYNTH_INPUT_DEFINES) } | cmp -s - $$@.inputs; then touch $$@; exit 0; fi; \
	rm -rf $$(@D)/stages $$(@D)/rtl $$@ $$@.inputs
	mkdir -p $$(@D)
	cp --parents $$(RTL_$(1)) $$(@D)
	printf '%s\n' $$(addprefix $$(@D)/,$$(RTL_$(1))) > $$(@D)/files.f
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_DEFINES="$(RTL_DEFINES)" $(GATESYN) tools/synth.tcl $(call level_top,$(1)) $$(@D) $$(@D)/files.f $(CONSTRAINTS)/$(call level_top,$(1)).func.sdc $$(BLACKBOXES_$(1)) > $$(@D)/synth.log 2>&1 \
	  || { tail -n 30 $$(@D)/synth.log; exit 1; }
	grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $$(@D)/synth.log
	cat $$(@D)/synth_vt.txt
	{ sha256sum $$^; $(SYNTH_INPUT_DEFINES) } > $$@.inputs

synth-$(1): $(BUILD)/$(1)/synth/synth.v

EQ_NETLIST_$(1) ?= $(BUILD)/$(1)/synth/synth.v

$(BUILD)/$(1)/eqcheck/eqcheck.ok: $$(EQ_NETLIST_$(1)) $(BUILD)/$(1)/synth/synth.v tools/eqcheck/job.py
	rm -rf $(BUILD)/$(1)/eqcheck
	mkdir -p $(BUILD)/$(1)/eqcheck/in
	$(GATESYN) ref --top $(call level_top,$(1)) $$(addprefix --blackbox ,$$(BLACKBOXES_$(1))) $$(addprefix --lib ,$$(CELL_LIBS) $$(SRAM_LIBS)) \
	  $$(addprefix -D,$$(RTL_DEFINES)) $$(if $$(filter 1,$$(EQ_STITCHED)),--remove-port scan_out) \
	  --findings $(BUILD)/$(1)/eqcheck/in/ref.findings -o $(BUILD)/$(1)/eqcheck/in/ref.v $$$$(cat $(BUILD)/$(1)/synth/files.f) > $(BUILD)/$(1)/eqcheck/ref.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/eqcheck/ref.log; exit 1; }
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/eqcheck/in/stages
	$(PYTHON) tools/eqcheck/job.py --top $(call level_top,$(1)) --work $(BUILD)/$(1)/eqcheck --netlist $$(EQ_NETLIST_$(1)) \
	  --clock core_clk --clock ring_clk --threads $(TOOL_THREADS) \
	  $$(if $$(filter 1,$$(EQ_STITCHED)),--drop-output scan_out) $$(addprefix --liberty ,$$(CELL_LIBS) $$(SRAM_LIBS))
	cd -P $(BUILD)/$(1)/eqcheck && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	  tail -n 3 eqcheck.out; echo "eqcheck exit $$$$status"; test $$$$status -eq 0
	touch $$@

eqcheck-$(1): $(BUILD)/$(1)/eqcheck/eqcheck.ok

# The routed netlist against the synthesized one. Against the RTL the proof
# stays undecided once the clock tree has copied the clock gates (base and
# delimiter lanes alike), so the routed netlist is proved against synthesis,
# and synthesis against the RTL above.
EQ_ROUTED_$(1) ?= $(BUILD)/$(1)/final/final.v

$(BUILD)/$(1)/eqcheck-routed/eqcheck.ok: $$(EQ_ROUTED_$(1)) $$(EQ_REGISTER_MAP_$(1)) $(BUILD)/$(1)/synth/synth.v tools/eqcheck/job.py
	rm -rf $(BUILD)/$(1)/eqcheck-routed
	mkdir -p $(BUILD)/$(1)/eqcheck-routed/in
	$(GATESYN) ref --top $(call level_top,$(1)) $$(addprefix --blackbox ,$$(BLACKBOXES_$(1))) $$(addprefix --lib ,$$(CELL_LIBS) $$(SRAM_LIBS)) \
	  $$(addprefix -D,$$(RTL_DEFINES)) --remove-port scan_out \
	  --findings $(BUILD)/$(1)/eqcheck-routed/in/ref.findings -o $(BUILD)/$(1)/eqcheck-routed/in/ref.v $$$$(cat $(BUILD)/$(1)/synth/files.f) > $(BUILD)/$(1)/eqcheck-routed/ref.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/eqcheck-routed/ref.log; exit 1; }
	mkdir -p $(BUILD)/$(1)/eqcheck-routed/in/stages
	$(PYTHON) tools/eqcheck/job.py --top $(call level_top,$(1)) --work $(BUILD)/$(1)/eqcheck-routed --netlist $$(EQ_ROUTED_$(1)) \
	  --golden-netlist $(BUILD)/$(1)/synth/synth.v --clock core_clk --clock ring_clk --threads $(TOOL_THREADS) \
	  $$(addprefix --register-map ,$$(EQ_REGISTER_MAP_$(1))) \
	  --drop-output scan_out $$(addprefix --liberty ,$$(CELL_LIBS) $$(SRAM_LIBS))
	cd -P $(BUILD)/$(1)/eqcheck-routed && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	  tail -n 3 eqcheck.out; echo "eqcheck exit $$$$status"; test $$$$status -eq 0
	touch $$@

eqcheck-routed-$(1): $(BUILD)/$(1)/eqcheck-routed/eqcheck.ok

equivalence-$(1): eqcheck-$(1)

.PHONY: synth-$(1) eqcheck-$(1) eqcheck-routed-$(1) equivalence-$(1)
endef

$(foreach level,$(LEVELS) hamal_lane_eco,$(eval $(call level_rules,$(level))))
