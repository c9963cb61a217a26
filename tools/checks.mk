# FOUR-STATE RESET CHECK
POPPY ?= poppy
XCHECK_SEED ?= $(or $(SIM_SEED),1)
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_RTL_DIR ?= rtl
XCHECK_BENCH := tests/xcheck/hamal_sfm_xcheck_tb.sv
XCHECK_ICG_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

xcheck_rtl = $(XCHECK_RTL_DIR)/common/hamal_pkg.sv \
  $(filter-out %/hamal_pkg.sv,$(sort $(wildcard $(XCHECK_RTL_DIR)/common/*.sv))) \
  $(sort $(wildcard $(XCHECK_RTL_DIR)/lane/*.sv)) \
  $(sort $(wildcard $(XCHECK_RTL_DIR)/composer/*.sv)) \
  $(sort $(wildcard $(XCHECK_RTL_DIR)/top/*.sv))

.PHONY: xcheck

# No -initreg or --x-initial is given, so every register starts unknown.
xcheck:
	rm -rf $(XCHECK_DIR)/run
	mkdir -p $(XCHECK_DIR)/run
	test -f $(XCHECK_ICG_MODEL)
	printf '%s\n' $(addprefix +define+,$(RTL_DEFINES)) $(xcheck_rtl) $(sort $(wildcard tb/models/fakeram*.v)) -nospecify -v $(XCHECK_ICG_MODEL) $(XCHECK_BENCH) \
	  > $(XCHECK_DIR)/run/files.f
	$(POPPY) sim -f $(XCHECK_DIR)/run/files.f --top hamal_sfm_xcheck_tb --seed $(XCHECK_SEED) --threads 4 \
	  > $(XCHECK_DIR)/run/sim.log 2>&1; status=$$?; \
	  grep -E '^XCHECK|rror' $(XCHECK_DIR)/run/sim.log | head -n 40; \
	  echo "simulator exit $$status"; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/run/sim.log

# CHAIN ASSERTION
# The unit bench stores two pending tags of one flow. With double_hit=0 they
# start apart and the run must pass. With double_hit=1 both are found by one
# chain search, and the run must fail on the chain_single assertion, once.
CHAIN_DIR ?= $(BUILD)/chain_assertion
chain_files = rtl/common/hamal_clock_gate.sv rtl/composer/hamal_composer_first.sv rtl/composer/hamal_composer_tags.sv \
  -nospecify -v $(XCHECK_ICG_MODEL) tests/tags/chain_single_tb.sv

.PHONY: chain-assertion

chain-assertion:
	rm -rf $(CHAIN_DIR)
	mkdir -p $(CHAIN_DIR)
	test -f $(XCHECK_ICG_MODEL)
	printf '%s\n' $(chain_files) > $(CHAIN_DIR)/files.f
	status=0; \
	for hit in 0 1; do \
	  $(POPPY) sim -f $(CHAIN_DIR)/files.f --top chain_single_tb --seed 1 --threads 1 +double_hit=$$hit \
	    > $(CHAIN_DIR)/double_hit_$$hit.log 2>&1; echo "double_hit=$$hit: simulator exit $$?" >> $(CHAIN_DIR)/exits.txt; \
	done; \
	failures_0=$$(grep -c 'ProcAssertFail' $(CHAIN_DIR)/double_hit_0.log); \
	failures_1=$$(grep -c 'Scope: chain_single_tb.dut.chain_single' $(CHAIN_DIR)/double_hit_1.log); \
	cat $(CHAIN_DIR)/exits.txt; \
	grep -q '^TAGS done, double_hit 0' $(CHAIN_DIR)/double_hit_0.log || { echo "FAIL the single-hit run did not finish"; status=1; }; \
	grep -q 'double_hit=0: simulator exit 0' $(CHAIN_DIR)/exits.txt || { echo "FAIL the single-hit run failed"; status=1; }; \
	test $$failures_0 -eq 0 || { echo "FAIL the assertion fired without a double hit"; status=1; }; \
	grep -q 'double_hit=1: simulator exit 1' $(CHAIN_DIR)/exits.txt || { echo "FAIL the double-hit run did not fail"; status=1; }; \
	test $$failures_1 -eq 1 || { echo "FAIL chain_single fired $$failures_1 times on one double hit"; status=1; }; \
	grep -B1 'Scope: chain_single_tb.dut.chain_single' $(CHAIN_DIR)/double_hit_1.log; \
	test $$status -eq 0 && echo "PASS chain_single quiet before reset and on a single hit, fired once on a double hit"; \
	exit $$status
