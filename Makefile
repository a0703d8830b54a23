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

.PHONY: synth floorplan place cts route final equiv early floorplan-check check-cases constraints regfile pictures ci-flow stamps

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

# Continuous integration: the flow at full size through detailed routing, and its checks
ci-flow:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory early floorplan-check check-cases constraints
	$(MAKE) --no-print-directory final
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
ci: bench-signoff ci-flow ci-eco

# Full sign-off from a clean checkout: the layout to GDS, the hand-off views, the command,
# the own checks and each own check's failing case, for release 1.3 and then for ECO 2.
# SIGNOFF_FLAGS=--release runs the command with the release bars.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory views
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff
	$(MAKE) --no-print-directory check-own
	$(MAKE) --no-print-directory check-cases-own
	$(MAKE) --no-print-directory eco-signoff

# ECO 2 on release 1.3: a count clear on COMMIT bit 2 and ID version 2, with spare cells
# and metal alone. The patched copy of the sources is synthesized as the equivalence
# reference only, and the ECO stage works on release 1.3's routed layout of the same build
# in a layout folder of its own, so that the checks above run on it with ECO_MAKE.
ECO_BUILD = build/$(DESIGN)-eco2
ECO_JSON = eco/design.json
ECO_PATCHES = eco/count_clear.patch
ECO_SOURCE = $(ECO_BUILD)/src
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_JSON) \
	SDC_DIR=$(ECO_SOURCE)/constraints FUNC_SDC=$(ECO_SOURCE)/constraints/func.sdc

.PHONY: eco-source eco-synth eco-layout eco-final eco-equiv eco

# Files whose content is unchanged keep their times, so that synthesis runs again only
# after a real change
eco-source:
	rm -rf $(ECO_SOURCE).new && mkdir -p $(ECO_SOURCE).new
	cp -r rtl tb model doc constraints $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE).new < $$patch || exit 1; done
	mkdir -p $(ECO_SOURCE) && rsync -rc --delete $(ECO_SOURCE).new/ $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE).new

eco-synth: eco-source
	$(ECO_MAKE) synth

eco-layout: eco-synth
	$(ECO_MAKE) eco-stage

eco-final: eco-layout
	$(ECO_MAKE) eco-finish

eco-equiv:
	$(ECO_MAKE) EQUIV_NAMES=$(ECO_BUILD)/eco2/eco2.txt equiv

eco: eco-final eco-equiv

# The ECO stage, run with BUILD=$(ECO_BUILD): the logic mapped onto spares (the ECO file),
# connections and stub cuts on release 1.3's DEF, a scratch route of the nets that gain pins
# spliced back, and the router's check of the result.
# It is redone when release 1.3's layout, the patched constraints or the scripts change.
RELEASE_BUILD = build/$(DESIGN)
RELEASE_RESULTS = $(abspath $(RELEASE_BUILD))/orfs/results/asap7/$(DESIGN)/base
ECO_DIR = $(BUILD)/eco2
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ECO_STAGE_INPUTS = $(RELEASE_BUILD)/final/$(DESIGN).def $(RELEASE_RESULTS)/6_final.v $(RELEASE_RESULTS)/6_final.spef \
	$(RELEASE_RESULTS)/3_3_spares.txt $(RELEASE_RESULTS)/6_final.sdc \
	flow/eco2_netlist.py flow/eco2_logic.py flow/eco2_wires.py flow/eco2_arrivals.tcl flow/eco2_route.tcl flow/eco2_load.tcl \
	$(ECO_ROUTER_TCL)
LAYOUT_ENV_RELEASE = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(RELEASE_RESULTS)/6_final.v SDC=constraints/func.sdc \
	SPEF=$(RELEASE_RESULTS)/6_final.spef
eco-route = PLATFORM_DIR=$(PLATFORM_DIR) ECO_ROUTER_TCL=$(ECO_ROUTER_TCL) ECO_CUT_DEF=$(1) ECO_NETS=$(ECO_DIR)/eco2_nets.txt \
	ECO_SCRATCH_DEF=$(ECO_DIR)/scratch_$(2).def ECO_DRC=$(ECO_DIR)/scratch_$(2)_drc.rpt \
	$(call run-layout-check,flow/eco2_route.tcl) > $(ECO_DIR)/scratch_$(2).log 2>&1 \
	  || { tail -5 $(ECO_DIR)/scratch_$(2).log; exit 1; }; \
	$(call router_clean,$(ECO_DIR)/scratch_$(2)_drc.rpt) || { echo "eco: violations left in the scratch route"; exit 1; }

.PHONY: eco-stage eco-finish
eco-stage:
	@test -f $(RELEASE_BUILD)/final/$(DESIGN).def || { echo "eco: release 1.3's routed layout is missing (make final)"; exit 1; }
	$(call stamp,eco2,sha256sum $(ECO_STAGE_INPUTS),$(ORFS_RESULTS)/6_1_fill.odb)
	if [ ! -f $(ORFS_RESULTS)/6_1_fill.odb ]; then \
	  rm -rf $(ECO_DIR) $(ORFS_LOGS)/6_report.log && mkdir -p $(ECO_DIR) $(ORFS_RESULTS); \
	  $(LAYOUT_ENV_RELEASE) CORNER=SS LEAF_ARRIVALS=$(ECO_DIR)/leaf_arrivals.txt $(STA) flow/eco2_arrivals.tcl \
	    > $(ECO_DIR)/leaf_arrivals.log 2>&1 || { tail -5 $(ECO_DIR)/leaf_arrivals.log; exit 1; }; \
	  python3 flow/eco2_logic.py --netlist $(RELEASE_RESULTS)/6_final.v --def $(RELEASE_BUILD)/final/$(DESIGN).def \
	    --spares $(RELEASE_RESULTS)/3_3_spares.txt --arrivals $(ECO_DIR)/leaf_arrivals.txt --platform $(PLATFORM_DIR) \
	    --eco $(ECO_DIR)/eco2.txt || exit 1; \
	  python3 flow/eco2_wires.py edit --start $(RELEASE_BUILD)/final/$(DESIGN).def --eco $(ECO_DIR)/eco2.txt \
	    --lef $(ECO_LEFS) --out $(ECO_DIR)/eco2_cut.def --nets $(ECO_DIR)/eco2_nets.txt > $(ECO_DIR)/edit.log || exit 1; \
	  $(call eco-route,$(ECO_DIR)/eco2_cut.def,route); \
	  python3 flow/eco2_wires.py splice --cut $(ECO_DIR)/eco2_cut.def --scratch $(ECO_DIR)/scratch_route.def \
	    --nets $(ECO_DIR)/eco2_nets.txt --out $(ECO_DIR)/eco2_routed.def > $(ECO_DIR)/splice.log || exit 1; \
	  PLATFORM_DIR=$(PLATFORM_DIR) ECO_ROUTER_TCL=$(ECO_ROUTER_TCL) ECO_ROUTED_DEF=$(ECO_DIR)/eco2_routed.def ECO_RELEASE_SDC=$(RELEASE_RESULTS)/6_final.sdc ECO_FILE=$(ECO_DIR)/eco2.txt \
	    ECO_DB=$(ORFS_RESULTS)/6_1_fill.odb ECO_DB_SDC=$(ORFS_RESULTS)/6_1_fill.sdc ECO_DRC=$(ECO_DIR)/eco2_drc.rpt \
	    $(call run-layout-check,flow/eco2_load.tcl) > $(ECO_DIR)/load.log 2>&1 || { grep -E 'FAIL|Error' $(ECO_DIR)/load.log; exit 1; }; \
	fi
	tail -1 $(ECO_DIR)/edit.log
	cat $(ECO_DIR)/splice.log
	grep 'ECO 2 layout' $(ECO_DIR)/load.log

# Final report, netlist, parasitics and GDS, as for release 1.3
eco-finish:
	if [ ! -f $(ORFS_LOGS)/6_report.log ]; then cp $(ORFS_RESULTS)/6_1_fill.sdc $(ORFS_RESULTS)/6_final.sdc && \
	  $(ORFS) do-6_report do-gds; fi
	mkdir -p $(FINAL)
	cp $(ORFS_RESULTS)/6_final.def $(FINAL)/$(DESIGN).def
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL)/$(DESIGN).gds

# Own checks on the ECO layout. The spare check reads the ECO file, the pins are compared
# with release 1.3's LEF, and the chains with the order that release 1.3's tree stage wrote.
ECO_RESULTS = $(abspath $(ECO_BUILD))/orfs/results/asap7/$(DESIGN)/base
ECO_LOGS = $(abspath $(ECO_BUILD))/orfs/logs/asap7/$(DESIGN)/base
RELEASE_LOGS = $(abspath $(RELEASE_BUILD))/orfs/logs/asap7/$(DESIGN)/base
ECO_FILE = $(ECO_BUILD)/eco2/eco2.txt
ECO_CHECK_SETTINGS = SPARE_CHECK=check-spares-eco SPARE_CASES=check-spares-eco-cases \
	SPARE_PLAN=$(RELEASE_RESULTS)/3_3_spares.txt PINS_REFERENCE=37a1708:views/rfi_canceller.lef \
	ORDER_REPORT=$(RELEASE_LOGS)/4_1_cts.log

.PHONY: ci-eco eco-signoff eco-chain-check eco-cell-count eco-mutants

eco-chain-check:
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) CTS_ODB=$(ECO_RESULTS)/6_final.odb \
	  SCAN_ORDER=$(RELEASE_RESULTS)/4_1_scan_order.txt chain-check chain-check-case

# Cells by kind with the used spares in a row of their own: release 1.3's stages up to fill,
# then the ECO's finish
ECO_CELLS = $(ECO_BUILD)/checks/own/cell_count
ECO_CELL_RECORD ?= $(ECO_CELLS)/record.rst
ECO_RUN ?= eco2

eco-cell-count:
	mkdir -p $(ECO_CELLS)
	for stage in $(CELL_STAGES); do \
	  results=$(RELEASE_RESULTS); case $$stage in 6_*) results=$(ECO_RESULTS);; esac; \
	  nets=$$([ $$stage = 6_final ] && echo $(ECO_CELLS)/$$stage.nets); \
	  LAYOUT_DB=$$results/$$stage.odb CELL_LIST=$(ECO_CELLS)/$$stage.cells CELL_NETS=$$nets \
	    $(call run-layout-check,checks/cell_list.tcl) > $(ECO_CELLS)/$$stage.log 2>&1 \
	    || { tail -5 $(ECO_CELLS)/$$stage.log; exit 1; }; \
	done
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(ECO_RESULTS)/6_final.v SDC=$(ECO_SOURCE)/constraints/func.sdc \
	  SPEF=$(ECO_RESULTS)/6_final.spef CORNER=FF CLOCK_ARRIVALS=$(ECO_CELLS)/clock_arrivals_FF.txt $(STA) \
	  checks/clock_arrival.tcl > $(ECO_CELLS)/clock_arrival.log 2>&1 || { tail -5 $(ECO_CELLS)/clock_arrival.log; exit 1; }
	test -f $(ECO_CELL_RECORD) || cp runs/cell_count.rst $(ECO_CELL_RECORD)
	python3 checks/cell_count.py --netlist $(SYNTH_NETLIST) \
	  $(foreach stage,$(CELL_STAGES),--stage $(stage)=$(ECO_CELLS)/$(stage).cells) \
	  --nets $(ECO_CELLS)/6_final.nets --arrivals $(ECO_CELLS)/clock_arrivals_FF.txt \
	  $(addprefix --log ,$(wildcard $(RELEASE_LOGS)/[1-5]_*.log) $(wildcard $(ECO_LOGS)/6_*.log)) \
	  --run $(ECO_RUN) --eco $(ECO_FILE) --metrics $(ECO_LOGS)/6_report.json \
	  --tables $(ECO_CELLS)/tables.rst --record $(ECO_CELL_RECORD)

# CI: the ECO's sources against its bench, its stage, equivalence, spare and chain checks
ci-eco: eco-source
	signoff run signoff/$(DESIGN)_eco2.toml --only lock,design,bench --out $(ECO_BUILD)/signoff-bench
	$(MAKE) --no-print-directory eco
	$(ECO_MAKE) $(ECO_CHECK_SETTINGS) check-spares-eco check-spares-eco-cases
	$(MAKE) --no-print-directory eco-chain-check

# Sign-off of ECO 2: its views, the command, the own checks, the hand mutants and the
# checks' failing cases
eco-signoff: ci-eco
	$(MAKE) --no-print-directory eco-mutants
	$(ECO_MAKE) views
	signoff run signoff/$(DESIGN)_eco2.toml $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff
	$(ECO_MAKE) $(ECO_CHECK_SETTINGS) check-own
	$(MAKE) --no-print-directory eco-cell-count
	$(ECO_MAKE) $(ECO_CHECK_SETTINGS) check-cases-own

# Picture of the ECO: the used spares and the nets that gained pins in yellow over the dimmed
# layout of the area: make eco-picture
ECO_PICTURE ?= runs/eco2_spares.png
ECO_PICTURE_AREA = 60 206 200 246
ECO_PICTURE_OUT = $(ECO_BUILD)/checks/eco_picture

define eco-picture-of
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(ECO_BUILD)/final/$(DESIGN).def \
	  PICTURE=$(ECO_PICTURE_OUT)/$(1).png PICTURE_MODE=$(1) PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_RESOLUTION=0.02 \
	  ECO_FILE=$(ECO_FILE) ECO_NETS=$(ECO_BUILD)/eco2/eco2_nets.txt \
	  $(PICTURE_EXE) -no_init -exit -threads $(THREADS) checks/eco2_picture.tcl > $(ECO_PICTURE_OUT)/$(1).log 2>&1 \
	  || { tail -5 $(ECO_PICTURE_OUT)/$(1).log; exit 1; }
endef

.PHONY: eco-picture
eco-picture:
	mkdir -p $(ECO_PICTURE_OUT)
	$(call eco-picture-of,layout)
	$(call eco-picture-of,eco)
	convert $(ECO_PICTURE_OUT)/eco.png -fill white -fuzz 10% +opaque black -morphology Dilate Disk:1 \
	  -fill yellow -opaque white -transparent black $(ECO_PICTURE_OUT)/mask.png
	convert $(ECO_PICTURE_OUT)/layout.png -modulate 60,30 $(ECO_PICTURE_OUT)/mask.png -composite \
	  -resize 1400x -colors 48 $(ECO_PICTURE)

# The ECO file as tables for the run record: make eco-table RUN=name
.PHONY: eco-table
eco-table:
	@test -n "$(RUN)" || { echo "FAIL ECO table: no run named, give RUN="; exit 1; }
	python3 checks/eco2_table.py $(ECO_FILE) $(RUN) runs/eco2_file.rst

# Hand mutants of the ECO's sources: each must fail the patched bench, and a mutant that
# changes nothing must survive, so that the check is seen to fail on it
ECO_MUTANTS_OUT = $(ECO_BUILD)/mutants

eco-mutants: eco-source
	if checks/eco2_mutants.sh $(ECO_SOURCE) $(ECO_MUTANTS_OUT) eco/mutants/*.patch tests/cases/eco2_noop.patch \
	  > $(ECO_MUTANTS_OUT).log 2>&1; then cat $(ECO_MUTANTS_OUT).log; echo "eco mutants: the no-op mutant was killed"; exit 1; fi
	cat $(ECO_MUTANTS_OUT).log
	for name in $(basename $(notdir $(wildcard eco/mutants/*.patch))); do \
	  grep -q "^$$name: killed by" $(ECO_MUTANTS_OUT).log || { echo "eco mutants: $$name is not killed"; exit 1; }; done
	grep -q '^clean copy: [0-9]* passed' $(ECO_MUTANTS_OUT).log
	grep -q '^eco2_noop: SURVIVES' $(ECO_MUTANTS_OUT).log && echo "eco mutants: the check fails on the no-op mutant, as expected"
