LEVELS := hamal_lane hamal_composer hamal_sfm
PARTITIONS := hamal_lane hamal_composer
MAIN_PARTITION := hamal_lane
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_CHECKS ?= lock,design,bench,mutants,coverage

include tools/tools.mk
include tools/layout.mk
include tools/checks.mk
include tools/checks_signoff.mk

.PHONY: test model-test bench-check ci-flow early-check floorplan-check cases synth equivalence place \
  signoff signoff-levels own-checks handoff clean

# CONTINUOUS INTEGRATION
test: model-test bench-check ci-flow early-check

model-test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/gen_cases.py

bench-check:
	@for level in $(LEVELS); do \
	  echo "== $$level: $(CI_CHECKS)"; \
	  $(SIGNOFF) run signoff/$$level.toml --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/$$level.ci || exit 1; \
	done

ci-flow: $(MAIN_PARTITION)-placed-def floorplan-check equivalence-$(MAIN_PARTITION) xcheck chain-assertion

floorplan-check: $(MAIN_PARTITION)-placed-def
	$(PYTHON) scripts/check_floorplan.py --def build/$(MAIN_PARTITION)/flow/placed.def \
	  --lef $(LAYOUT_LEFS) $(wildcard $(CURDIR)/build/*/flow/abstract/*.lef) \
	  --plan build/$(MAIN_PARTITION)/flow/floorplan --config flow/$(MAIN_PARTITION)/config.mk \
	  --top-layer $$(sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/$(MAIN_PARTITION)/config.mk)

# The composer and the top are judged on their synthesized netlists. The top
# then has no views of its partitions, so paths into them wait for sign-off.
early-check: $(MAIN_PARTITION)-placed-def synth-hamal_composer synth-hamal_sfm
	$(SIGNOFF) run signoff/$(MAIN_PARTITION).toml --early build/$(MAIN_PARTITION)/flow/placed.def --out build/signoff/$(MAIN_PARTITION).early
	$(SIGNOFF) run signoff/hamal_composer.toml --early build/hamal_composer/synth/synth.v --out build/signoff/hamal_composer.early
	$(SIGNOFF) run signoff/hamal_sfm.toml --early build/hamal_sfm/synth/synth.v -D views=no-views --out build/signoff/hamal_sfm.early

# BUILD
synth: $(addprefix synth-,$(LEVELS))

equivalence: $(addprefix equivalence-,$(LEVELS))

place: $(addsuffix -detail-place,$(LEVELS))

# SIGN-OFF
# Every level from a clean build to GDS, the partitions first, then one whole
# sign-off run at a time, then the project's own checks. A failure of one
# level does not stop the others, and the target fails at the end.
# The own checks run even where a level fails its sign-off.
signoff:
	$(MAKE) $(addsuffix -abstract,$(PARTITIONS))
	$(MAKE) hamal_sfm-final
	@status=0; \
	$(MAKE) signoff-levels || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-levels:
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) || status=1; \
	done; \
	exit $$status

own-checks:
	@status=0; \
	for target in flat-timing scan-shift check-targets xcheck; do \
	  $(MAKE) $$target || status=1; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# Every level's routed views, gathered for chip integration by revision.
REVISION ?= base
HANDOFF = build/handoff/$(REVISION)

handoff: $(addsuffix -abstract,$(LEVELS))
	rm -rf $(HANDOFF)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc)
	for level in $(LEVELS); do \
	  cp build/$$level/final/final.gds $(HANDOFF)/gds/$$level.gds && \
	  cp build/$$level/flow/abstract/$$level.lef $(HANDOFF)/lef/ && \
	  cp build/$$level/flow/abstract/$$level\_*.lib $(HANDOFF)/lib/ && \
	  cp build/$$level/final/final.v $(HANDOFF)/netlist/$$level.v && \
	  cp build/$$level/final/final.spef $(HANDOFF)/spef/$$level.spef && \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/sdc/ || exit 1; \
	done

clean:
	rm -rf build/*
