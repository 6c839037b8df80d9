PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3
THREADS ?= 4
BUILD_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILE ?= constraints/flow.sdc

export PDK_ROOT THREADS RTL_FILES SDC_FILE
export OUT_DIR := $(BUILD_DIR)
export FLOW_DIR := flow
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit

.PHONY: all synth floorplan pdn place report check picture early clean \
	tree cts global_route route report-cts report-global-route \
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
route: $(BUILD_DIR)/final.odb
report-cts: $(BUILD_DIR)/cts_func.rpt $(BUILD_DIR)/cts_shift.rpt
report-global-route: $(BUILD_DIR)/global_route_func.rpt $(BUILD_DIR)/global_route_shift.rpt

$(BUILD_DIR):
	mkdir -p $@

$(BUILD_DIR)/synth.v: $(RTL_FILES) flow/synth.tcl flow/abc.script | $(BUILD_DIR)
	yosys -q -l $(BUILD_DIR)/synth.log -c flow/synth.tcl

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/kit.tcl
	$(OPENROAD) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb flow/pdn.tcl
	$(OPENROAD) -log $(BUILD_DIR)/pdn.log flow/pdn.tcl

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/pdn.odb flow/place.tcl flow/kit.tcl flow/parasitics.tcl \
		flow/scan_chains.tcl flow/netlist_walk.tcl $(SDC_FILE) constraints/dijon_wdrc.sdc
	$(OPENROAD) -log $(BUILD_DIR)/place.log flow/place.tcl

$(BUILD_DIR)/place_%.rpt: $(BUILD_DIR)/place.odb flow/report.tcl constraints/%.sdc constraints/dijon_wdrc.sdc
	REPORT_DB=$< REPORT_SDC=constraints/$*.sdc REPORT_FILE=$@ $(OPENROAD) -log $(BUILD_DIR)/place_$*.log flow/report.tcl

$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(BUILD_DIR)/place.def $@

$(BUILD_DIR)/tree.odb: $(BUILD_DIR)/place.odb flow/tree.tcl flow/clock_balance.tcl flow/kit.tcl flow/parasitics.tcl \
		$(SDC_FILE) constraints/dijon_wdrc.sdc
	$(OPENROAD) -log $(BUILD_DIR)/tree.log flow/tree.tcl

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/tree.odb flow/cts.tcl flow/hold_fix.tcl flow/kit.tcl flow/parasitics.tcl \
		$(SDC_FILE) constraints/dijon_wdrc.sdc
	$(OPENROAD) -log $(BUILD_DIR)/cts.log flow/cts.tcl

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/cts.odb flow/global_route.tcl flow/kit.tcl flow/parasitics.tcl \
		$(SDC_FILE) constraints/dijon_wdrc.sdc
	$(OPENROAD) -log $(BUILD_DIR)/global_route.log flow/global_route.tcl

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def &: $(BUILD_DIR)/global_route.odb flow/route.tcl flow/kit.tcl
	$(OPENROAD) -log $(BUILD_DIR)/route.log flow/route.tcl

$(BUILD_DIR)/cts_%.rpt: $(BUILD_DIR)/cts.odb flow/report_corners.tcl constraints/%.sdc constraints/dijon_wdrc.sdc
	REPORT_DB=$< REPORT_SDC=constraints/$*.sdc REPORT_FILE=$@ $(OPENROAD) -log $(BUILD_DIR)/cts_$*.log flow/report_corners.tcl

$(BUILD_DIR)/global_route_%.rpt: $(BUILD_DIR)/global_route.odb flow/report_corners.tcl constraints/%.sdc \
		constraints/dijon_wdrc.sdc
	REPORT_DB=$< REPORT_SDC=constraints/$*.sdc REPORT_FILE=$@ REPORT_SPEF=$(BUILD_DIR)/global_route_CORNER.spef \
		$(OPENROAD) -log $(BUILD_DIR)/global_route_$*.log flow/report_corners.tcl

check: $(BUILD_DIR)/place.odb flow/check_floorplan.tcl flow/netlist_walk.tcl
	CHECK_DB=$< $(OPENROAD) flow/check_floorplan.tcl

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

ci-flow: $(BUILD_DIR)/place.odb
	CHECK_DB=$< $(OPENROAD) flow/check_floorplan.tcl
	GATED_DB=$< GATED_SHARE_MIN=90 $(OPENROAD) flow/gated_share.tcl
	signoff run signoff/dijon_wdrc.toml --early $<

ci: ci-function ci-flow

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

gated-share: $(GATED_DB) flow/gated_share.tcl flow/kit.tcl
	GATED_DB=$< GATED_SHARE_MIN=$(GATED_SHARE_MIN) $(OPENROAD) flow/gated_share.tcl

# HAND-OFF
VIEWS_DIR ?= build/views
VIEWS_SDC ?= constraints/func.sdc
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/, \
	RM_IHPSG13_1P_512x64_c2_bm_bist.gds RM_IHPSG13_1P_512x32_c2_bm_bist.gds)
SESSION_VIEWS := $(addprefix $(VIEWS_DIR)/dijon_wdrc, .lef .v _power.v _slow.spef _fast.spef .sdc)

.PHONY: gds views

gds: $(BUILD_DIR)/final.gds
views: $(SESSION_VIEWS) $(VIEWS_DIR)/dijon_wdrc_slow.lib $(VIEWS_DIR)/dijon_wdrc_fast.lib

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def flow/gds.py $(KIT_GDS)
	$(PYTHON_EXE) flow/gds.py $< $@ $(KIT_GDS)

$(VIEWS_DIR):
	mkdir -p $@

$(SESSION_VIEWS) &: $(BUILD_DIR)/final.odb flow/views.tcl flow/kit.tcl $(VIEWS_SDC) constraints/dijon_wdrc.sdc \
		| $(VIEWS_DIR)
	VIEWS_DB=$< VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC) $(OPENROAD) -log $(VIEWS_DIR)/views.log flow/views.tcl

# Each corner's timing model comes from a session of its own.
$(VIEWS_DIR)/dijon_wdrc_%.lib: $(VIEWS_DIR)/dijon_wdrc_%.spef $(BUILD_DIR)/final.odb flow/views.tcl \
		flow/kit_corner.tcl $(VIEWS_SDC) constraints/dijon_wdrc.sdc
	KIT_CORNER=$* VIEWS_DB=$(BUILD_DIR)/final.odb VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC) \
		$(OPENROAD) -log $(VIEWS_DIR)/dijon_wdrc_$*_lib.log flow/views.tcl
