# ==============================================================================
# Makefile : models, synthesis and the physical flow of mcb
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
BUILD     := build/mcb
OPENROAD  := openroad -no_init -exit -threads 4

export FLOW_HOME
export FLOW_DIR  := $(CURDIR)/flow
export BUILD_DIR := $(CURDIR)/$(BUILD)

RTL_FILES := $(shell $(PYTHON) -c \
    "import json; print(' '.join(json.load(open('design.json'))['files']))")

STAMP := flow/stamp.sh

.PHONY: model synth floorplan pdn scan global place cts cts_groups scan_order cts_repair cts_hold route droute eco trim gds views picture picture-routed ci ci-function ci-flow FORCE

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------
model:
	$(MAKE) -C model model

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The platform file overwrites DONT_USE_CELLS, so it is given here. DFFHQx4
# has no scan twin.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_WORK := $(CURDIR)/$(BUILD)/synth/orfs
ORFS_OUT  := $(ORFS_WORK)/results/asap7/mcb/base

synth: $(BUILD)/synth/mcb_synth.v

# Synthesis reads only the file list of design.json, so a change to its
# bench settings leaves the netlist alone.
$(BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ "$(DONT_USE) $(RTL_FILES)" $(RTL_FILES) flow/config.mk flow/canonicalize.tcl

$(BUILD)/synth/mcb_synth.v: $(BUILD)/synth/inputs.sha
	rm -rf $(ORFS_WORK)
	mkdir -p $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(ORFS_WORK) DONT_USE_CELLS="$(DONT_USE)" \
	    do-yosys-canonicalize do-yosys > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	cp $(ORFS_OUT)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/mcb/base/synth_stat.txt $(BUILD)/synth/synth_stat.txt
	$(PYTHON) scripts/cell_count.py $(BUILD)/synth/synth_stat.txt

# ------------------------------------------------------------------------------
# Physical stages
# ------------------------------------------------------------------------------
# Each stage reads the database of the one before and saves its own.
floorplan: $(BUILD)/floorplan/mcb_floorplan.odb
pdn:       $(BUILD)/pdn/mcb_pdn.odb
scan:      $(BUILD)/scan/mcb_scan.odb
global:    $(BUILD)/global/mcb_global.odb
place:     $(BUILD)/place/mcb_placed.odb
cts:       $(BUILD)/cts/mcb_cts_tree.odb
cts_groups: $(BUILD)/cts/mcb_cts.odb
scan_order: $(BUILD)/cts/mcb_cts_scan.odb
cts_repair: $(BUILD)/cts/mcb_cts_setup.odb
cts_hold:  $(BUILD)/cts/mcb_cts_repaired.odb
route:     $(BUILD)/route/mcb_global_route.odb
droute:    $(BUILD)/droute/mcb_routed.odb
eco:       $(BUILD)/eco/mcb_eco.odb
trim:      $(BUILD)/final/mcb_final.odb
gds:       $(BUILD)/final/mcb_final.gds

$(BUILD)/floorplan/inputs.sha: FORCE | $(BUILD)/synth/mcb_synth.v
	@$(STAMP) $@ "" $(BUILD)/synth/mcb_synth.v flow/libraries.tcl \
	    flow/floorplan.tcl flow/pins.tcl

$(BUILD)/pdn/inputs.sha: FORCE | $(BUILD)/floorplan/mcb_floorplan.odb
	@$(STAMP) $@ "" $(BUILD)/floorplan/mcb_floorplan.odb flow/libraries.tcl \
	    flow/pdn.tcl

$(BUILD)/scan/inputs.sha: FORCE | $(BUILD)/pdn/mcb_pdn.odb
	@$(STAMP) $@ "" $(BUILD)/pdn/mcb_pdn.odb flow/libraries.tcl flow/scan.tcl

$(BUILD)/global/inputs.sha: FORCE | $(BUILD)/scan/mcb_scan.odb
	@$(STAMP) $@ "" $(BUILD)/scan/mcb_scan.odb flow/libraries.tcl \
	    flow/global_place.tcl constraints/func.sdc

$(BUILD)/place/inputs.sha: FORCE | $(BUILD)/global/mcb_global.odb
	@$(STAMP) $@ "" $(BUILD)/global/mcb_global.odb flow/libraries.tcl \
	    flow/place.tcl constraints/func.sdc

$(BUILD)/cts/inputs.sha: FORCE | $(BUILD)/place/mcb_placed.odb
	@$(STAMP) $@ "" $(BUILD)/place/mcb_placed.odb flow/corners.tcl \
	    flow/cts.tcl constraints/func.sdc

$(BUILD)/cts_groups/inputs.sha: FORCE | $(BUILD)/cts/mcb_cts_tree.odb
	@$(STAMP) $@ "" $(BUILD)/cts/mcb_cts_tree.odb flow/corners.tcl \
	    flow/cts_groups.tcl constraints/func.sdc

$(BUILD)/scan_order/inputs.sha: FORCE | $(BUILD)/cts/mcb_cts.odb
	@$(STAMP) $@ "" $(BUILD)/cts/mcb_cts.odb flow/libraries.tcl \
	    flow/scan_order.tcl constraints/func.sdc

$(BUILD)/cts_repair/inputs.sha: FORCE | $(BUILD)/cts/mcb_cts_scan.odb
	@$(STAMP) $@ "" $(BUILD)/cts/mcb_cts_scan.odb flow/libraries.tcl \
	    flow/cts_repair.tcl constraints/func.sdc

$(BUILD)/cts_hold/inputs.sha: FORCE | $(BUILD)/cts/mcb_cts_setup.odb
	@$(STAMP) $@ "" $(BUILD)/cts/mcb_cts_setup.odb flow/corners.tcl \
	    flow/cts_hold.tcl constraints/func.sdc

$(BUILD)/route/inputs.sha: FORCE | $(BUILD)/cts/mcb_cts_repaired.odb
	@$(STAMP) $@ "" $(BUILD)/cts/mcb_cts_repaired.odb flow/corners.tcl \
	    flow/layers.tcl flow/route.tcl constraints/func.sdc

$(BUILD)/droute/inputs.sha: FORCE | $(BUILD)/route/mcb_global_route.odb
	@$(STAMP) $@ "" $(BUILD)/route/mcb_global_route.odb flow/corners.tcl \
	    flow/layers.tcl flow/droute.tcl constraints/func.sdc

# ECO = 0 takes the routed database as the final one, without repair.
ECO ?= 1
export ECO

$(BUILD)/eco/inputs.sha: FORCE | $(BUILD)/droute/mcb_routed.odb
	@$(STAMP) $@ "ECO=$(ECO)" $(BUILD)/droute/mcb_routed.odb flow/corners.tcl \
	    flow/eco.tcl flow/eco_route.tcl flow/extract.tcl constraints/func.sdc

$(BUILD)/trim/inputs.sha: FORCE | $(BUILD)/eco/mcb_eco.odb
	@$(STAMP) $@ "" $(BUILD)/eco/mcb_eco.odb flow/corners.tcl \
	    flow/trim.tcl flow/trim_hold.tcl flow/trim_swap.tcl flow/corner_one.tcl flow/extract.tcl \
	    constraints/func.sdc

# A stage prints the tail of its log when it fails. OpenROAD can end with
# status 0 after an error in its script, so the stage's database must exist.
run_stage = rm -f $@ && $(OPENROAD) -log $(BUILD)/$(1)/$(1).log flow/$(2).tcl > $(BUILD)/$(1)/$(1).out 2>&1 \
    && test -s $@ || { tail -20 $(BUILD)/$(1)/$(1).out; exit 1; }

$(BUILD)/floorplan/mcb_floorplan.odb: $(BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan,floorplan)

$(BUILD)/pdn/mcb_pdn.odb: $(BUILD)/pdn/inputs.sha
	$(call run_stage,pdn,pdn)

$(BUILD)/scan/mcb_scan.odb: $(BUILD)/scan/inputs.sha
	$(call run_stage,scan,scan)

$(BUILD)/global/mcb_global.odb: $(BUILD)/global/inputs.sha
	$(call run_stage,global,global_place)

$(BUILD)/place/mcb_placed.odb: $(BUILD)/place/inputs.sha
	$(call run_stage,place,place)

$(BUILD)/cts/mcb_cts_tree.odb: $(BUILD)/cts/inputs.sha
	$(call run_stage,cts,cts)

$(BUILD)/cts/mcb_cts.odb: $(BUILD)/cts_groups/inputs.sha
	$(call run_stage,cts_groups,cts_groups)

$(BUILD)/cts/mcb_cts_scan.odb: $(BUILD)/scan_order/inputs.sha
	$(call run_stage,scan_order,scan_order)

$(BUILD)/cts/mcb_cts_setup.odb: $(BUILD)/cts_repair/inputs.sha
	$(call run_stage,cts_repair,cts_repair)

$(BUILD)/cts/mcb_cts_repaired.odb: $(BUILD)/cts_hold/inputs.sha
	$(call run_stage,cts_hold,cts_hold)

$(BUILD)/route/mcb_global_route.odb: $(BUILD)/route/inputs.sha
	$(call run_stage,route,route)

$(BUILD)/droute/mcb_routed.odb: $(BUILD)/droute/inputs.sha
	$(call run_stage,droute,droute)

$(BUILD)/eco/mcb_eco.odb: $(BUILD)/eco/inputs.sha
	$(call run_stage,eco,eco)

$(BUILD)/final/mcb_final.odb: $(BUILD)/trim/inputs.sha
	$(call run_stage,trim,trim)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The DEF is streamed with the platform's layer map, and the cells' own GDS
# is merged in as cell definitions. The kit ships no layout for the fake
# macros, so they stay empty cells with their LEF outline.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

$(BUILD)/final/mcb_final.gds: $(BUILD)/final/mcb_final.odb
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(BUILD)/final/klayout_tech.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BUILD)/final/klayout.lyt \
	    --lef-files $(BUILD)/final/klayout_tech.lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --reference-dir $(BUILD)/final
	cd $(BUILD)/final && GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	    -rd design_name=mcb -rd in_def=mcb_final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	    -rd out_file=mcb_final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 \
	    || { tail -20 gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Each view comes from a session of its own on the final database: the
# abstract and netlist, Liberty and SPEF for each corner, and the constraints
# of each mode, which read the slow corner's SPEF. The GDS is linked in.
VIEWS := $(BUILD)/views/handoff
VIEW_FILES := $(addprefix $(VIEWS)/,mcb.gds mcb.lef mcb.v mcb_slow.lib mcb_fast.lib \
    mcb_slow.spef mcb_fast.spef mcb_func.sdc mcb_shift.sdc)

views: $(VIEW_FILES)

$(VIEWS)/inputs.sha: FORCE | $(BUILD)/final/mcb_final.odb
	@$(STAMP) $@ "" $(BUILD)/final/mcb_final.odb flow/abstract.tcl flow/views.tcl \
	    constraints/func.sdc constraints/shift.sdc

# OpenROAD can end with status 0 after an error in its script, so every file
# of the session must exist.
run_view = rm -f $(2) && VIEW=$(1) $(OPENROAD) -log $(VIEWS)/$(1).log flow/views.tcl > $(VIEWS)/$(1).out 2>&1 \
    && $(foreach file,$(2),test -s $(file) &&) true || { tail -20 $(VIEWS)/$(1).out; exit 1; }

$(VIEWS)/mcb.gds: $(BUILD)/final/mcb_final.gds
	@mkdir -p $(VIEWS)
	ln -sf ../../final/mcb_final.gds $@

$(VIEWS)/mcb.lef $(VIEWS)/mcb.v &: $(VIEWS)/inputs.sha
	rm -f $(VIEWS)/mcb.lef $(VIEWS)/mcb.v
	DB=$(BUILD)/final/mcb_final.odb OUT=$(VIEWS) $(OPENROAD) -log $(VIEWS)/abstract.log \
	    flow/abstract.tcl > $(VIEWS)/abstract.out 2>&1 \
	    && test -s $(VIEWS)/mcb.lef && test -s $(VIEWS)/mcb.v || { tail -20 $(VIEWS)/abstract.out; exit 1; }

$(VIEWS)/mcb_%.lib $(VIEWS)/mcb_%.spef &: $(VIEWS)/inputs.sha
	$(call run_view,$*,$(VIEWS)/mcb_$*.lib $(VIEWS)/mcb_$*.spef)

$(VIEWS)/mcb_func.sdc $(VIEWS)/mcb_shift.sdc: $(VIEWS)/mcb_%.sdc: $(VIEWS)/mcb_slow.spef
	$(call run_view,$*,$@)

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------
# The placed database drawn with each unit in its own colour.
picture: doc/layout_placed.png

doc/layout_placed.png: $(BUILD)/place/mcb_placed.odb scripts/layout_dump.tcl scripts/layout_picture.py
	DB=$(BUILD)/place/mcb_placed.odb OUT=$(BUILD)/place/boxes.txt \
	    $(OPENROAD) scripts/layout_dump.tcl > $(BUILD)/place/boxes.log
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/place/boxes.txt \
	    -rd picture=$@ -rd width=900

# The routed database drawn the same way.
picture-routed: doc/layout_routed.png

doc/layout_routed.png: $(BUILD)/final/mcb_final.odb scripts/layout_dump.tcl scripts/layout_picture.py
	DB=$(BUILD)/final/mcb_final.odb OUT=$(BUILD)/final/boxes.txt \
	    $(OPENROAD) scripts/layout_dump.tcl > $(BUILD)/final/boxes.log
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/final/boxes.txt \
	    -rd picture=$@ -rd width=900

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------
# Scan shift, four-state reset, cell mix and clock report on the routed
# database, or on CHECK_DB when it is given.
CHECK_DB ?= $(BUILD)/final/mcb_final.odb

.PHONY: checks check-scan check-xprop check-cells check-scan-order check-scan-mux check-ir clock_report signoff \
    feed-currents feed-currents-faults \
    check-views check-views-faults check-views-placed

checks: check-scan check-xprop check-cells check-scan-order check-scan-mux

# The scan_order stage changes only scan inputs and their buffers.
check-scan-order: $(BUILD)/cts/mcb_cts.odb $(BUILD)/cts/mcb_cts_scan.odb
	BEFORE=$(BUILD)/cts/mcb_cts.odb AFTER=$(BUILD)/cts/mcb_cts_scan.odb \
	    $(OPENROAD) scripts/check_scan_order.tcl

# Shift mode drops the hold checks on D of the scan flip-flops and on ENA of
# the clock gates, which holds only while every SDFH view ignores D and every
# ICG view opens its latch with SE high.
SEQ_LIBS := $(foreach vt,L R SL,$(foreach corner,SS TT FF, \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))

check-scan-mux:
	$(PYTHON) scripts/check_scan_mux.py $(SEQ_LIBS)

check-scan: $(CHECK_DB)
	scripts/scan_shift/run.sh $(CHECK_DB)

check-xprop: $(CHECK_DB)
	scripts/xprop_sim.sh $(CHECK_DB)

check-cells: $(CHECK_DB)
	DB=$(CHECK_DB) $(OPENROAD) scripts/check_cells.tcl

# Static IR drop of the grid on a placed database, fed at sign-off's sources
# with the last sign-off run's power, and the routing resources that the
# grid takes. It needs no routing, so it judges a grid change early.
IR_DB ?= $(BUILD)/place/mcb_placed.odb
IR_OUT ?= $(BUILD)/ir

check-ir:
	$(PYTHON) scripts/check_ir.py --db $(IR_DB) --out $(IR_OUT)

# The hand-off views read back against the RTL's ports, the pin file's order,
# the outline of the specification and the feed points of the sign-off
# configuration.
VIEW_SOURCES := --rtl rtl/mcb.sv --spec doc/spec.rst --config signoff/mcb.toml

check-views: views
	$(PYTHON) scripts/check_views.py $(VIEW_SOURCES) --lef $(VIEWS)/mcb.lef --netlist $(VIEWS)/mcb.v \
	    --slow $(VIEWS)/mcb_slow.lib --fast $(VIEWS)/mcb_fast.lib

# Bad copies of an abstract, two read bus pins swapped and one port dropped.
# The check must fail on each and name the fault.
FAULT_LEF     ?= $(VIEWS)/mcb.lef
FAULT_NETLIST ?= $(VIEWS)/mcb.v
FAULT_DIR     := build/checks/views

expect_view_failure = $(PYTHON) scripts/check_views.py $(VIEW_SOURCES) --lef $(FAULT_DIR)/$(1).lef \
    --netlist $(FAULT_NETLIST) > $(FAULT_DIR)/$(1).log; status=$$?; grep FAIL $(FAULT_DIR)/$(1).log; \
    test $$status -eq 1 && grep -qF '$(2)' $(FAULT_DIR)/$(1).log \
    || { echo "views check did not fail on $(1).lef with '$(2)'"; exit 1; }

check-views-faults: $(FAULT_LEF) $(FAULT_NETLIST)
	@mkdir -p $(FAULT_DIR)
	$(PYTHON) tests/cases/lef_fault.py $(FAULT_LEF) $(FAULT_DIR)/swapped.lef swap 'rd0_data[17]' 'rd1_data[17]'
	$(PYTHON) tests/cases/lef_fault.py $(FAULT_LEF) $(FAULT_DIR)/dropped.lef drop 'pr_xoff[1]'
	@$(call expect_view_failure,swapped,holds rd1_data[17])
	@$(call expect_view_failure,dropped,port pr_xoff[1] of the RTL has no pin)
	@echo "views check failed on both bad abstracts"

# In CI the abstract of the global placement database stands in for the
# final one. Its pins are the floorplan's.
PLACED_VIEWS := $(BUILD)/global/abstract

check-views-placed: $(BUILD)/global/mcb_global.odb
	DB=$< OUT=$(PLACED_VIEWS) $(OPENROAD) -log $(BUILD)/global/abstract.log flow/abstract.tcl > /dev/null \
	    && test -s $(PLACED_VIEWS)/mcb.lef || { tail -20 $(BUILD)/global/abstract.log; exit 1; }
	$(PYTHON) scripts/check_views.py $(VIEW_SOURCES) --lef $(PLACED_VIEWS)/mcb.lef \
	    --netlist $(PLACED_VIEWS)/mcb.v
	$(MAKE) --no-print-directory check-views-faults FAULT_LEF=$(PLACED_VIEWS)/mcb.lef \
	    FAULT_NETLIST=$(PLACED_VIEWS)/mcb.v

# The current that each feed point supplies, from the last sign-off run's
# drop analysis at its power corner (TT, 0.7 V). The fault run gives the
# script a current file with a cut line and a configuration with one VDD
# feed point moved 5 um off its strap; it must fail on each.
FEED_IR     := build/signoff/mcb/ir
FEED_REPORT := build/signoff/mcb/report.json
FEED_DIR    := build/checks/feed
feed_currents = $(PYTHON) scripts/feed_currents.py --volts 0.7 --report $(FEED_REPORT)

feed-currents:
	@mkdir -p $(FEED_DIR)
	$(feed_currents) --config signoff/mcb.toml --ir $(FEED_IR) > $(FEED_DIR)/feed_currents.txt; \
	    status=$$?; cat $(FEED_DIR)/feed_currents.txt; exit $$status

expect_feed_failure = $(feed_currents) $(1) > $(FEED_DIR)/$(2).log; status=$$?; grep FAIL $(FEED_DIR)/$(2).log; \
    test $$status -eq 1 && grep -qF '$(3)' $(FEED_DIR)/$(2).log \
    || { echo "feed currents did not fail on $(2) with '$(3)'"; exit 1; }

feed-currents-faults:
	@mkdir -p $(FEED_DIR)/cut
	sed '1000s/,[^,]*$$//' $(FEED_IR)/VDD.current.csv > $(FEED_DIR)/cut/VDD.current.csv
	ln -sf $(abspath $(FEED_IR))/VSS.current.csv $(FEED_DIR)/cut/VSS.current.csv
	sed '0,/\["M9", 104.56, 35.64\]/s//["M9", 109.56, 35.64]/' signoff/mcb.toml > $(FEED_DIR)/moved.toml
	@cmp -s signoff/mcb.toml $(FEED_DIR)/moved.toml && { echo "no feed point moved"; exit 1; } || true
	@$(call expect_feed_failure,--config signoff/mcb.toml --ir $(FEED_DIR)/cut,cut,line 1000: 6 fields)
	@$(call expect_feed_failure,--config $(FEED_DIR)/moved.toml --ir $(FEED_IR),moved,a feed point supplies nothing)
	@echo "feed currents failed on both bad inputs"

# Bench runs of design review faults that the frozen RTL fails
.PHONY: review-runs
review-runs:
	tb/review_runs.sh

# clk_core insertion delay, skew and offsets at SS and FF, from the SPEF that
# the sign-off run extracts
clock_report: $(BUILD)/final/mcb_final.odb
	scripts/clock_report.sh --db $(BUILD)/final/mcb_final.odb \
	    --spef-dir build/signoff/mcb/parasitics --out build/checks/clock

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Every result from the checkout to GDS, the sign-off command and the
# project's own checks. Each part runs even when an earlier one fails. The
# run's figures go to runs/signoff.csv.
signoff: gds
	signoff run signoff/mcb.toml -j 8 --record --out build/signoff/mcb; status=$$?; \
	$(MAKE) --no-print-directory checks clock_report feed-currents || status=1; \
	$(MAKE) --no-print-directory review-runs || status=1; \
	$(MAKE) --no-print-directory views check-views || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The bench, coverage and mutants on the RTL, then the flow through global
# placement with the floorplan check, the early sign-off run and the views
# check on its database.
ci-function: check-scan-mux
	signoff run signoff/mcb.toml --only lock,design,bench,coverage,mutants \
	    -j 8 --out build/signoff/ci-function

ci-flow: global
	PLACED=$(BUILD)/global/mcb_global.odb $(OPENROAD) -log $(BUILD)/global/check.log \
	    scripts/check_floorplan.tcl > /dev/null || { tail -20 $(BUILD)/global/check.log; exit 1; }
	signoff run signoff/mcb.toml --early $(BUILD)/global/mcb_global.odb \
	    --out build/signoff/ci-early
	$(MAKE) --no-print-directory check-views-placed

# The function checks and the flow run side by side, each with its own log.
CI_STEPS := ci-function ci-flow

ci:
	@mkdir -p build/ci
	@for step in $(CI_STEPS); do \
	    ( $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; \
	      echo $$? > build/ci/$$step.status ) & \
	done; wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    tail -25 build/ci/$$step.log; \
	    if [ "$$(cat build/ci/$$step.status)" = 0 ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:
