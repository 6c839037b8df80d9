# READING THE VIEWS
# The hand-off views are read as the chip reads them: the abstract, both
# netlists against the kit's LEFs, the netlist with its extraction and the
# functional constraints for the mean clock arrival that the port budgets
# count from, and a chip netlist that holds the block as a black box with
# each corner's timing model. READ_VIEWS_OUT takes the report, and its
# folder read_views each session's findings and log.
READ_VIEWS_OUT ?= $(VIEWS_DIR)
READ_VIEWS_WORK = $(READ_VIEWS_OUT)/read_views
READ_VIEWS_SDC ?= constraints/func.sdc
KIT_TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
READ_VIEWS_CHECK = $(PYTHON_EXE) flow/read_views.py check --tech-lef $(KIT_TECH_LEF)

# read_views_session(views, work, step, findings, settings)
# A session's exit status is not taken: flow/read_views.py fails any
# session whose findings lack their closing END line.
read_views_session = VIEWS_DIR=$(1) READ_VIEWS_WORK=$(2) READ_VIEWS_STEP=$(3) READ_VIEWS_FINDINGS=$(4).txt $(5) \
	PDK_ROOT=$(PDK_ROOT) FLOW_DIR=flow THREADS=2 $(OPENROAD) -threads 2 -log $(2)/$(4).log flow/read_views.tcl \
	> /dev/null 2>&1 || true

# read_views_sessions(views, work, reference)
# Both netlists, the chip netlist and constraints, and the black box at
# each corner.
define read_views_sessions
mkdir -p $(2)
$(call read_views_session,$(1),$(2),netlist,netlist,READ_VIEWS_NETLIST=$(1)/dijon_wdrc.v)
$(call read_views_session,$(1),$(2),netlist,power,READ_VIEWS_NETLIST=$(1)/dijon_wdrc_power.v READ_VIEWS_SUPPLIES=1)
$(PYTHON_EXE) flow/read_views.py chip --views $(1) --work $(2) --reference $(3)
for corner in slow fast; do \
	$(call read_views_session,$(1),$(2),model,model_$$corner,READ_VIEWS_CORNER=$$corner \
	READ_VIEWS_LEF=$(1)/dijon_wdrc.lef READ_VIEWS_LIBERTY=$(1)/dijon_wdrc_$$corner.lib); \
done
endef

.PHONY: read-views read-views-bad pin-table

# The views are never prerequisites: the Makefile makes them from the
# signed-off database, so with VIEWS_DIR on a hand-off folder it would
# rebuild the block. The damaged views reuse the figures of the block's
# timing session, which is made for them when missing.
read_views_timing = $(call read_views_session,$(VIEWS_DIR),$(READ_VIEWS_WORK),timing,timing,\
	READ_VIEWS_SDC=$(READ_VIEWS_SDC))

$(READ_VIEWS_WORK)/timing.txt:
	mkdir -p $(@D)
	$(read_views_timing)

read-views:
	mkdir -p $(READ_VIEWS_WORK)
	$(read_views_timing)
	$(call read_views_sessions,$(VIEWS_DIR),$(READ_VIEWS_WORK),$(READ_VIEWS_WORK))
	$(READ_VIEWS_CHECK) --views $(VIEWS_DIR) --work $(READ_VIEWS_WORK) --out $(READ_VIEWS_OUT)/read_views.txt

# DAMAGED VIEWS
# tests/cases/views_bad holds an abstract, a slow timing model and both
# netlists, each damaged once for each of their checks, and a fast model
# that stops the reader. These views have no extraction and no constraints,
# and they take the budgets and mean clock arrivals of VIEWS_DIR. A netlist
# with a master that the kit lacks, the block's timing without constraints,
# and an abstract that stops the reader, read with no interface note and no
# session's findings, fail the checks that the first reading passes. The
# target passes only when each check fails with its expected message.
READ_VIEWS_BAD := tests/cases/views_bad
READ_VIEWS_BAD_WORK = $(READ_VIEWS_OUT)/read_views_bad
READ_VIEWS_UNRESOLVED := READ_VIEWS_NETLIST=$(READ_VIEWS_BAD)/unresolved.v
READ_VIEWS_NO_SDC := READ_VIEWS_SDC=$(READ_VIEWS_BAD)/none.sdc
READ_VIEWS_BAD_EXPECTED := \
	'netlist/macros: 0 SRAM instances' \
	'power/supplies: 1 supply pins not on VDD or VSS, first u_ring.valid_reg/VSS' \
	'lef/macro: CLASS CORE' \
	'lef/layers: .*not routing layers of .*: Metal9' \
	'lef/topmetal2: TopMetal2 in pin m_axis_tvalid, OBS' \
	'lef/supply/VDD: USE POWER, 59 shapes on Metal5, TopMetal1' \
	'lef/supply/VSS: USE SIGNAL' \
	'lef/pins: .*ports without a pin: s_axis_tdata\[3\]' \
	'lef/directions: m_axis_tdata\[0\] is INPUT in the LEF, OUTPUT in the netlist' \
	'lef/outline: shapes outside the SIZE: ring_out_data\[7\]' \
	'lef/edges: off every edge: ring_in_valid .*scan_en on the west edge, south in doc/interface.rst' \
	'lef/overlaps: s_axis_tdata\[4\] and s_axis_tdata\[5\] on Metal3' \
	'power/lef_pins: LEF pins not ports: none; ports not LEF pins: s_axis_tdata\[3\]' \
	'timing/spef/slow: cannot run' \
	'timing/spef/fast: cannot run' \
	'timing/constraints: .*none.sdc cannot be read' \
	'sdc_view: cannot run' \
	'model/slow: .*CLASS CORE' \
	'model/fast: .*dijon_wdrc_fast.lib cannot be read' \
	'liberty/slow/conditions: 1.32 V, 125 C' \
	'liberty/slow/units: time unit 1ps' \
	'liberty/slow/pins: ports without a pin: scan_en' \
	'liberty/slow/clocks: ring_clk states no min and max clock tree path; clock pins clk, ring_clk, rst_n' \
	'liberty/slow/arcs: arcs missing: s_axis_tdata\[7\] (hold_rising to clk)' \
	'budget/slow/s_axis_\*/setup: .*over budget: s_axis_tdata\[2\]$$' \
	'budget/slow/s_axis_\*/hold: .*over budget: s_axis_tdata\[9\]$$' \
	'budget/slow/m_axis_\*/setup: .*over budget: m_axis_tdata\[5\]$$' \
	'budget/slow/m_axis_\*/hold: .*over budget: m_axis_tdata\[6\]$$' \
	'budget/slow/ring_in_\*/setup: .*over budget: ring_in_data\[1\]$$' \
	'budget/slow/ring_in_\*/hold: .*over budget: ring_in_data\[6\]$$' \
	'budget/slow/ring_out_\*/setup: .*over budget: ring_out_data\[3\]$$' \
	'budget/slow/ring_out_\*/hold: .*over budget: ring_out_data\[2\]$$' \
	'model/slow/agreement: .* in OpenSTA' \
	'liberty/fast/read: cannot run: .*dijon_wdrc_fast.lib:78:'
READ_VIEWS_CUT_EXPECTED := \
	'interface: cannot run: .*none.rst does not exist' \
	'session/netlist: cannot run' \
	'netlist/ports: cannot run' \
	'lef/read: cannot run: .*dijon_wdrc_cut.lef:17: cannot read .POLYGON' \
	'session/timing: cannot run' \
	'budgets: cannot run' \
	'session/model_slow: cannot run' \
	'liberty/slow/clocks: cannot run'

read-views-bad: | $(READ_VIEWS_WORK)/timing.txt
	$(call read_views_sessions,$(READ_VIEWS_BAD),$(READ_VIEWS_BAD_WORK),$(READ_VIEWS_WORK))
	$(call read_views_session,$(READ_VIEWS_BAD),$(READ_VIEWS_BAD_WORK),netlist,unresolved,$(READ_VIEWS_UNRESOLVED))
	$(call read_views_session,$(READ_VIEWS_BAD),$(READ_VIEWS_BAD_WORK),timing,timing,$(READ_VIEWS_NO_SDC))
	! $(READ_VIEWS_CHECK) --views $(READ_VIEWS_BAD) --work $(READ_VIEWS_BAD_WORK) --reference $(READ_VIEWS_WORK) \
		--out $(READ_VIEWS_BAD_WORK)/read_views.txt > /dev/null
	! $(READ_VIEWS_CHECK) --views $(READ_VIEWS_BAD) --work $(READ_VIEWS_BAD_WORK)/none \
		--lef $(READ_VIEWS_BAD)/dijon_wdrc_cut.lef --interface $(READ_VIEWS_BAD)/none.rst \
		--out $(READ_VIEWS_BAD_WORK)/read_views_cut.txt > /dev/null
	@status=0; \
	for expected in $(READ_VIEWS_BAD_EXPECTED); do \
		grep -q "^FAIL $$expected" $(READ_VIEWS_BAD_WORK)/read_views.txt || { echo "no 'FAIL $$expected'"; status=1; }; \
	done; \
	for expected in $(READ_VIEWS_CUT_EXPECTED); do \
		grep -q "^FAIL $$expected" $(READ_VIEWS_BAD_WORK)/read_views_cut.txt || { echo "no 'FAIL $$expected'"; status=1; }; \
	done; \
	grep -q '^FAIL link: .* does not link: ORD-2013' $(READ_VIEWS_BAD_WORK)/unresolved.txt \
		|| { echo "no 'FAIL link' for the unresolved master"; status=1; }; \
	grep -h '^FAIL' $(READ_VIEWS_BAD_WORK)/read_views.txt $(READ_VIEWS_BAD_WORK)/unresolved.txt \
		$(READ_VIEWS_BAD_WORK)/read_views_cut.txt | cut -c 1-150; \
	test $$status -eq 0 || { echo "FAIL read-views-bad: a damage went unnoticed"; exit 1; }
	@echo "PASS read-views-bad: each check fails on the damaged views with its expected message"

# PIN TABLE
PIN_TABLE ?= doc/pins.rst

pin-table:
	$(PYTHON_EXE) flow/pin_table.py $(VIEWS_DIR)/dijon_wdrc.lef $(PIN_TABLE)
