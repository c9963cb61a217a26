# CHECKS BESIDE SIGN-OFF
CHECKS_DIR ?= $(BUILD)/checks
CHECKS_PNR ?= laypnr
CHECKS_SIM ?= poppy
CHECKS_PYTHON ?= python3
CHECKS_THREADS ?= 4
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECKS_LEVELS = hamal_lane hamal_composer hamal_sfm

.PHONY: flat-timing scan-shift check-targets

# FLAT TIMING
# The top's final netlist is linked with the partitions' netlists and
# parasitics. FLAT_LEVEL=hamal_lane or hamal_composer times a partition alone,
# and FLAT_BUILD names another folder of LEVEL/final/ results. The parasitics
# are the sign-off runs' in FLAT_SIGNOFF, each level's folder named with
# FLAT_SIGNOFF_SUFFIX (_eco for the delimiter revision, and the grade's suffix
# after it).
FLAT_LEVEL ?= hamal_sfm
FLAT_BUILD ?= $(BUILD)
FLAT_SIGNOFF ?= build/signoff
FLAT_SIGNOFF_SUFFIX ?= $(VARIANT_SUFFIX)
# Top ports that the netlist leaves unconnected (the two spare ingress_tuser
# bits) stand in the sign-off extraction's port list, which the timer reports
# as a name it cannot find. Only these names may be reported so.
FLAT_OPEN_PORTS = ingress_tuser[54] ingress_tuser[55]
# a script of one's own in each session, in place of the boundary figures
FLAT_EXTRA ?=
# The hold budgets hold only while the top's tree keeps each partition's
# reference within these many ps of the other's at FF (plan, hold budgets):
# the sender's guarantee less the receiver's credit.
FLAT_CORE_SKEW_FLOOR = -25
FLAT_RING_SKEW_FLOOR = -55
FLAT_LANES = u_lane0 u_lane1 u_lane2 u_lane3
FLAT_RING_ORDER = u_lane0 u_lane1 u_lane2 u_lane3 u_composer
FLAT_DIR = $(CHECKS_DIR)/flat_timing/$(FLAT_LEVEL)
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
flat_partitions = $(if $(filter hamal_sfm,$(FLAT_LEVEL)),hamal_lane hamal_composer)
flat_lefs = $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(addprefix $(CHECKS_PLATFORM)/lef/,fakeram_256x128.lef fakeram7_64x256.lef fakeram_256x64.lef)
flat_srams = $(addprefix $(CHECKS_PLATFORM)/lib/NLDM/,fakeram_256x128.lib fakeram7_64x256.lib fakeram_256x64.lib)
flat_cells = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(firstword $(sort $(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz)))))
flat_sequential = $(foreach vt,RVT LVT SLVT,$(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# With SE or ENA held at 1 (scan_en in shift mode), the timer passes no clock
# edge through the ICG cells' conditional arc and leaves the gated flops
# untimed. The run therefore reads copies of the sequential libraries in which
# that arc has no condition.
flat-timing:
	test -n "$(SDC_UNMATCHED_MESSAGES)"
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)/liberty
	for library in $(call flat_sequential,SS) $(call flat_sequential,FF); do \
	  test -f $$library || exit 1; \
	  sed 's/when : "(ENA) + (!ENA \* SE)";//' $$library > $(FLAT_DIR)/liberty/$$(basename $$library) || exit 1; \
	done
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    case $$corner in \
	      SS) libraries="$(call flat_cells,SS) $(addprefix $(FLAT_DIR)/liberty/,$(notdir $(call flat_sequential,SS))) $(flat_srams)";; \
	      FF) libraries="$(call flat_cells,FF) $(addprefix $(FLAT_DIR)/liberty/,$(notdir $(call flat_sequential,FF))) $(flat_srams)";; \
	    esac; \
	    extra=$(FLAT_EXTRA); \
	    if [ -z "$$extra" ] && [ $(FLAT_LEVEL) = hamal_sfm ] && [ $$mode = func ] && [ $$corner = FF ]; then \
	      extra=scripts/boundary_budgets.tcl; \
	    fi; \
	    FLAT_EXTRA=$$extra BOUNDARY_OUT=$(FLAT_DIR)/boundary.pins.txt \
	    BOUNDARY_CLOCKS=$(FLAT_DIR)/boundary.clocks.txt BOUNDARY_SKEW=$(FLAT_DIR)/boundary.skew.txt \
	    FLAT_LEVEL=$(FLAT_LEVEL) FLAT_PARTITIONS="$(flat_partitions)" FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_BUILD=$(FLAT_BUILD) FLAT_SIGNOFF=$(FLAT_SIGNOFF) FLAT_SIGNOFF_SUFFIX=$(FLAT_SIGNOFF_SUFFIX) \
	    FLAT_SDC_DIR=$(CONSTRAINTS) FLAT_LEFS="$(flat_lefs)" FLAT_LIBS="$$libraries" \
	    FLAT_REPORT=$(FLAT_DIR)/$$mode.$$corner.rpt \
	      timeout 1800 $(CHECKS_PNR) -no_splash -no_init -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl \
	      > $(FLAT_DIR)/$$mode.$$corner.log 2>&1 || status=1; \
	    for message in $(SDC_UNMATCHED_MESSAGES); do \
	      if grep "$$message" $(FLAT_DIR)/$$mode.$$corner.log \
	          | grep -v -F $(foreach port,$(FLAT_OPEN_PORTS),-e "pin '$(port)' not found") | grep -q .; then \
	        echo "FAIL $$message in the log: a name that matches nothing" >> $(FLAT_DIR)/$$mode.$$corner.rpt; status=1; \
	      fi; \
	    done; \
	    grep -q '^PASS' $(FLAT_DIR)/$$mode.$$corner.rpt || status=1; \
	  done; \
	done; \
	if [ $(FLAT_LEVEL) = hamal_sfm ]; then \
	  $(CHECKS_PYTHON) scripts/check_boundary_skew.py $(FLAT_DIR)/boundary.skew.txt \
	    --lanes $(FLAT_LANES) --composer u_composer --ring-order $(FLAT_RING_ORDER) \
	    --core-floor $(FLAT_CORE_SKEW_FLOOR) --ring-floor $(FLAT_RING_SKEW_FLOOR) \
	    --report $(FLAT_DIR)/skew.rpt > /dev/null || status=1; \
	fi; \
	for report in $(FLAT_DIR)/*.rpt; do \
	  echo "== $$(basename $$report .rpt)"; \
	  grep -E '^(setup|hold|parasitics|exceptions|pass|PASS|FAIL)' $$report; \
	done > $(CHECKS_DIR)/flat_timing.$(FLAT_LEVEL).rpt; \
	cat $(CHECKS_DIR)/flat_timing.$(FLAT_LEVEL).rpt; \
	exit $$status

# SCAN SHIFT
# SCAN_BUILD names another folder of LEVEL/final/final.v netlists, such as a
# copy with a broken chain.
SCAN_BUILD ?= $(BUILD)
SCAN_LEVELS ?= $(CHECKS_LEVELS)
SCAN_SEED ?= 1
# LEVEL=FILE: exact chain lengths of a level after an ECO
SCAN_LENGTHS ?=
SCAN_DIR = $(CHECKS_DIR)/scan_shift
# dff.v declares the DFFHQN models a second time.
scan_models = $(filter-out %/dff.v,$(sort $(wildcard $(CHECKS_PLATFORM)/verilog/stdcell/*.v)))
scan_srams = $(sort $(wildcard tb/models/fakeram*.v))

# The kit ships RVT models only. A cell's function does not depend on its
# threshold, so a copy of each netlist names the RVT model for LVT and SLVT cells.
scan-shift:
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	test -n "$(scan_models)"
	status=0; \
	for level in $(SCAN_LEVELS); do \
	  mkdir -p $(SCAN_DIR)/$$level; \
	  case $$level in hamal_sfm) parts="hamal_lane hamal_composer hamal_sfm";; *) parts=$$level;; esac; \
	  netlists=""; \
	  for part in $$parts; do \
	    sed 's/_ASAP7_75t_\(L\|SL\) /_ASAP7_75t_R /' $(SCAN_BUILD)/$$part/final/final.v > $(SCAN_DIR)/$$level/$$part.v 2>/dev/null \
	      && netlists="$$netlists $(SCAN_DIR)/$$level/$$part.v"; \
	  done; \
	  if ! chains=$$($(CHECKS_PYTHON) tests/scan/chains.py --level $$level --build $(SCAN_BUILD) --count 2>&1); then \
	    echo "FAIL $$level: $$chains" | tee $(SCAN_DIR)/$$level.rpt; status=1; continue; \
	  fi; \
	  printf '%s\n' -nospecify +define+SCAN_TOP=$$level +define+SCAN_CHAINS=$$chains \
	    $(scan_models) $(scan_srams) $$netlists tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/$$level/files.f; \
	  timeout 1800 $(CHECKS_SIM) sim -f $(SCAN_DIR)/$$level/files.f --top scan_shift_tb --seed $(SCAN_SEED) \
	    --threads $(CHECKS_THREADS) > $(SCAN_DIR)/$$level/sim.log 2>&1 || status=1; \
	  $(CHECKS_PYTHON) tests/scan/chains.py --level $$level --build $(SCAN_BUILD) $(addprefix --lengths ,$(SCAN_LENGTHS)) \
	    --log $(SCAN_DIR)/$$level/sim.log --report $(SCAN_DIR)/$$level.rpt || status=1; \
	done; \
	exit $$status

# TARGETS
# TARGETS_BUILD and TARGETS_SIGNOFF name other folders of layouts and sign-off
# reports, such as copies that miss a target.
TARGETS_BUILD ?= $(BUILD)
TARGETS_SIGNOFF ?= build/signoff
TARGETS_FLAT ?= $(CHECKS_DIR)/flat_timing/hamal_sfm
targets_lefs = $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(addprefix $(CHECKS_PLATFORM)/lef/,fakeram_256x128.lef fakeram7_64x256.lef fakeram_256x64.lef) \
  $(foreach level,hamal_lane hamal_composer,$(BUILD)/$(level)/flow/abstract/$(level).lef)

check-targets:
	mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) scripts/check_targets.py --build $(TARGETS_BUILD) --signoff $(TARGETS_SIGNOFF) --flat $(TARGETS_FLAT) \
	  $(if $(GRADE),--grade $(GRADE) --period $(GRADE_PERIOD_$(GRADE))) $(if $(PART),--part $(PART)) \
	  --lef $(targets_lefs) --report $(CHECKS_DIR)/targets.rpt

# DELIMITER REVISION
# The revision's levels are gathered as links in one folder, so that the flat
# timing and scan checks read them as they read the base. The composer's
# results are the base ones, carried into the revision.
ECO_LEVELS = $(BUILD)/eco/levels
LOOP_RESERVE = 60
loop_libs = $(call flat_cells,SS) $(call flat_sequential,SS) $(flat_srams)

.PHONY: eco-levels walker-loop frozen-grid eco-own-checks

eco-levels:
	rm -rf $(ECO_LEVELS)
	mkdir -p $(addprefix $(ECO_LEVELS)/,hamal_lane hamal_composer hamal_sfm)
	ln -s ../../../hamal_lane_eco/final $(ECO_LEVELS)/hamal_lane/final
	ln -s ../../../hamal_composer_eco/final $(ECO_LEVELS)/hamal_composer/final
	ln -s ../../../hamal_sfm_eco/final $(ECO_LEVELS)/hamal_sfm/final
	ln -s ../../../hamal_lane_eco/flow $(ECO_LEVELS)/hamal_lane/flow
	ln -s ../../../hamal_composer/flow $(ECO_LEVELS)/hamal_composer/flow
	ln -s ../../../hamal_sfm/flow $(ECO_LEVELS)/hamal_sfm/flow

walker-loop:
	mkdir -p $(CHECKS_DIR)
	for role in base changed; do \
	  case $$role in base) build=$(BUILD)/hamal_lane;; changed) build=$(BUILD)/hamal_lane_eco;; esac; \
	  LOOP_ROLE=$$role LOOP_DEF=$$build/final/final.def LOOP_SPEF=$$build/final/final.spef \
	  LOOP_LEFS="$(flat_lefs)" LOOP_LIBS="$(loop_libs)" LOOP_SDC=$(CONSTRAINTS)/hamal_lane.func.sdc \
	  LOOP_RESERVE=$(LOOP_RESERVE) LOOP_REPORT=$(CHECKS_DIR)/walker_loop.rpt SDC_HELPERS=/opt/signoff/sdc.tcl \
	    $(CHECKS_PNR) -no_splash -no_init -threads $(CHECKS_THREADS) -exit scripts/walker_loop.tcl \
	    > $(CHECKS_DIR)/walker_loop.$$role.log 2>&1 || exit 1; \
	done
	cat $(CHECKS_DIR)/walker_loop.rpt
	grep -q '^PASS' $(CHECKS_DIR)/walker_loop.rpt

frozen-grid:
	mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) scripts/check_frozen_grid.py --base $(BUILD)/hamal_lane/final/final.def \
	  --changed $(BUILD)/hamal_lane_eco/final/final.def --report $(CHECKS_DIR)/frozen_grid.rpt

# Each runs even where another fails, and the target fails at the end.
eco-own-checks: eco-levels
	@status=0; \
	$(MAKE) flat-timing FLAT_BUILD=$(ECO_LEVELS) FLAT_SIGNOFF_SUFFIX=_eco$(VARIANT_SUFFIX) CHECKS_DIR=$(BUILD)/checks/eco || status=1; \
	$(MAKE) scan-shift SCAN_BUILD=$(ECO_LEVELS) CHECKS_DIR=$(BUILD)/checks/eco \
	  SCAN_LENGTHS=hamal_lane=$(BUILD)/hamal_lane_eco/final/chains.txt || status=1; \
	$(MAKE) xcheck XCHECK_RTL_DIR=build/eco/src/rtl XCHECK_DIR=$(BUILD)/xcheck-eco || status=1; \
	$(MAKE) frozen-grid CHECKS_DIR=$(BUILD)/checks/eco || status=1; \
	$(MAKE) shared-masks || status=1; \
	$(MAKE) walker-loop CHECKS_DIR=$(BUILD)/checks/eco || status=1; \
	$(MAKE) sram-pins SRAM_LEVEL=hamal_lane_eco CHECKS_DIR=$(BUILD)/checks/eco || status=1; \
	$(MAKE) sram-pins SRAM_LEVEL=hamal_sfm SRAM_BUILD=$(ECO_LEVELS) CHECKS_DIR=$(BUILD)/checks/eco || status=1; \
	$(MAKE) eqcheck-hamal_lane_eco || status=1; \
	$(MAKE) eqcheck-routed-hamal_lane_eco || status=1; \
	exit $$status

# HAND-OFF CONSTRAINTS
# Each hand-off SDC is read alone, with the handed-off netlist (and at the top
# the partitions' handed-off views) and the sign-off's parasitics of its
# corner, one session a file. Its worst setup and hold slack must equal that
# sign-off run's within HANDOFF_TOLERANCE ps, and no name may match nothing.
# HANDOFF_SDC_DIR names another folder of SDCs, such as a copy with a line
# removed.
HANDOFF_TOLERANCE ?= 1.0
# laypnr counts an output delay's reference pin from another edge than the
# sign-off's timer: on release 1.1 the composer's outputs (scan_out[0] at SS)
# read 6.7 ps less setup than at sign-off, while openroad read every file
# within 0.72 ps. The read-back therefore runs in openroad.
HANDOFF_CHECK_PNR ?= openroad
HANDOFF_SDC_DIR ?= $(HANDOFF)/sdc
handoff_check_dir = $(CHECKS_DIR)/handoff_sdc/$(REVISION)
handoff_check_lefs = $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(addprefix $(CHECKS_PLATFORM)/lef/,fakeram_256x128.lef fakeram7_64x256.lef fakeram_256x64.lef) \
  $(if $(filter hamal_sfm,$(1)),$(HANDOFF)/lef/hamal_lane.lef $(HANDOFF)/lef/hamal_composer.lef)
handoff_check_views = $(if $(filter hamal_sfm,$(1)),$(HANDOFF)/lib/hamal_lane_$(2).lib $(HANDOFF)/lib/hamal_composer_$(2).lib)

define handoff_check_session
CHECK_LEVEL=$(1) \
CHECK_LEFS="$(call handoff_check_lefs,$(1))" \
CHECK_LIBS="$(call handoff_cells,$(handoff_corner_$(3))) $(call handoff_check_views,$(1),$(3))" \
CHECK_NETLIST=$(HANDOFF)/netlist/$(1).v \
CHECK_SDC=$(HANDOFF_SDC_DIR)/$(1).$(2).$(3).sdc \
CHECK_SPEF=$(HANDOFF_SIGNOFF_$(1))/parasitics/$(handoff_corner_$(3)).spef \
CHECK_FACTS=$(HANDOFF_SIGNOFF_$(1))/timing/$(2)/$(handoff_corner_$(3))/sta.tsv \
CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) \
CHECK_REPORT=$(handoff_check_dir)/$(1).$(2).$(3).rpt \
  timeout 900 $(HANDOFF_CHECK_PNR) -no_splash -no_init -threads $(CHECKS_THREADS) -exit scripts/check_handoff_sdc.tcl \
  > $(handoff_check_dir)/$(1).$(2).$(3).log 2>&1 || status=1; \
for message in $(SDC_UNMATCHED_MESSAGES); do \
  if grep -q "$$message" $(handoff_check_dir)/$(1).$(2).$(3).log; then \
    echo "FAIL $$message in the log: a name that matches nothing" >> $(handoff_check_dir)/$(1).$(2).$(3).rpt; status=1; \
  fi; \
done; \
grep -q '^PASS' $(handoff_check_dir)/$(1).$(2).$(3).rpt || status=1;
endef

.PHONY: check-handoff-sdc
check-handoff-sdc:
	test -n "$(SDC_UNMATCHED_MESSAGES)"
	test -d $(handoff_liberty)
	rm -rf $(handoff_check_dir)
	mkdir -p $(handoff_check_dir)
	status=0; \
	$(foreach level,$(CHECKS_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_check_session,$(level),$(mode),$(corner))))) \
	for report in $(handoff_check_dir)/*.rpt; do \
	  echo "== $$(basename $$report .rpt)"; \
	  grep -E '^(setup|hold|unannotated|PASS|FAIL)' $$report; \
	done > $(CHECKS_DIR)/handoff_sdc.$(REVISION).rpt; \
	cat $(CHECKS_DIR)/handoff_sdc.$(REVISION).rpt; \
	exit $$status

# HOLD CELLS
# The worst hold path through every hold cell of a level, at the slow and the
# fast corner, read like the hand-off check (handed-off netlist, views and SDC,
# sign-off parasitics), and the cells sorted by the path they guard.
HOLD_LEVEL ?= hamal_sfm
HOLD_MODE ?= func
hold_cells_dir = $(CHECKS_DIR)/hold_cells/$(REVISION)

.PHONY: hold-cells
hold-cells:
	test -d $(handoff_liberty)
	rm -rf $(hold_cells_dir)
	mkdir -p $(hold_cells_dir)
	for corner in slow fast; do \
	  case $$corner in \
	    slow) libraries="$(call handoff_cells,SS) $(call handoff_check_views,$(HOLD_LEVEL),slow)"; spef=SS;; \
	    fast) libraries="$(call handoff_cells,FF) $(call handoff_check_views,$(HOLD_LEVEL),fast)"; spef=FF;; \
	  esac; \
	  HOLD_LEVEL=$(HOLD_LEVEL) HOLD_PATTERN='hold*' \
	  HOLD_LEFS="$(call handoff_check_lefs,$(HOLD_LEVEL))" HOLD_LIBS="$$libraries" \
	  HOLD_NETLIST=$(HANDOFF)/netlist/$(HOLD_LEVEL).v \
	  HOLD_SDC=$(HANDOFF)/sdc/$(HOLD_LEVEL).$(HOLD_MODE).$$corner.sdc \
	  HOLD_SPEF=$(HANDOFF_SIGNOFF_$(HOLD_LEVEL))/parasitics/$$spef.spef \
	  HOLD_OUT=$(hold_cells_dir)/$(HOLD_LEVEL).$$corner.tsv \
	    $(CHECKS_PNR) -no_splash -no_init -threads $(CHECKS_THREADS) -exit scripts/hold_cells.tcl \
	    > $(hold_cells_dir)/$(HOLD_LEVEL).$$corner.log 2>&1 || { tail -n 20 $(hold_cells_dir)/$(HOLD_LEVEL).$$corner.log; exit 1; }; \
	done
	$(CHECKS_PYTHON) scripts/hold_cells.py $(hold_cells_dir)/$(HOLD_LEVEL).fast.tsv $(hold_cells_dir)/$(HOLD_LEVEL).slow.tsv \
	  | tee $(hold_cells_dir)/$(HOLD_LEVEL).rpt

# SRAM PINS
# Every signal pin of every SRAM of one level must be reached by its routed
# net, with no router marker within 1 um of its shapes, and the route must
# end at 0 violations. At the top the partitions' pins are checked instead,
# from their abstracts. SRAM_BUILD names another folder of results, and
# SRAM_DEF, SRAM_DRC and SRAM_LOG name single files, such as a copy of a
# report with a marker on a pin.
SRAM_LEVEL ?= hamal_lane
SRAM_BUILD ?= $(BUILD)
SRAM_LEFS ?= $(addprefix $(CHECKS_PLATFORM)/lef/,fakeram_256x128.lef fakeram7_64x256.lef fakeram_256x64.lef)
SRAM_MACROS ?= fakeram_256x128 fakeram7_64x256 fakeram_256x64
ifeq ($(SRAM_LEVEL),hamal_lane_eco)
SRAM_DRC ?= $(SRAM_BUILD)/hamal_lane_eco/final/route_drc.rpt
SRAM_LOG ?= $(SRAM_BUILD)/hamal_lane_eco/eco/eco.log
endif
ifeq ($(SRAM_LEVEL),hamal_sfm)
SRAM_LEFS = $(foreach level,hamal_lane hamal_composer,$(SRAM_BUILD)/$(level)/flow/abstract/$(level).lef)
SRAM_MACROS = hamal_lane hamal_composer
endif
SRAM_DEF ?= $(SRAM_BUILD)/$(SRAM_LEVEL)/final/final.def
SRAM_DRC ?= $(SRAM_BUILD)/$(SRAM_LEVEL)/flow/reports/asap7/$(SRAM_LEVEL)/base/5_route_drc.rpt
SRAM_LOG ?= $(SRAM_BUILD)/$(SRAM_LEVEL)/flow/logs/asap7/$(SRAM_LEVEL)/base/5_2_route.log

.PHONY: sram-pins
sram-pins:
	mkdir -p $(CHECKS_DIR)/sram_pins
	$(CHECKS_PYTHON) scripts/check_sram_pins.py --level $(SRAM_LEVEL) --def $(SRAM_DEF) --drc $(SRAM_DRC) --log $(SRAM_LOG) \
	  --lef $(SRAM_LEFS) --macros $(SRAM_MACROS) --report $(CHECKS_DIR)/sram_pins/$(SRAM_LEVEL).rpt
