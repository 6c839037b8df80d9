PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3
THREADS ?= 4
BUILD_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILE ?= constraints/flow.sdc
SIGNOFF_STAGE ?= final
SIGNOFF_DB := $(BUILD_DIR)/$(SIGNOFF_STAGE).odb

export PDK_ROOT THREADS RTL_FILES SDC_FILE
export OUT_DIR := $(BUILD_DIR)
export FLOW_DIR := flow
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit

# SOURCE STAMPS
# A stage is redone when the content of a source changes, not its date, so
# a new checkout over an old build folder redoes only what it changed. Each
# source has a checksum file that is written again only when the sum moves.
HASH_DIR ?= $(BUILD_DIR)/sources
src = $(addprefix $(HASH_DIR)/,$(addsuffix .md5,$(1)))

$(HASH_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
.NOTINTERMEDIATE: $(HASH_DIR)/%.md5
FORCE:

.PHONY: all synth floorplan pdn place report check picture early clean \
	check-bad tree cts global_route route eco report-cts report-global-route \
	model-check model-report cases generated-check function ci ci-flow ci-function

all: place

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb
report: $(BUILD_DIR)/place_func.rpt $(BUILD_DIR)/place_shift.rpt
picture: $(BUILD_DIR)/place.png
tree: $(BUILD_DIR)/tree.odb
cts: $(BUILD_DIR)/cts.odb
global_route: $(BUILD_DIR)/global_route.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/final.odb
report-cts: $(BUILD_DIR)/cts_func.rpt $(BUILD_DIR)/cts_shift.rpt
report-global-route: $(BUILD_DIR)/global_route_func.rpt $(BUILD_DIR)/global_route_shift.rpt

$(BUILD_DIR):
	mkdir -p $@

$(BUILD_DIR)/synth.v: $(call src,$(RTL_FILES) flow/synth.tcl flow/abc.script) | $(BUILD_DIR)
	yosys -q -l $(BUILD_DIR)/synth.log -c flow/synth.tcl

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(call src,flow/floorplan.tcl flow/kit.tcl)
	$(OPENROAD) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb $(call src,flow/pdn.tcl)
	$(OPENROAD) -log $(BUILD_DIR)/pdn.log flow/pdn.tcl

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/pdn.odb $(call src,flow/place.tcl flow/kit.tcl flow/parasitics.tcl) \
		$(call src,flow/scan_chains.tcl flow/netlist_walk.tcl $(SDC_FILE) constraints/dijon_wdrc.sdc)
	$(OPENROAD) -log $(BUILD_DIR)/place.log flow/place.tcl

$(BUILD_DIR)/place_%.rpt: $(BUILD_DIR)/place.odb $(call src,flow/report.tcl constraints/%.sdc constraints/dijon_wdrc.sdc)
	REPORT_DB=$< REPORT_SDC=constraints/$*.sdc REPORT_FILE=$@ $(OPENROAD) -log $(BUILD_DIR)/place_$*.log flow/report.tcl

$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.odb $(call src,flow/picture.py)
	$(PYTHON_EXE) flow/picture.py $(BUILD_DIR)/place.def $@

$(BUILD_DIR)/%_routed.png: $(BUILD_DIR)/%.def $(call src,flow/picture.py)
	$(PYTHON_EXE) flow/picture.py $< $@ 1000 650

$(BUILD_DIR)/tree.odb: $(BUILD_DIR)/place.odb $(call src,flow/tree.tcl flow/clock_balance.tcl flow/kit.tcl flow/parasitics.tcl) \
		$(call src,$(SDC_FILE) constraints/dijon_wdrc.sdc)
	$(OPENROAD) -log $(BUILD_DIR)/tree.log flow/tree.tcl

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/tree.odb $(call src,flow/cts.tcl flow/hold_fix.tcl flow/hold_chain.tcl flow/kit.tcl flow/parasitics.tcl) \
		$(call src,$(SDC_FILE) constraints/dijon_wdrc.sdc)
	$(OPENROAD) -log $(BUILD_DIR)/cts.log flow/cts.tcl

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/cts.odb $(call src,flow/global_route.tcl flow/hold_fix.tcl flow/hold_chain.tcl flow/kit.tcl flow/parasitics.tcl) \
		$(call src,$(SDC_FILE) constraints/dijon_wdrc.sdc)
	$(OPENROAD) -log $(BUILD_DIR)/global_route.log flow/global_route.tcl

$(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef &: $(BUILD_DIR)/global_route.odb $(call src,flow/route.tcl flow/kit.tcl)
	$(OPENROAD) -log $(BUILD_DIR)/route.log flow/route.tcl

# ECO
# Two rounds on the routed block, each on the extraction of its input: the
# first mends what route.spef shows, and the second what the first one's
# new buffers and wires show once they are routed and extracted. Hold is
# listed in each mode, and clock slew at the typical corner.
ECO_HOLD_MARGIN ?= 0.03
ECO_CLOCK_SLEW_TYP ?= 0.135
ECO_INPUTS := route eco1

# The slow corner takes the extracted capacitance at its maximum and the fast
# one at its minimum, 12% either side of nominal, as the sign-off corners of
# this kit do ('signoff help timing': slow with max RC, fast with min RC).
RC_SCALE_slow := 1.12
RC_SCALE_fast := 0.88

define corner_spef
$(ECO_INPUTS:%=$(BUILD_DIR)/%_$(1).spef): $(BUILD_DIR)/%_$(1).spef: $(BUILD_DIR)/%.spef
	sed '0,/^\*C_UNIT 1 PF$$$$/s//*C_UNIT $(RC_SCALE_$(1)) PF/' $$< >$$@.tmp
	grep -q -x '\*C_UNIT $(RC_SCALE_$(1)) PF' $$@.tmp
	mv $$@.tmp $$@
endef
$(eval $(call corner_spef,slow))
$(eval $(call corner_spef,fast))

define mode_holds
$(ECO_INPUTS:%=$(BUILD_DIR)/%_holds_$(1).txt): $(BUILD_DIR)/%_holds_$(1).txt: $(BUILD_DIR)/%.odb \
		$(BUILD_DIR)/%_slow.spef $(BUILD_DIR)/%_fast.spef $(call src,flow/eco_holds.tcl flow/kit.tcl) \
		$(call src,constraints/$(1).sdc constraints/dijon_wdrc.sdc)
	ECO_IN=$$* ECO_SDC=constraints/$(1).sdc ECO_HOLDS=$$@ HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		$(OPENROAD) -log $(BUILD_DIR)/$$*_holds_$(1).log flow/eco_holds.tcl
endef
$(eval $(call mode_holds,func))
$(eval $(call mode_holds,shift))

$(ECO_INPUTS:%=$(BUILD_DIR)/%_clock_nets.txt): $(BUILD_DIR)/%_clock_nets.txt: $(BUILD_DIR)/%.odb $(BUILD_DIR)/%.spef \
		$(call src,flow/eco_clock.tcl flow/kit_corner.tcl constraints/func.sdc constraints/dijon_wdrc.sdc)
	VIEWS_DB=$< ECO_SDC=constraints/func.sdc ECO_CLOCK_NETS=$@ CLOCK_SLEW_TYP=$(ECO_CLOCK_SLEW_TYP) \
		$(OPENROAD) -log $(BUILD_DIR)/$*_clock.log flow/eco_clock.tcl

ECO_SCRIPTS := $(call src,flow/eco.tcl flow/eco_size.tcl flow/edge.tcl flow/spef_drop.py flow/clock_slew.tcl \
	flow/hold_chain.tcl flow/parasitics.tcl flow/kit.tcl $(SDC_FILE) constraints/dijon_wdrc.sdc)
eco_inputs = $(addprefix $(BUILD_DIR)/$(1), .odb _slow.spef _fast.spef _holds_func.txt _holds_shift.txt _clock_nets.txt)
eco_round = ECO_IN=$(1) ECO_OUT=$(2) HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_HOLDS="$(BUILD_DIR)/$(1)_holds_func.txt $(BUILD_DIR)/$(1)_holds_shift.txt" \
	ECO_CLOCK_NETS=$(BUILD_DIR)/$(1)_clock_nets.txt $(OPENROAD) -log $(BUILD_DIR)/$(2).log flow/eco.tcl

$(BUILD_DIR)/eco1.odb $(BUILD_DIR)/eco1.def $(BUILD_DIR)/eco1.spef &: $(call eco_inputs,route) $(ECO_SCRIPTS)
	$(call eco_round,route,eco1)

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.spef &: $(call eco_inputs,eco1) $(ECO_SCRIPTS)
	$(call eco_round,eco1,final)

$(BUILD_DIR)/cts_%.rpt: $(BUILD_DIR)/cts.odb $(call src,flow/report_corners.tcl constraints/%.sdc constraints/dijon_wdrc.sdc)
	REPORT_DB=$< REPORT_SDC=constraints/$*.sdc REPORT_FILE=$@ $(OPENROAD) -log $(BUILD_DIR)/cts_$*.log flow/report_corners.tcl

$(BUILD_DIR)/global_route_%.rpt: $(BUILD_DIR)/global_route.odb $(call src,flow/report_corners.tcl constraints/%.sdc) \
		$(call src,constraints/dijon_wdrc.sdc)
	REPORT_DB=$< REPORT_SDC=constraints/$*.sdc REPORT_FILE=$@ REPORT_SPEF=$(BUILD_DIR)/global_route_CORNER.spef \
		$(OPENROAD) -log $(BUILD_DIR)/global_route_$*.log flow/report_corners.tcl

check: $(BUILD_DIR)/place.odb $(call src,flow/check_floorplan.tcl flow/netlist_walk.tcl)
	CHECK_DB=$< $(OPENROAD) flow/check_floorplan.tcl

# The floorplan check on a copy of the placed block with the west stack 1.44 um
# apart and bank32_1 moved toward the rows east of it: both must fail.
check-bad: $(BUILD_DIR)/place.odb $(call src,flow/check_floorplan.tcl tests/floorplan_check/damage.tcl)
	CHECK_DB=$< DAMAGED_DB=$(BUILD_DIR)/damaged_place.odb $(OPENROAD) tests/floorplan_check/damage.tcl
	! CHECK_DB=$(BUILD_DIR)/damaged_place.odb $(OPENROAD) flow/check_floorplan.tcl > $(BUILD_DIR)/check_bad.log 2>&1
	grep -q '^FAIL stack/west: bank64_0 stands 1.44 um above bank64_2' $(BUILD_DIR)/check_bad.log
	grep -q '^FAIL side/.*1.*u_bank32.*: [1-9][0-9]* rows' $(BUILD_DIR)/check_bad.log
	grep -q '^FAIL outline: ' $(BUILD_DIR)/check_bad.log
	@echo "PASS check-bad: the damaged floorplan fails the stack gap, the macro side and the outline"
	rm -f $(BUILD_DIR)/damaged_place.odb

early: $(BUILD_DIR)/place.odb
	signoff run signoff/dijon_wdrc.toml --early $<

clean:
	rm -rf $(BUILD_DIR)

# MODEL AND VECTORS
# The vectors and the model report are committed with their generator, so
# CI regenerates them and fails on any difference.
model-check:
	python3 -m model.check

model-report:
	python3 -m model.report

cases:
	python3 -m model.gen_cases

generated-check:
	python3 -m model.gen_cases
	python3 -m model.report
	git diff --exit-code -- tests/cases doc/model_report.rst
	test -z "$$(git status --porcelain -- tests/cases doc/model_report.rst)"

# FUNCTION
function:
	signoff run signoff/dijon_wdrc.toml --only lock,design,bench,coverage,mutants --out build/signoff-function

# CI
# The function checks read the vectors, so they follow their regeneration.
ci-function:
	$(MAKE) model-check
	$(MAKE) generated-check
	$(MAKE) function
	$(MAKE) reset-xcheck
	$(MAKE) power-intent

ci-flow: $(BUILD_DIR)/place.odb ir-sources-check
	CHECK_DB=$< $(OPENROAD) flow/check_floorplan.tcl
	$(MAKE) --no-print-directory check-bad
	GATED_DB=$< GATED_SHARE_MIN=90 $(OPENROAD) flow/gated_share.tcl
	signoff run signoff/dijon_wdrc.toml --early $<

ci: ci-function ci-flow

# FEED POINTS
# The static drop is judged with the block fed where the chip's TopMetal2
# straps cross its supply pins. The list is committed in
# signoff/ir_sources.toml; ir-sources-check fails when the grid has moved.
.PHONY: ir-sources ir-sources-check
ir-sources: $(BUILD_DIR)/pdn.odb $(call src,flow/ir_sources.tcl)
	IR_DB=$< IR_OUT=signoff/ir_sources.toml $(OPENROAD) flow/ir_sources.tcl

ir-sources-check: $(BUILD_DIR)/pdn.odb $(call src,flow/ir_sources.tcl)
	IR_DB=$< IR_OUT=$(BUILD_DIR)/ir_sources.toml $(OPENROAD) flow/ir_sources.tcl
	cmp $(BUILD_DIR)/ir_sources.toml signoff/ir_sources.toml

# RESET AND GATING CHECKS
RESET_XCHECK_DIR ?= build/reset_xcheck
KIT_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
	sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
GATED_DB ?= $(BUILD_DIR)/place.odb
GATED_SHARE_MIN ?= 90

.PHONY: reset-xcheck gated-share

# FUNCTIONAL selects the SRAM models' plain behavioural view. Icarus answers
# each edge path with ifnone in the kit's cell file with a "sorry", so those
# lines are kept out of the printed compiler messages.
reset-xcheck: tests/reset_xcheck/dijon_wdrc_xcheck.v $(RTL_FILES)
	mkdir -p $(RESET_XCHECK_DIR)
	iverilog -g2005 -DFUNCTIONAL -s dijon_wdrc_xcheck -o $(RESET_XCHECK_DIR)/xcheck.vvp $^ $(KIT_MODELS) \
		2> $(RESET_XCHECK_DIR)/compile.log || { cat $(RESET_XCHECK_DIR)/compile.log; exit 1; }
	grep -v 'sorry: ifnone' $(RESET_XCHECK_DIR)/compile.log || true
	vvp -n -l $(RESET_XCHECK_DIR)/xcheck.log $(RESET_XCHECK_DIR)/xcheck.vvp
	grep -q '^PASS reset_xcheck' $(RESET_XCHECK_DIR)/xcheck.log

gated-share: $(GATED_DB) $(call src,flow/gated_share.tcl flow/kit.tcl)
	GATED_DB=$< GATED_SHARE_MIN=$(GATED_SHARE_MIN) $(OPENROAD) flow/gated_share.tcl

# HAND-OFF
VIEWS_DIR ?= build/views
VIEWS_SDC ?= constraints/func.sdc
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/, \
	RM_IHPSG13_1P_512x64_c2_bm_bist.gds RM_IHPSG13_1P_512x32_c2_bm_bist.gds)
SESSION_VIEWS := $(addprefix $(VIEWS_DIR)/dijon_wdrc, .lef .v _power.v .spef _slow.spef _fast.spef .sdc)

.PHONY: gds views

gds: $(BUILD_DIR)/$(SIGNOFF_STAGE).gds
views: $(SESSION_VIEWS) $(VIEWS_DIR)/dijon_wdrc_slow.lib $(VIEWS_DIR)/dijon_wdrc_fast.lib $(VIEWS_DIR)/dijon_wdrc.v.gz

$(BUILD_DIR)/%.gds: $(BUILD_DIR)/%.def $(call src,flow/gds.py) $(KIT_GDS)
	$(PYTHON_EXE) flow/gds.py $< $@ $(KIT_GDS)

$(BUILD_DIR)/route.def: $(BUILD_DIR)/route.odb
	printf 'read_db %s\nwrite_def %s\n' $< $@ | $(OPENROAD) -log $(BUILD_DIR)/route_def.log /dev/stdin

$(VIEWS_DIR):
	mkdir -p $@

$(SESSION_VIEWS) &: $(SIGNOFF_DB) $(call src,flow/views.tcl flow/kit.tcl $(VIEWS_SDC) constraints/dijon_wdrc.sdc) \
		| $(VIEWS_DIR)
	VIEWS_DB=$< VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC) $(OPENROAD) -log $(VIEWS_DIR)/views.log flow/views.tcl

# Each corner's timing model comes from a session of its own.
$(VIEWS_DIR)/dijon_wdrc_%.lib: $(VIEWS_DIR)/dijon_wdrc_%.spef $(SIGNOFF_DB) $(call src,flow/views.tcl) \
		$(call src,flow/kit_corner.tcl $(VIEWS_SDC) constraints/dijon_wdrc.sdc)
	KIT_CORNER=$* VIEWS_DB=$(SIGNOFF_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC) \
		$(OPENROAD) -log $(VIEWS_DIR)/dijon_wdrc_$*_lib.log flow/views.tcl

# The committed copy of the netlist is compressed. Without a name or a date
# in its header the file is the same at every rebuild.
$(VIEWS_DIR)/dijon_wdrc.v.gz: $(VIEWS_DIR)/dijon_wdrc.v
	gzip -n -9 -c $< > $@

# RELEASE
# One folder with every view of the final database and their SHA-256 sums.
RELEASE_DIR ?= build/release
RELEASE_VIEWS := $(addprefix $(VIEWS_DIR)/dijon_wdrc, .lef .v _power.v _slow.lib _fast.lib .spef _slow.spef _fast.spef .sdc)

.PHONY: release

release: $(BUILD_DIR)/$(SIGNOFF_STAGE).gds $(RELEASE_VIEWS)
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	cp $< $(RELEASE_DIR)/dijon_wdrc.gds
	cp $(RELEASE_VIEWS) $(RELEASE_DIR)/
	git rev-parse HEAD > $(RELEASE_DIR)/commit.txt
	git status --porcelain --untracked-files=no >> $(RELEASE_DIR)/commit.txt
	cd $(RELEASE_DIR) && sha256sum commit.txt dijon_wdrc.gds $(notdir $(RELEASE_VIEWS)) > MANIFEST.sha256
	cat $(RELEASE_DIR)/MANIFEST.sha256

# GATE-LEVEL MODELS
# Functional models of every cell of the standard-cell Liberty for
# Verilator and Icarus, with the clock gates written by hand. The SRAMs use
# the kit's own models with FUNCTIONAL defined.
GATE_MODELS_DIR ?= build/gate_models
GATE_MODELS := $(GATE_MODELS_DIR)/sg13g2_stdcell.v
GATE_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
GATE_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: gate-models gate-models-check scan-flush scan-flush-bad

gate-models: $(GATE_MODELS)

# The latch of each clock gate is intended, so its warning is not shown.
$(GATE_MODELS): $(call src,flow/gate_models.tcl tests/gate_models/sg13g2_lgcp_1.v tests/gate_models/sg13g2_slgcp_1.v)
	mkdir -p $(GATE_MODELS_DIR)
	GATE_MODELS_DIR=$(GATE_MODELS_DIR) yosys -q -w 'Latch inferred for signal' -l $(GATE_MODELS_DIR)/gate_models.log \
		-c flow/gate_models.tcl

gate-models-check: $(GATE_MODELS) $(call src,tests/gate_models/check_models.py)
	$(PYTHON_EXE) tests/gate_models/check_models.py --models $(GATE_MODELS) --liberty $(GATE_LIBERTY) \
		--kit $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog --work $(GATE_MODELS_DIR)/check

# SCAN SHIFT SIMULATION
# The flush checks the database as it stands. It never asks the flow rules
# to rebuild it, so it may run beside a flow run, and it writes the netlist
# afresh each time, which takes seconds.
SCAN_DB ?= $(SIGNOFF_DB)
SCAN_DIR ?= build/scan_flush
SCAN_REPORT ?= $(BUILD_DIR)/scan_chains.rpt
SCAN_SIMULATOR ?= verilator
SCAN_DAMAGE ?= swap
SCAN_NETLIST := $(SCAN_DIR)/dijon_wdrc.v
SCAN_FLUSH := $(PYTHON_EXE) tests/scan_flush/scan_flush.py --report $(SCAN_REPORT) --simulator $(SCAN_SIMULATOR) \
	--threads $(THREADS) --models $(GATE_MODELS) $(GATE_SRAM_MODELS)

.PHONY: scan-netlist

scan-netlist:
	test -f $(SCAN_DB) || { echo "FAIL scan_flush: cannot run: $(SCAN_DB) does not exist"; exit 1; }
	mkdir -p $(SCAN_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_NETLIST) $(OPENROAD) -log $(SCAN_DIR)/write_netlist.log \
		tests/scan_flush/write_netlist.tcl

scan-flush: scan-netlist $(GATE_MODELS)
	rm -f $(SCAN_DIR)/good/scan_flush.log
	$(SCAN_FLUSH) --netlist $(SCAN_NETLIST) --work $(SCAN_DIR)/good
	grep -q '^PASS scan_flush' $(SCAN_DIR)/good/scan_flush.log

# The damaged copy must fail in simulation on the chains it damaged, with
# exit code 1. Exit code 2 means that the flush could not run, which proves
# nothing.
scan-flush-bad: scan-netlist $(GATE_MODELS)
	rm -f $(SCAN_DIR)/bad_$(SCAN_DAMAGE)/scan_flush.log
	$(PYTHON_EXE) tests/scan_flush/damage.py --mode $(SCAN_DAMAGE) --netlist $(SCAN_NETLIST) \
		--out $(SCAN_DIR)/damaged_$(SCAN_DAMAGE).v --models $(GATE_MODELS) $(GATE_SRAM_MODELS)
	$(SCAN_FLUSH) --netlist $(SCAN_DIR)/damaged_$(SCAN_DAMAGE).v --work $(SCAN_DIR)/bad_$(SCAN_DAMAGE); \
		test $$? -eq 1
	grep -q '^FAIL scan_flush: [0-9]* of 8 chains' $(SCAN_DIR)/bad_$(SCAN_DAMAGE)/scan_flush.log
	for chain in $$(cat $(SCAN_DIR)/damaged_$(SCAN_DAMAGE).v.chains); do \
		grep -q "^FAIL chain $$chain: .* run: " $(SCAN_DIR)/bad_$(SCAN_DAMAGE)/scan_flush.log || \
			{ echo "chain $$chain was damaged but the simulation did not fail it"; exit 1; }; \
	done
	@echo "PASS scan_flush_bad: the damaged copy ($(SCAN_DAMAGE)) fails as it should"

# POWER
# Standard-cell power at full, half and idle load, from the activity of the
# bench's runs on the layout's netlist. The RTL runs give each window, which
# the netlist runs must print again.

POWER_DB ?= $(SIGNOFF_DB)
POWER_SPEF ?= $(VIEWS_DIR)/dijon_wdrc.spef
POWER_DIR ?= build/power
POWER_SDC ?= constraints/func.sdc
POWER_IDLE_MAX_PCT ?= 15
POWER_HALF_MAX_PCT ?= 60
POWER_ANNOTATED_MIN_PCT ?= 95
POWER_JOBS ?= 4

POWER_RUNS := workload half_load idle
POWER_WINDOW_workload := traffic
POWER_WINDOW_half_load := traffic
POWER_WINDOW_idle := idle
POWER_MODELS := $(POWER_DIR)/models/sg13g2_stdcell.v
POWER_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
POWER_VERILATOR := TMPDIR=/tmp verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --exe --prefix Vbench \
	--top-module dijon_wdrc_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
	--output-split-cfuncs 1000 -Itb
POWER_MAKE := make -s -f Vbench.mk -j $(POWER_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
POWER_RUN_ARGS := +verilator+seed+1 +period_ns=8.333
POWER_ENV = THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_DIR=flow POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) \
	POWER_SDC=$(POWER_SDC) POWER_SCOPE=dijon_wdrc_tb/dut POWER_IDLE_MAX_PCT=$(POWER_IDLE_MAX_PCT) \
	POWER_HALF_MAX_PCT=$(POWER_HALF_MAX_PCT) POWER_ANNOTATED_MIN_PCT=$(POWER_ANNOTATED_MIN_PCT)
POWER_FILES = POWER_FULL_SAIF=$(POWER_DIR)/workload.saif POWER_HALF_SAIF=$(POWER_DIR)/half_load.saif \
	POWER_IDLE_SAIF=$(POWER_DIR)/idle.saif

.PHONY: power power-check-fails

power: $(addprefix $(POWER_DIR)/, $(addsuffix .saif, $(POWER_RUNS))) $(call src,flow/power.tcl) $(POWER_SPEF)
	$(POWER_ENV) $(POWER_FILES) POWER_REPORT=$(POWER_DIR)/power.rpt \
		$(OPENROAD) -log $(POWER_DIR)/power.log flow/power.tcl

# CELL MODELS
$(POWER_MODELS): $(call src,flow/gate_models.tcl $(wildcard tests/gate_models/*.v))
	mkdir -p $(@D)
	GATE_MODELS_DIR=$(@D) PDK_ROOT=$(PDK_ROOT) TMPDIR=/tmp yosys -q -l $(@D)/gate_models.log -c flow/gate_models.tcl

# RTL WINDOWS
$(POWER_DIR)/rtl/obj/bench: $(call src,$(RTL_FILES) tb/dijon_wdrc_tb.sv) $(POWER_MODELS)
	rm -rf $(POWER_DIR)/rtl/obj
	mkdir -p $(POWER_DIR)/rtl
	$(POWER_VERILATOR) --main --Mdir $(POWER_DIR)/rtl/obj $(POWER_SRAM_MODELS) $(POWER_MODELS) $(RTL_FILES) \
		tb/dijon_wdrc_tb.sv > $(POWER_DIR)/rtl/build.log 2>&1 || { tail -n 20 $(POWER_DIR)/rtl/build.log; exit 1; }
	$(POWER_MAKE) -C $(POWER_DIR)/rtl/obj > $(POWER_DIR)/rtl/compile.log 2>&1 || { tail -n 20 $(POWER_DIR)/rtl/compile.log; exit 1; }

$(POWER_DIR)/rtl/%.log: $(POWER_DIR)/rtl/obj/bench $(call src,$(wildcard tests/cases/*/*.hex))
	$< $(POWER_RUN_ARGS) +test=$* > $@.part 2>&1
	grep -qx 'BENCH PASS' $@.part && ! grep -q 'BENCH FAIL' $@.part || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@

# NETLIST
$(POWER_DIR)/netlist.v: $(POWER_DB) $(call src,tests/power/netlist.tcl)
	mkdir -p $(@D)
	POWER_DB=$< POWER_NETLIST=$@ $(OPENROAD) -log $(POWER_DIR)/netlist.log tests/power/netlist.tcl

# Only the design is traced, see tests/power/activity.vlt.
$(POWER_DIR)/gate/obj/bench: $(POWER_DIR)/netlist.v $(POWER_MODELS) $(call src,tb/dijon_wdrc_tb.sv tests/power/activity.cpp) \
		$(call src,tests/power/activity.vlt)
	rm -rf $(POWER_DIR)/gate/obj
	mkdir -p $(POWER_DIR)/gate
	$(POWER_VERILATOR) --trace-saif --trace-underscore --Mdir $(POWER_DIR)/gate/obj tests/power/activity.vlt \
		$(POWER_DIR)/netlist.v $(POWER_MODELS) $(POWER_SRAM_MODELS) tb/dijon_wdrc_tb.sv tests/power/activity.cpp \
		> $(POWER_DIR)/gate/build.log 2>&1 || { tail -n 20 $(POWER_DIR)/gate/build.log; exit 1; }
	$(POWER_MAKE) -C $(POWER_DIR)/gate/obj > $(POWER_DIR)/gate/compile.log 2>&1 || { tail -n 20 $(POWER_DIR)/gate/compile.log; exit 1; }

# ACTIVITY
# The netlist run must pass and print the RTL run's window, so that the
# activity covers the same stretch of the run.
$(POWER_DIR)/%.saif: $(POWER_DIR)/gate/obj/bench $(POWER_DIR)/rtl/%.log
	from=$$(sed -n 's/^FIGURE $(POWER_WINDOW_$*)_start_ns //p' $(POWER_DIR)/rtl/$*.log); \
	to=$$(sed -n 's/^FIGURE $(POWER_WINDOW_$*)_end_ns //p' $(POWER_DIR)/rtl/$*.log); \
	test -n "$$from" && test -n "$$to" || { echo "$*: the RTL run prints no $(POWER_WINDOW_$*) window"; exit 1; }; \
	log=$(POWER_DIR)/gate/$*.log; \
	$< $(POWER_RUN_ARGS) +test=$* +saif=$@.part +saif_from_ns=$$from +saif_to_ns=$$to > $$log 2>&1 \
		|| { tail -n 20 $$log; rm -f $@.part; exit 1; }; \
	grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
		|| { tail -n 20 $$log; echo "$*: the run fails on the netlist"; rm -f $@.part; exit 1; }; \
	grep -qx "FIGURE $(POWER_WINDOW_$*)_start_ns $$from" $$log && grep -qx "FIGURE $(POWER_WINDOW_$*)_end_ns $$to" $$log \
		|| { echo "$*: the netlist run's window differs from $$from to $$to ns"; rm -f $@.part; exit 1; }; \
	mv $@.part $@

# FAULTS
# Each case must make flow/power.tcl fail with its own message: the full
# and idle files swapped, a tightened bar, a missing file, and an idle file
# whose solver instances are renamed, so that their pins get no activity.
power-check-fails: $(addprefix $(POWER_DIR)/, $(addsuffix .saif, $(POWER_RUNS))) $(call src,flow/power.tcl)
	! $(POWER_ENV) $(POWER_FILES) POWER_FULL_SAIF=$(POWER_DIR)/idle.saif POWER_IDLE_SAIF=$(POWER_DIR)/workload.saif \
		POWER_REPORT=$(POWER_DIR)/fault_swapped.rpt $(OPENROAD) flow/power.tcl > $(POWER_DIR)/fault_swapped.log 2>&1
	grep -q '^POWER FAIL idle / full is' $(POWER_DIR)/fault_swapped.log
	! $(POWER_ENV) POWER_HALF_MAX_PCT=20 $(POWER_FILES) POWER_REPORT=$(POWER_DIR)/fault_bar.rpt \
		$(OPENROAD) flow/power.tcl > $(POWER_DIR)/fault_bar.log 2>&1
	grep -q '^POWER FAIL half / full is .* above 20%' $(POWER_DIR)/fault_bar.log
	! $(POWER_ENV) $(POWER_FILES) POWER_HALF_SAIF=$(POWER_DIR)/none.saif POWER_REPORT=$(POWER_DIR)/fault_missing.rpt \
		$(OPENROAD) flow/power.tcl > $(POWER_DIR)/fault_missing.log 2>&1
	grep -q 'no activity file for half' $(POWER_DIR)/fault_missing.log
	sed 's/^\( *(INSTANCE \)u_solver\./\1renamed_solver./' $(POWER_DIR)/idle.saif > $(POWER_DIR)/fault_renamed.saif
	! $(POWER_ENV) $(POWER_FILES) POWER_IDLE_SAIF=$(POWER_DIR)/fault_renamed.saif POWER_REPORT=$(POWER_DIR)/fault_renamed.rpt \
		$(OPENROAD) flow/power.tcl > $(POWER_DIR)/fault_renamed.log 2>&1
	grep -q '^POWER FAIL idle: .* of pins annotated' $(POWER_DIR)/fault_renamed.log
	@echo "power-check-fails: the four faulty inputs fail as they should"

# EXCEPTIONS
# Endpoints that each exception covers on the judged block, by mode.
.PHONY: exceptions
exceptions: $(BUILD_DIR)/exceptions_func.txt $(BUILD_DIR)/exceptions_shift.txt

$(BUILD_DIR)/exceptions_%.txt: $(SIGNOFF_DB) $(call src,flow/exceptions.tcl flow/kit.tcl constraints/%.sdc constraints/dijon_wdrc.sdc)
	REPORT_DB=$< REPORT_MODE=$* REPORT_FILE=$@ $(OPENROAD) -log $(BUILD_DIR)/exceptions_$*.log flow/exceptions.tcl

# WORST PATHS
# Excerpts of the last sign-off run's timing reports.
.PHONY: worst-paths
worst-paths: $(call src,flow/worst_paths.py)
	$(PYTHON_EXE) flow/worst_paths.py build/signoff/dijon_wdrc/timing $(BUILD_DIR)/worst_paths.txt
	cat $(BUILD_DIR)/worst_paths.txt

# SIGN-OFF
# The command judges the routed block, and the project's own checks follow.
# A miss of an own check counts only where signoff/pending does not list it.
OWN_CHECKS := reset-xcheck power-intent scan-flush power gated-share-final check-final read-views
OWN_DIR ?= build/own

.PHONY: signoff gated-share-final check-final

gated-share-final: $(SIGNOFF_DB) $(call src,flow/gated_share.tcl flow/kit.tcl)
	GATED_DB=$< GATED_SHARE_MIN=$(GATED_SHARE_MIN) $(OPENROAD) flow/gated_share.tcl

check-final: $(SIGNOFF_DB) $(call src,flow/check_floorplan.tcl flow/netlist_walk.tcl)
	CHECK_DB=$< $(OPENROAD) flow/check_floorplan.tcl

# SIGNOFF_STAGE names the database that is judged, final by default.
# RELEASE=1 judges at the release bars (signoff run --release): the record
# in runs/signoff.csv is compared, and no check, own ones included, may stay
# open on the pending list.
RELEASE ?= 0
RELEASE_ARGS := $(if $(filter 1,$(RELEASE)),--release)

signoff: $(SIGNOFF_DB) $(BUILD_DIR)/$(SIGNOFF_STAGE).gds views
	mkdir -p $(OWN_DIR)
	status=0; \
	signoff run signoff/dijon_wdrc.toml -D stage=$(SIGNOFF_STAGE) $(RELEASE_ARGS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > $(OWN_DIR)/$$check.log 2>&1; then \
			echo "PASS  $$check"; \
		elif [ "$(RELEASE)" != 1 ] && grep -q "^$$check " signoff/pending 2>/dev/null; then \
			echo "OPEN  $$check, listed in signoff/pending ($(OWN_DIR)/$$check.log)"; \
		else \
			echo "FAIL  $$check ($(OWN_DIR)/$$check.log)"; \
			status=1; \
		fi; \
	done; \
	exit $$status

# The kit's extra DRC rules on the final GDS, which signoff/dijon_wdrc.toml
# leaves out as a release of a block over 10,000 cells does. Their flat
# front-end part runs for hours, so this is a target of its own.
.PHONY: drc-extra
drc-extra: $(BUILD_DIR)/final.gds
	signoff run signoff/extra_rules.toml --only drc --out build/signoff-extra $(SIGNOFF_ARGS)

include tests/power_intent/rules.mk
include flow/pictures.mk
include flow/read_views.mk
