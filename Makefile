LEVELS := hamal_lane hamal_composer hamal_sfm
PARTITIONS := hamal_lane hamal_composer
MAIN_PARTITION := hamal_lane
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_CHECKS ?= lock,design,bench,mutants,coverage

# SPEED GRADE
# GRADE=g1150 builds the 1.15 GHz grade in its own folders, from its own
# constraints, and signs it off with the configurations named LEVEL-g1150.
# Without it, make builds and signs off the 1.06 GHz grade.
GRADE ?=
GRADE_PERIOD_g1150 = 869

# DERIVATIVES
# PART=w6 builds the six-walker derivative in its own folders, from the
# 1.06 GHz constraints and its own floorplan settings (flow/LEVEL/w6.mk), and
# signs it off with the configurations named LEVEL-w6. Its lanes take their
# walker count from the one RTL macro below.
PART ?=
PART_WALKERS_w6 = 6
ifneq ($(and $(GRADE),$(PART)),)
$(error a build takes GRADE or PART, not both)
endif
VARIANT = $(or $(GRADE),$(PART))
RTL_DEFINES = $(if $(PART),HAMAL_LANE_WALKERS=$(PART_WALKERS_$(PART)))

BUILD = build$(if $(VARIANT),/$(VARIANT))
CONSTRAINTS = constraints$(if $(GRADE),/$(GRADE))
VARIANT_SUFFIX = $(if $(VARIANT),-$(VARIANT))
export HAMAL_BUILD = $(BUILD)
export HAMAL_CONSTRAINTS = $(CONSTRAINTS)
export HAMAL_GRADE = $(GRADE)
export HAMAL_PART = $(PART)

include tools/tools.mk
include tools/layout.mk
include tools/checks.mk
include tools/checks_signoff.mk

.PHONY: test model-test bench-check eco-bench-check ci-flow early-check floorplan-check cases synth equivalence place \
  signoff signoff-levels own-checks eco-signoff-levels handoff handoff-revision clean

# CONTINUOUS INTEGRATION
test: model-test grade-check part-check bench-check part-bench-check eco-bench-check ci-flow early-check

model-test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/gen_cases.py

bench-check:
	@for level in $(LEVELS); do \
	  echo "== $$level: $(CI_CHECKS)"; \
	  $(SIGNOFF) run signoff/$$level.toml --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/$$level.ci || exit 1; \
	done

# The delimiter revision's lane on its patched copy: lock, design and bench.
ECO_CI_CHECKS ?= lock,design,bench

eco-bench-check: eco-sources
	$(SIGNOFF) run signoff/hamal_lane_eco.toml --only $(ECO_CI_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/hamal_lane_eco.ci
	cd $(ECO_SOURCES) && $(PYTHON) -m pytest -q tests

ci-flow: $(MAIN_PARTITION)-placed-def floorplan-check equivalence-$(MAIN_PARTITION) xcheck chain-assertion

floorplan-check: $(MAIN_PARTITION)-placed-def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/$(MAIN_PARTITION)/flow/placed.def \
	  --lef $(LAYOUT_LEFS) $(wildcard $(CURDIR)/$(BUILD)/*/flow/abstract/*.lef) \
	  --plan $(BUILD)/$(MAIN_PARTITION)/flow/floorplan \
	  --config flow/$(MAIN_PARTITION)/config.mk $(wildcard flow/$(MAIN_PARTITION)/$(VARIANT).mk) \
	  --limits signoff/$(MAIN_PARTITION).limits.toml

# The composer and the top are judged on their synthesized netlists. The top
# then has no views of its partitions, so paths into them wait for sign-off.
early-check: $(MAIN_PARTITION)-placed-def synth-hamal_composer synth-hamal_sfm
	$(SIGNOFF) run signoff/$(MAIN_PARTITION)$(VARIANT_SUFFIX).toml --early $(BUILD)/$(MAIN_PARTITION)/flow/placed.def --out build/signoff/$(MAIN_PARTITION)$(VARIANT_SUFFIX).early
	$(SIGNOFF) run signoff/hamal_composer$(VARIANT_SUFFIX).toml --early $(BUILD)/hamal_composer/synth/synth.v --out build/signoff/hamal_composer$(VARIANT_SUFFIX).early
	$(SIGNOFF) run signoff/hamal_sfm$(VARIANT_SUFFIX).toml --early $(BUILD)/hamal_sfm/synth/synth.v -D views=no-views --out build/signoff/hamal_sfm$(VARIANT_SUFFIX).early

# BUILD
synth: $(addprefix synth-,$(LEVELS))

equivalence: $(addprefix equivalence-,$(LEVELS))

place: $(addsuffix -detail-place,$(LEVELS))

# SIGN-OFF
# Every level of both revisions from a clean build to GDS, the partitions
# first, then one whole sign-off run at a time, then the project's own
# checks. The delimiter revision's lane is the ECO on the base lane's routed
# database, and its top is the base top with the new lane views. A failure of
# one level does not stop the others, and the target fails at the end. The
# own checks run even where a level fails its sign-off.
ECO_LEVELS_SIGNOFF = hamal_lane_eco hamal_composer_eco hamal_sfm_eco
# --release for a release run; --record for the first run of a level
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

signoff:
	$(MAKE) $(addsuffix -abstract,$(PARTITIONS))
	$(MAKE) hamal_sfm-final
	$(MAKE) eco-sources synth-hamal_lane_eco hamal_sfm_eco-final
	$(MAKE) eco-levels
	@status=0; \
	$(MAKE) signoff-levels || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-signoff-levels || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status

signoff-levels:
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level$(VARIANT_SUFFIX).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	exit $$status

eco-signoff-levels:
	@status=0; \
	for level in $(ECO_LEVELS_SIGNOFF); do \
	  $(SIGNOFF) run signoff/$$level$(VARIANT_SUFFIX).toml -j $(SIGNOFF_CORES) $(ECO_SIGNOFF_FLAGS) || status=1; \
	done; \
	exit $$status

own-checks:
	@status=0; \
	for target in flat-timing scan-shift check-targets xcheck; do \
	  $(MAKE) $$target || status=1; \
	done; \
	for level in $(LEVELS); do \
	  $(MAKE) sram-pins SRAM_LEVEL=$$level || status=1; \
	done; \
	exit $$status

# SHARED MASKS
# The delimiter revision changes metal only, so its merged top GDS must equal
# the base's on every layer below M1.
.PHONY: shared-masks
shared-masks:
	mkdir -p $(CHECKS_DIR)
	$(LAYOUT_PYTHON) scripts/check_shared_masks.py $(BUILD)/hamal_sfm/final/final.gds $(BUILD)/hamal_sfm_eco/final/final.gds \
	  --threads 4 --report $(CHECKS_DIR)/shared_masks.rpt

# LAYOUTS AGAINST A RELEASE
# The final DEF (SHA-256) and GDS (SHA-256 with the stream dates zeroed) of
# every level, against a release's list. runs/release-1.2.sums and
# runs/release-1.5.sums were written with this target's digests from the
# release 1.2 and 1.5 builds, and runs/release-1.3.sums from the release 1.3
# build of the g1150 grade. The 1.06 GHz levels compare with release 1.5.
SUMS_LEVELS = $(LEVELS) $(ECO_LEVELS_SIGNOFF)
SUMS_REFERENCE ?= $(if $(filter g1150,$(GRADE)),runs/release-1.3.sums,runs/release-1.5.sums)

.PHONY: layout-sums
layout-sums:
	mkdir -p $(CHECKS_DIR)
	for level in $(SUMS_LEVELS); do \
	  echo "$$(sha256sum < $(BUILD)/$$level/final/final.def | cut -d' ' -f1) $$level def" || exit 1; \
	  echo "$$($(PYTHON) scripts/gds_digest.py $(BUILD)/$$level/final/final.gds | cut -d' ' -f1) $$level gds" || exit 1; \
	done > $(CHECKS_DIR)/layout.sums
	grep -v '^#' $(SUMS_REFERENCE) | diff - $(CHECKS_DIR)/layout.sums
	@echo "PASS all $(words $(SUMS_LEVELS)) levels equal $(SUMS_REFERENCE)"

# GRADE FILES
# A grade's constraints, sign-off configurations and design descriptions are
# written from the 1.06 GHz files. grade-check fails when one is out of date.
GRADES = g1150

.PHONY: grade-sdc grade-configs grade-check
grade-sdc:
	$(foreach grade,$(GRADES),$(PYTHON) scripts/grade_sdc.py --grade $(grade) --period $(GRADE_PERIOD_$(grade)) &&) true

grade-configs:
	$(foreach grade,$(GRADES),$(PYTHON) scripts/grade_configs.py --grade $(grade) --period $(GRADE_PERIOD_$(grade)) &&) true

grade-check:
	$(foreach grade,$(GRADES),$(PYTHON) scripts/grade_sdc.py --grade $(grade) --period $(GRADE_PERIOD_$(grade)) --check &&) true
	$(foreach grade,$(GRADES),$(PYTHON) scripts/grade_configs.py --grade $(grade) --period $(GRADE_PERIOD_$(grade)) --check &&) true

# DERIVATIVE FILES
# A derivative's sign-off configurations and design descriptions are written
# from the 1.06 GHz files, and the top's feed points from its own layout
# (PART_FEEDS). part-check fails when one is out of date.
PARTS = w6
PART_FEEDS ?=

.PHONY: part-configs part-check part-bench-check
part-configs:
	$(foreach part,$(or $(PART),$(PARTS)),$(PYTHON) scripts/part_configs.py --part $(part) $(addprefix --feeds ,$(PART_FEEDS)) &&) true

part-check:
	$(foreach part,$(PARTS),$(PYTHON) scripts/part_configs.py --part $(part) --check &&) true

# The derivative's lane and top on its own cases: lock, design and bench.
PART_CI_LEVELS = hamal_lane hamal_sfm
PART_CI_CHECKS ?= lock,design,bench

part-bench-check:
	@for part in $(PARTS); do \
	  for level in $(PART_CI_LEVELS); do \
	    echo "== $$level-$$part: $(PART_CI_CHECKS)"; \
	    $(SIGNOFF) run signoff/$$level-$$part.toml --only $(PART_CI_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/$$level-$$part.ci || exit 1; \
	  done; \
	done

# DELIMITER REVISION
# The revision's RTL, model, testbench and cases are the base ones with the
# patches in eco/ applied, in name order, to a copy. The copy is made again
# whenever a base file or a patch changes.
ECO_SOURCES = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES = $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*')

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/applied: $(ECO_PATCHES) $(ECO_BASE_FILES)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model tests $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	if grep -q '^+++ b/model/gen_cases.py' $(ECO_PATCHES) /dev/null; then \
	  cd $(ECO_SOURCES) && $(PYTHON) model/gen_cases.py \
	    $(foreach part,$(PARTS),&& $(PYTHON) model/gen_cases.py --walkers $(PART_WALKERS_$(part)) --out tests/cases-$(part)); \
	fi
	touch $@

# HAND-OFF VIEWS
# Every level's routed views, gathered for chip integration by revision. Each
# level is read from the folders below, which a later revision sets to its own
# (HANDOFF_FINAL_hamal_lane=$(BUILD)/hamal_lane_eco/final, say). The constraints are
# written from the sign-off's parasitics, one file a mode and corner, and then
# read back against that sign-off run.
REVISION ?= base
HANDOFF = $(BUILD)/handoff/$(REVISION)
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_PREREQUISITES ?= $(addsuffix -abstract,$(LEVELS))

# The delimiter revision takes its lane and its top from the ECO's folders
# and its sign-off runs from the revision's configurations.
ifeq ($(REVISION),delimiter)
HANDOFF_FINAL_hamal_lane = $(BUILD)/hamal_lane_eco/final
HANDOFF_VIEWS_hamal_lane = $(BUILD)/hamal_lane_eco/flow/abstract
HANDOFF_FINAL_hamal_sfm = $(BUILD)/hamal_sfm_eco/final
HANDOFF_FINAL_hamal_composer = $(BUILD)/hamal_composer_eco/final
HANDOFF_VIEWS_hamal_composer = $(BUILD)/hamal_composer_eco/flow/abstract
HANDOFF_VIEWS_hamal_sfm = $(BUILD)/hamal_sfm_eco/flow/abstract
HANDOFF_SIGNOFF_hamal_lane = build/signoff/hamal_lane_eco$(VARIANT_SUFFIX)
HANDOFF_SIGNOFF_hamal_composer = build/signoff/hamal_composer_eco$(VARIANT_SUFFIX)
HANDOFF_SIGNOFF_hamal_sfm = build/signoff/hamal_sfm_eco$(VARIANT_SUFFIX)
HANDOFF_PREREQUISITES = hamal_sfm_eco-abstract
endif

define handoff_folders
HANDOFF_FINAL_$(1) ?= $(BUILD)/$(1)/final
HANDOFF_DB_$(1) ?= $$(HANDOFF_FINAL_$(1))/final.odb
HANDOFF_SPEF_$(1) ?= $$(HANDOFF_FINAL_$(1))/final.spef
HANDOFF_VIEWS_$(1) ?= $(BUILD)/$(1)/flow/abstract
HANDOFF_SIGNOFF_$(1) ?= build/signoff/$(1)$(VARIANT_SUFFIX)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_folders,$(level))))

define handoff_level
cp $(HANDOFF_FINAL_$(1))/final.gds $(HANDOFF)/gds/$(1).gds
cp $(HANDOFF_VIEWS_$(1))/$(1).lef $(HANDOFF)/lef/
cp $(addprefix $(HANDOFF_VIEWS_$(1))/$(1)_,$(addsuffix .lib,$(HANDOFF_CORNERS))) $(HANDOFF)/lib/
cp $(HANDOFF_FINAL_$(1))/final.v $(HANDOFF)/netlist/$(1).v
$(foreach corner,SS TT FF,cp $(HANDOFF_SIGNOFF_$(1))/parasitics/$(corner).spef $(HANDOFF)/spef/$(1).$(corner).spef
)
endef

# Both revisions, each in $(BUILD)/handoff/REVISION, with the records and, for
# the delimiter revision, the ECO script, its patches and the new chain lengths.
handoff:
	$(MAKE) handoff-revision REVISION=base
	$(MAKE) handoff-revision REVISION=delimiter

handoff-revision: $(HANDOFF_PREREQUISITES)
	rm -rf $(HANDOFF)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc records)
	$(foreach level,$(LEVELS),$(call handoff_level,$(level)))
	cp doc/handoff.rst doc/integration.rst doc/interface.rst $(HANDOFF)/
	cp runs/*.rst runs/signoff.csv $(HANDOFF)/records/
	$(if $(filter delimiter,$(REVISION)),mkdir -p $(HANDOFF)/eco && cp eco/* $(BUILD)/hamal_lane_eco/final/chains.txt $(BUILD)/hamal_lane_eco/final/summary.txt $(HANDOFF)/eco/)
	$(MAKE) handoff-sdc
	$(MAKE) check-handoff-sdc

clean:
	rm -rf build/*
