# rfi_canceller: synthesis, layout and their checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN = rfi_canceller
BUILD ?= build/$(DESIGN)
THREADS ?= 8
LANES ?= 2
FLOW_CONFIG = flow/config.mk
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

include tools/tools.mk

PLACED_ODB = $(ORFS_RESULTS)/3_place.odb
PLACED_DEF = $(BUILD)/place/$(DESIGN).def
STAMPS = $(BUILD)/stamps

.PHONY: synth floorplan place cts route final equiv early floorplan-check check-cases constraints regfile clock-tree pictures ci-flow stamps

synth: $(SYNTH_NETLIST)

floorplan: stamps
	$(ORFS) floorplan

place: stamps
	$(ORFS) place
	$(MAKE) --no-print-directory $(PLACED_DEF)

# Clock tree, then global route alone, so that changes are judged at global route
cts: stamps
	$(ORFS) cts

route: stamps
	$(ORFS) grt

# Detailed route, fill, final report and GDS, with the files that sign-off reads
FINAL = $(BUILD)/final

# A router report passes only if it exists and lists no violation
router_clean = test -f $(1) && ! grep -q 'violation type' $(1)

final: stamps
	$(ORFS) finish
	for report in $(ORFS_REPORTS)/5_route_drc.rpt $(ORFS_REPORTS)/5_3_eco_drc.rpt; do \
	  $(call router_clean,$$report) || { echo "router violations left in $$report, or no report"; exit 1; }; done
	mkdir -p $(FINAL)
	cp $(ORFS_RESULTS)/6_final.def $(FINAL)/$(DESIGN).def
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL)/$(DESIGN).gds

# The routed netlist against the RTL
equiv: $(ORFS_RESULTS)/6_final.v
	$(call run-equivalence,$<)

# Hand-off views of the routed block, made from the routed results alone
# GDS, abstract LEF, netlists with and without supplies, and at each corner the parasitics,
# the timing model (functional mode) and each mode's constraints as resolved. The model of
# each corner is then read against the port budgets beside the routed timing.
VIEWS = $(BUILD)/views
VIEWS_CORNERS = SS TT FF
SDC_DIR ?= constraints
VIEWS_MODES = func scan_shift
VIEWS_SUPPLY_LAYERS = M8 M9
VIEWS_PORTS = in_valid in_data[0] in_sym in_ready out_ready out_valid out_data[0] \
	ahb_hsel ahb_haddr[0] ahb_hwdata[0] ahb_hrdata[0] ahb_hreadyout
ROUTED = $(ORFS_RESULTS)/6_final

views_settings = LAYOUT_DB=$(ROUTED).odb PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS) VIEWS_DESIGN=$(DESIGN) \
	VIEWS_SOURCE="$$source" VIEWS_PORTS="$(VIEWS_PORTS)" VIEWS_SUPPLY_LAYERS="$(VIEWS_SUPPLY_LAYERS)"

# A views script, with settings of its own, and its log
views-run = $(views_settings) $(1) $(call run-layout-check,$(2)) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

.PHONY: views
views:
	@for file in $(ROUTED).odb $(ROUTED).def $(FINAL)/$(DESIGN).gds; do \
	  test -f $$file || { echo "views: $$file is missing; the views are made from a routed build (make final)"; exit 1; }; \
	done
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(FINAL)/$(DESIGN).gds $(VIEWS)/$(DESIGN).gds
	source="DEF SHA-256 $$(sha256sum < $(ROUTED).def | cut -c1-64)"; \
	$(call views-run,,flow/views_layout.tcl,$(VIEWS)/layout.log); \
	failed=""; \
	for corner in $(VIEWS_CORNERS); do \
	  model=1; \
	  for mode in $(VIEWS_MODES); do \
	    $(call views-run,VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_SDC=$(SDC_DIR)/$$mode.sdc VIEWS_MODEL=$$model,flow/views.tcl,$(VIEWS)/$${mode}_$$corner.log); \
	    model=0; \
	  done; \
	  $(views_settings) VIEWS_CORNER=$$corner VIEWS_MODE=$(firstword $(VIEWS_MODES)) \
	    $(call run-layout-check,flow/views_check.tcl) > $(VIEWS)/check_$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  cat $(VIEWS)/$(DESIGN)_$${corner}_ports.txt; \
	done; \
	for corner in $$failed; do grep -h 'off the routed' $(VIEWS)/check_$$corner.log; done; \
	test -z "$$failed"
	if grep -l /opt/signoff $(VIEWS)/*.sdc $(VIEWS)/*.lib $(VIEWS)/*.lef $(VIEWS)/*.v $(VIEWS)/*.spef; then \
	  echo "views: the files above name the sign-off installation"; exit 1; fi

$(PLACED_DEF): $(PLACED_ODB) flow/write_def.tcl
	mkdir -p $(@D)
	$(call write-def,$(PLACED_ODB),$@)

# Layout picture, drawn large and scaled down to keep the file small
PICTURES = $(BUILD)/pictures

pictures: $(PICTURES)/placed.png $(PICTURES)/routed.png

define draw-picture
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$< PICTURE=$(@:.png=_full.png) PICTURE_RESOLUTION=0.15 \
	  $(PICTURE_EXE) -no_init -exit -threads $(THREADS) flow/picture.tcl > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }
	convert $(@:.png=_full.png) -resize 900x $@
endef

$(PICTURES)/placed.png: $(PLACED_DEF) flow/picture.tcl
	$(draw-picture)

$(PICTURES)/routed.png: $(FINAL)/$(DESIGN).def flow/picture.tcl
	$(draw-picture)

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(BUILD)/early

# Floorplan targets, SLVT share and utilization of the placed design
floorplan-check: $(PLACED_ODB)
	mkdir -p $(BUILD)/checks
	LAYOUT_DB=$(PLACED_ODB) FLOW_CONFIG=$(FLOW_CONFIG) \
	  $(call run-layout-check,flow/checks/floorplan.tcl) | tee $(BUILD)/checks/floorplan.txt
	LAYOUT_DB=$(PLACED_ODB) $(call run-layout-check,flow/checks/slvt_share.tcl) | tee $(BUILD)/checks/slvt.txt
	LAYOUT_DB=$(PLACED_ODB) $(call run-layout-check,flow/checks/utilization.tcl) | tee $(BUILD)/checks/utilization.txt

# Sign-off modes on the placed design: no unconstrained endpoint, and no constraint, there or
# in the flow's own reads of its SDC, that matches nothing
SIGNOFF_SDCS = constraints/func.sdc constraints/scan_shift.sdc

constraints: $(PLACED_ODB)
	mkdir -p $(BUILD)/checks
	for sdc in $(SIGNOFF_SDCS); do \
	  report=$(BUILD)/checks/constraints_$$(basename $$sdc .sdc).txt; \
	  LAYOUT_DB=$(PLACED_ODB) LAYOUT_SDC=$$sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call run-layout-check,flow/checks/constraints.tcl) > $$report 2>&1 || { tail -20 $$report; exit 1; }; \
	  grep unconstrained_endpoints $$report; \
	done
	if grep -E 'not found|does nothing' $(BUILD)/checks/constraints_*.txt $(ORFS_LOGS)/*.log; then \
	  echo "constraints that match nothing"; exit 1; fi

# Register-file area and read slack at placement
regfile: $(PLACED_ODB)
	mkdir -p $(BUILD)/checks
	LAYOUT_DB=$(PLACED_ODB) LAYOUT_SDC=$(ORFS_RESULTS)/3_place.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call run-layout-check,flow/checks/regfile.tcl) | tee $(BUILD)/checks/regfile.txt

# The clk tree by part on the routed layout at TT: free trunk and leaves with their power,
# unit gates, write gates and the registers below each (runs/release_2.0.rst)
CLOCK_TREE_DB ?= $(ORFS_RESULTS)/6_final.odb
CLOCK_TREE_SPEF ?= $(ORFS_RESULTS)/6_final.spef

clock-tree: $(CLOCK_TREE_DB)
	mkdir -p $(BUILD)/checks
	LAYOUT_DB=$(CLOCK_TREE_DB) LAYOUT_SDC=constraints/func.sdc SPEF=$(CLOCK_TREE_SPEF) CORNER=TT PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call run-layout-check,flow/checks/clock_tree.tcl) > $(BUILD)/checks/clock_tree.txt 2>&1 \
	  || { tail -20 $(BUILD)/checks/clock_tree.txt; exit 1; }
	grep -E '^(free tree|FIGURE|registers under|write gate CLK)' $(BUILD)/checks/clock_tree.txt

# Each check must fail on a damaged input
check-cases: $(PLACED_ODB)
	mkdir -p $(BUILD)/checks
	for script in floorplan slvt_share utilization; do \
	  if LAYOUT_DB=tests/cases/not_a_layout.odb FLOW_CONFIG=$(FLOW_CONFIG) \
	    $(call run-layout-check,flow/checks/$$script.tcl) > $(BUILD)/checks/$$script.bad.txt 2>&1; then \
	    echo "$$script passed a damaged layout"; exit 1; \
	  else echo "$$script failed on a damaged layout, as expected"; fi; \
	done
	if LAYOUT_DB=$(PLACED_ODB) FLOW_CONFIG=tests/cases/unreadable_config.mk \
	  $(call run-layout-check,flow/checks/floorplan.tcl) > $(BUILD)/checks/floorplan.badconfig.txt 2>&1; then \
	  echo "floorplan passed an unreadable configuration"; exit 1; \
	else echo "floorplan failed on an unreadable configuration, as expected"; fi
	for report in tests/cases/router_violations.rpt tests/cases/no_such_report.rpt; do \
	  if $(call router_clean,$$report); then echo "the router check passed $$report"; exit 1; \
	  else echo "the router check failed on $$report, as expected"; fi; done

# Scan chains of the clock-tree database against the order that the clock-tree stage wrote,
# and the same check on chains 0 and 15 with their last flops swapped, which must fail
CTS_ODB = $(ORFS_RESULTS)/4_cts.odb
SCAN_ORDER ?= $(ORFS_RESULTS)/4_1_scan_order.txt
scan-chain-check = LAYOUT_DB=$(CTS_ODB) FLOW_CONFIG=$(FLOW_CONFIG) SCAN_ORDER=$(SCAN_ORDER) \
	$(1) $(call run-layout-check,flow/checks/scan_chains.tcl)

.PHONY: chain-check chain-check-case
chain-check: $(CTS_ODB)
	mkdir -p $(BUILD)/checks
	$(call scan-chain-check) | tee $(BUILD)/checks/scan_chains.txt

chain-check-case: $(CTS_ODB)
	mkdir -p $(CHECKS_OUT)/cases
	$(call expect-failure,$(call scan-chain-check,SCAN_DAMAGE=mix),scan_mix,^scan_chains  *FAIL .*chain 0 holds .* of hclk)
	$(call expect-failure,$(call scan-chain-check,SCAN_DAMAGE=spare),scan_spare,^spare_flops  *FAIL .*reaches)

# Worst setup and hold slack of the routed, extracted layout in each sign-off mode at each
# corner, one session each, against signoff/pending, and its pins over the slew and
# capacitance limits against the known issues
SLACK_OUT = $(BUILD)/checks/slack
SLACK_MODES = func scan_shift
SLACK_CORNERS = SS TT FF
SLACK_PENDING ?= signoff/pending
KNOWN_ISSUES ?= signoff/known_issues
slack_gate = python3 checks/slack_gate.py $(DESIGN) $(1) $(2) "$(SLACK_MODES)" "$(SLACK_CORNERS)" $(3)

# One timing session of the routed layout: mode, corner, SDC, report
slack-session = LAYOUT_DB=$(ROUTED).odb SPEF=$(ROUTED).spef PLATFORM_DIR=$(PLATFORM_DIR) MODE=$(1) CORNER=$(2) \
	LAYOUT_SDC=$(3) SLACK_REPORT=$(4).txt $(call run-layout-check,flow/checks/slack.tcl) > $(4).log 2>&1

.PHONY: slack slack-cases
slack: THREADS = 2
slack:
	@for file in $(ROUTED).odb $(ROUTED).spef; do \
	  test -f $$file || { echo "slack: $$file is missing; the gate times a routed build (make final)"; exit 1; }; \
	done
	rm -rf $(SLACK_OUT) && mkdir -p $(SLACK_OUT)
	for mode in $(SLACK_MODES); do for corner in $(SLACK_CORNERS); do \
	  { $(call slack-session,$$mode,$$corner,$(SDC_DIR)/$$mode.sdc,$(SLACK_OUT)/$${mode}_$$corner) \
	    || echo $${mode}_$$corner >> $(SLACK_OUT)/failed; } & \
	done; done; wait
	@if [ -f $(SLACK_OUT)/failed ]; then \
	  for run in $$(cat $(SLACK_OUT)/failed); do tail -5 $(SLACK_OUT)/$$run.log; done; \
	  echo "slack: no timing for $$(cat $(SLACK_OUT)/failed | tr '\n' ' ')"; exit 1; fi
	$(call slack_gate,$(SLACK_PENDING),$(KNOWN_ISSUES),$(SLACK_OUT)/*_*.txt) | tee $(SLACK_OUT)/gate.txt

# The gate on bad inputs: the routed layout with 100 ps more setup uncertainty on clk, and
# with a clock-pin slew limit of 30 ps; report excerpts with a negative slack that no row
# lists, a row without the figure and a missing corner; and run rel20's reports, whose SRAM
# leaves were over the slew limit at SS, with no known issue, with that known issue, and with
# a known issue under which nothing is over. A listed miss must pass.
SLACK_CASES = $(CHECKS_OUT)/cases/slack
slack-cases: THREADS = 2
slack-cases:
	mkdir -p $(SLACK_CASES) && rm -f $(SLACK_CASES)/failed
	{ $(call slack-session,func,SS,tests/cases/slack_uncertainty.sdc,$(SLACK_CASES)/uncertainty) || echo uncertainty >> $(SLACK_CASES)/failed; } & \
	{ $(call slack-session,func,SS,tests/cases/slew_limit.sdc,$(SLACK_CASES)/slew_limit) || echo slew_limit >> $(SLACK_CASES)/failed; } & \
	wait
	@if [ -f $(SLACK_CASES)/failed ]; then \
	  for run in $$(cat $(SLACK_CASES)/failed); do tail -5 $(SLACK_CASES)/$$run.log; done; exit 1; fi
	$(call expect-failure,python3 checks/slack_gate.py $(DESIGN) $(SLACK_PENDING) $(KNOWN_ISSUES) func SS $(SLACK_CASES)/uncertainty.txt,slack_uncertainty,^FAIL slack: setup/func/SS -[0-9.]* ps at .* not in)
	$(call expect-failure,python3 checks/slack_gate.py $(DESIGN) $(SLACK_PENDING) $(KNOWN_ISSUES) func SS $(SLACK_CASES)/slew_limit.txt,slew_limit,^FAIL slack: slew/func/SS [0-9.]* ps at .* not in)
	$(call expect-failure,$(call slack_gate,tests/cases/no_such_pending,$(KNOWN_ISSUES),tests/cases/slack_negative.txt),slack_negative,^FAIL slack: setup/func/SS -3.2 ps at .* not in)
	$(call expect-failure,$(call slack_gate,tests/cases/slack_pending_other_figure,$(KNOWN_ISSUES),tests/cases/slack_negative.txt),slack_other_figure,^FAIL slack: setup/func/SS -3.2 ps: .* without that figure)
	grep -v '^hold scan_shift FF' tests/cases/slack_negative.txt > $(SLACK_CASES)/slack_missing.txt
	$(call expect-failure,$(call slack_gate,tests/cases/slack_pending_listed,$(KNOWN_ISSUES),$(SLACK_CASES)/slack_missing.txt),slack_missing,^FAIL slack: hold/scan_shift/FF not timed)
	grep -v '^capacitance func TT' tests/cases/slack_negative.txt > $(SLACK_CASES)/limit_missing.txt
	$(call expect-failure,$(call slack_gate,tests/cases/slack_pending_listed,$(KNOWN_ISSUES),$(SLACK_CASES)/limit_missing.txt),limit_missing,^FAIL slack: capacitance/func/TT not read)
	$(call slack_gate,tests/cases/slack_pending_listed,$(KNOWN_ISSUES),tests/cases/slack_negative.txt) > $(SLACK_CASES)/slack_listed.log \
	  || { cat $(SLACK_CASES)/slack_listed.log; echo "slack_listed: the gate failed a miss that its pending rows list"; exit 1; }
	grep 'listed in' $(SLACK_CASES)/slack_listed.log && echo "slack_listed: passed with the miss listed, as expected"
	$(call expect-failure,$(call slack_gate,$(SLACK_PENDING),tests/cases/no_such_known_issues,tests/cases/slew_rel20.txt),slew_rel20,^FAIL slack: slew/func/SS 84.3 ps at clkbuf_memory_12/Y, not in)
	$(call expect-failure,$(call slack_gate,$(SLACK_PENDING),tests/cases/known_issues_stale,tests/cases/slew_rel20.txt),known_issues_stale,^FAIL slack: .*electrical:slew/func/FF .* no pin is over)
	$(call slack_gate,$(SLACK_PENDING),tests/cases/known_issues_listed,tests/cases/slew_rel20.txt) > $(SLACK_CASES)/slew_listed.log \
	  || { cat $(SLACK_CASES)/slew_listed.log; echo "slew_listed: the gate failed a miss that its known issues list"; exit 1; }
	grep 'listed in' $(SLACK_CASES)/slew_listed.log && echo "slew_listed: passed with the miss listed, as expected"

# Continuous integration: the flow at full size through detailed routing, and its checks
ci-flow:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory early floorplan-check check-cases constraints
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory slack slack-cases
	$(MAKE) --no-print-directory chain-check chain-check-case
	$(MAKE) --no-print-directory equiv

# Content stamps
# A stage is made again when the content of its inputs changes, whatever the files'
# times: its database goes, and the flow rebuilds it and every stage after it.
define stamp
	@mkdir -p $(STAMPS); sum=$$( { $(2); } | sha256sum | cut -c1-64 ); \
	if [ "$$sum" != "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs changed"; rm -f $(3); echo $$sum > $(STAMPS)/$(1); fi
endef

common_settings = sed '/^\# Floorplan/q' $(FLOW_CONFIG)
floorplan_settings = sed -n '/^\# Floorplan/,/^\# Placement/p' $(FLOW_CONFIG)
placement_settings = sed -n '/^\# Placement/,/^\# Clock tree/p' $(FLOW_CONFIG)
clock_tree_settings = sed -n '/^\# Clock tree/,/^\# Global route/p' $(FLOW_CONFIG)
global_route_settings = sed -n '/^\# Global route/,/^\# Detailed route/p' $(FLOW_CONFIG)
detailed_route_settings = sed -n '/^\# Detailed route/,/^\# Routed ECO/p' $(FLOW_CONFIG)
eco_settings = sed -n '/^\# Routed ECO/,/^\# Finish/p' $(FLOW_CONFIG)
finish_settings = sed -n '/^\# Finish/,$$p' $(FLOW_CONFIG)

stamps: $(SYNTH_NETLIST)
	$(call stamp,netlist,cat $(SYNTH_NETLIST) constraints/rfi_canceller.sdc; $(common_settings); echo '$(BARRED_CELLS)',$(ORFS_RESULTS)/1_2_yosys.v)
	@mkdir -p $(ORFS_RESULTS)
	@if [ ! -f $(ORFS_RESULTS)/1_2_yosys.v ]; then \
	  cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v; \
	  cp constraints/rfi_canceller.sdc $(ORFS_RESULTS)/1_2_yosys.sdc; \
	  rm -f $(ORFS_RESULTS)/1_synth.odb; fi
	$(call stamp,floorplan,$(floorplan_settings); cat flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl,$(ORFS_RESULTS)/2_1_floorplan.odb)
	$(call stamp,macros,cat flow/macros.tcl flow/regions.tcl,$(ORFS_RESULTS)/2_2_floorplan_macro.odb)
	$(call stamp,taps,cat flow/taps.tcl,$(ORFS_RESULTS)/2_3_floorplan_tapcell.odb)
	$(call stamp,pdn,cat flow/pdn.tcl,$(ORFS_RESULTS)/2_4_floorplan_pdn.odb)
	$(call stamp,placement,$(placement_settings); cat flow/scan_stitch.tcl flow/port_buffers.tcl flow/spares.tcl flow/place_repair.tcl flow/region_members.tcl flow/place_repair_legal.tcl,$(ORFS_RESULTS)/3_1_place_gp_skip_io.odb)
	$(call stamp,clock_tree,$(clock_tree_settings); cat flow/clock_tree.tcl flow/clock_tree_done.tcl flow/scan_reorder.tcl,$(ORFS_RESULTS)/4_1_cts.odb)
	$(call stamp,global_route,$(global_route_settings); cat flow/global_route.tcl,$(ORFS_RESULTS)/5_1_grt.odb)
	$(call stamp,detailed_route,$(detailed_route_settings),$(ORFS_RESULTS)/5_2_route.odb)
	$(call stamp,eco,$(eco_settings); cat flow/eco.tcl,$(ORFS_RESULTS)/5_3_fillcell.odb)
	$(call stamp,finish,$(finish_settings); cat flow/final_report.tcl,$(ORFS_LOGS)/6_report.log)

# Own checks of the targets that sign-off does not measure
include tools/checks.mk
include checks/checks.mk
include checks/spares.mk

# Sign-off of the sources: lock, design.json, the bench on the RTL, coverage and mutants
SIGNOFF_OUT ?= $(BUILD)/signoff-bench
.PHONY: bench-signoff ci
bench-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)

# The README's test command: what CI runs on every landing
ci: bench-signoff ci-flow

# Full sign-off from a clean checkout: the layout to GDS, the hand-off views, the command,
# the own checks, each own check's failing case and the hand mutants.
# SIGNOFF_FLAGS=--release runs the command with the release bars.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory views
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff
	$(MAKE) --no-print-directory check-own
	$(MAKE) --no-print-directory check-cases-own
	$(MAKE) --no-print-directory hand-mutants
	$(MAKE) --no-print-directory unit-mutants

# Hand mutants of the count clear: each must fail the bench, and a mutant that changes
# nothing must survive, so that the check is seen to fail on it
MUTANTS_OUT = $(BUILD)/hand_mutants

.PHONY: hand-mutants
hand-mutants:
	if checks/hand_mutants.sh . $(MUTANTS_OUT) tests/mutants/*.patch tests/cases/noop_mutant.patch \
	  > $(MUTANTS_OUT).log 2>&1; then cat $(MUTANTS_OUT).log; echo "hand mutants: the no-op mutant was killed"; exit 1; fi
	cat $(MUTANTS_OUT).log
	for name in $(basename $(notdir $(wildcard tests/mutants/*.patch))); do \
	  grep -q "^$$name: killed by" $(MUTANTS_OUT).log || { echo "hand mutants: $$name is not killed"; exit 1; }; done
	grep -q '^clean copy: [0-9]* passed' $(MUTANTS_OUT).log
	grep -q '^noop_mutant: SURVIVES' $(MUTANTS_OUT).log && echo "hand mutants: the check fails on the no-op mutant, as expected"

# Register-file mutants against the slice's unit bench, judged as the hand mutants are
UNIT_MUTANTS = $(wildcard tests/units/regfile_mutants/*.patch)
UNIT_MUTANTS_OUT = $(BUILD)/unit_mutants
UNIT_MUTANTS_LOG = $(UNIT_MUTANTS_OUT)/summary.log

.PHONY: unit-mutants
unit-mutants:
	@test -n "$(UNIT_MUTANTS)" || { echo "unit mutants: no patch in tests/units/regfile_mutants"; exit 1; }
	mkdir -p $(UNIT_MUTANTS_OUT)
	if checks/unit_mutants.sh . $(UNIT_MUTANTS_OUT) rfi_regfile_write_tb tests/units/rfi_regfile_write_tb.sv \
	  $(UNIT_MUTANTS) tests/cases/noop_regfile_mutant.patch > $(UNIT_MUTANTS_LOG) 2>&1; then \
	  cat $(UNIT_MUTANTS_LOG); echo "unit mutants: the no-op mutant was killed"; exit 1; fi
	cat $(UNIT_MUTANTS_LOG)
	for name in $(basename $(notdir $(UNIT_MUTANTS))); do \
	  grep -q "^$$name: killed (" $(UNIT_MUTANTS_LOG) || { echo "unit mutants: $$name is not killed"; exit 1; }; done
	grep -q '^clean copy: BENCH PASS' $(UNIT_MUTANTS_LOG)
	grep -q '^noop_regfile_mutant: SURVIVES' $(UNIT_MUTANTS_LOG) && echo "unit mutants: the check fails on the no-op mutant, as expected"
