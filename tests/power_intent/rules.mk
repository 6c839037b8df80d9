# POWER INTENT
# workload has passes, solves, broadcasts and readouts, and ring_rules a
# restart, a hold and compute resets. cases, with resets inside a pass,
# passes them too: POWER_INTENT_RUNS="workload ring_rules cases", 27 s more.
POWER_INTENT_DIR ?= $(BUILD_DIR)/../power_intent
POWER_INTENT_RUNS ?= workload ring_rules
POWER_INTENT_JOBS ?= 4
POWER_INTENT_CHECKER := tests/power_intent/wdrc_power_intent.sv
POWER_INTENT_GATE_MODEL := tests/gate_models/sg13g2_slgcp_1.v
POWER_INTENT_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
POWER_INTENT_BENCH := $(POWER_INTENT_DIR)/obj/bench
POWER_INTENT_LOGS := $(POWER_INTENT_RUNS:%=$(POWER_INTENT_DIR)/%.log)

# FUNCTIONAL selects the SRAM models' plain behavioural view, as for the
# power runs. Only the checker's assertions are wanted, but --assert turns
# on any in the bench too, which has none.
POWER_INTENT_VERILATOR := TMPDIR=/tmp verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	-Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module dijon_wdrc_tb \
	--x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -j $(POWER_INTENT_JOBS) \
	-MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=' -Itb -o bench

.PHONY: power-intent

$(POWER_INTENT_BENCH): $(call src,$(RTL_FILES) tb/dijon_wdrc_tb.sv $(POWER_INTENT_CHECKER) $(POWER_INTENT_GATE_MODEL))
	rm -rf $(POWER_INTENT_DIR)/obj
	mkdir -p $(POWER_INTENT_DIR)
	$(POWER_INTENT_VERILATOR) --Mdir $(POWER_INTENT_DIR)/obj $(POWER_INTENT_SRAM_MODELS) $(POWER_INTENT_GATE_MODEL) \
		$(RTL_FILES) tb/dijon_wdrc_tb.sv $(POWER_INTENT_CHECKER) > $(POWER_INTENT_DIR)/build.log 2>&1 \
		|| { tail -n 20 $(POWER_INTENT_DIR)/build.log; echo "POWER INTENT FAIL: the bench with the checker does not build"; \
		exit 1; }

# A run passes when it exits cleanly with BENCH PASS, no failure or error
# line, and both checks counted. Its log keeps the name .part until then, so
# a failed run is repeated next time. The error limit lets a run go on past
# a failed check, so that every check that fails reports its first failure.
$(POWER_INTENT_DIR)/%.log: $(POWER_INTENT_BENCH) $(call src,$(wildcard tests/cases/*/*.hex))
	rm -f $@
	status=0; $< +verilator+seed+1 +verilator+error+limit+100 +test=$* +period_ns=8.333 > $@.part 2>&1 \
		|| status=$$?; \
	if grep -q '%Error' $@.part; then \
		grep -e '%Error' -e '^POWER INTENT FAILURES' $@.part | head -n 20; \
		echo "POWER INTENT FAIL: run $*: $$(grep -m1 '%Error' $@.part)"; exit 1; \
	fi; \
	if [ $$status -ne 0 ]; then \
		tail -n 20 $@.part; echo "POWER INTENT FAIL: run $* ended with status $$status"; exit 1; \
	fi; \
	if grep -q 'BENCH FAIL' $@.part || ! grep -qx 'BENCH PASS' $@.part; then \
		grep 'BENCH FAIL' $@.part | head -n 10; echo "POWER INTENT FAIL: run $* does not pass the bench"; exit 1; \
	fi; \
	for check in gate_closed operands_held; do \
		grep -q "^POWER INTENT COUNT $$check [1-9]" $@.part \
			|| { echo "POWER INTENT FAIL: run $*: the $$check check was never exercised"; exit 1; }; \
	done
	mv $@.part $@

power-intent: $(POWER_INTENT_LOGS)
	@test -n "$(strip $(POWER_INTENT_RUNS))" || { echo "POWER INTENT FAIL: no run chosen"; exit 1; }
	@for log in $^; do \
		sed -n "s|^POWER INTENT COUNT |$$(basename $$log .log): |p" $$log; \
		sed -n "s|^- Verilator: cpu \([0-9.]*\) s.*|$$(basename $$log .log): cpu \1 s|p" $$log; \
	done
	@echo "POWER INTENT PASS"
