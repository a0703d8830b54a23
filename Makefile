# rfi_canceller: synthesis, floorplan, placement and their checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN = rfi_canceller
BUILD ?= build/$(DESIGN)
THREADS ?= 8
LANES ?= 4
FLOW_CONFIG = flow/config.mk
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

include tools/tools.mk

PLACED_ODB = $(ORFS_RESULTS)/3_place.odb
PLACED_DEF = $(BUILD)/place/$(DESIGN).def
STAMPS = $(BUILD)/stamps

.PHONY: synth floorplan place early floorplan-check check-cases regfile stamps

synth: $(SYNTH_NETLIST)

floorplan: stamps
	$(ORFS) floorplan

place: stamps
	$(ORFS) place
	$(MAKE) --no-print-directory $(PLACED_DEF)

$(PLACED_DEF): $(PLACED_ODB) flow/write_def.tcl
	mkdir -p $(@D)
	$(call write-def,$(PLACED_ODB),$@)

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(BUILD)/early

# Floorplan and scan targets, SLVT share and utilization of the placed design
floorplan-check: $(PLACED_ODB)
	mkdir -p $(BUILD)/checks
	LAYOUT_DB=$(PLACED_ODB) FLOW_CONFIG=$(FLOW_CONFIG) \
	  $(call run-layout-check,flow/checks/floorplan.tcl) | tee $(BUILD)/checks/floorplan.txt
	LAYOUT_DB=$(PLACED_ODB) $(call run-layout-check,flow/checks/slvt_share.tcl) | tee $(BUILD)/checks/slvt.txt
	LAYOUT_DB=$(PLACED_ODB) $(call run-layout-check,flow/checks/utilization.tcl) | tee $(BUILD)/checks/utilization.txt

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

stamps: $(SYNTH_NETLIST)
	$(call stamp,netlist,cat $(SYNTH_NETLIST) constraints/rfi_canceller.sdc; $(common_settings),$(ORFS_RESULTS)/1_2_yosys.v)
	@mkdir -p $(ORFS_RESULTS)
	@if [ ! -f $(ORFS_RESULTS)/1_2_yosys.v ]; then \
	  cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v; \
	  cp constraints/rfi_canceller.sdc $(ORFS_RESULTS)/1_2_yosys.sdc; \
	  rm -f $(ORFS_RESULTS)/1_synth.odb; fi
	$(call stamp,floorplan,$(floorplan_settings); cat flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl,$(ORFS_RESULTS)/2_1_floorplan.odb)
	$(call stamp,macros,cat flow/macros.tcl flow/regions.tcl,$(ORFS_RESULTS)/2_2_floorplan_macro.odb)
	$(call stamp,taps,cat flow/taps.tcl,$(ORFS_RESULTS)/2_3_floorplan_tapcell.odb)
	$(call stamp,pdn,cat flow/pdn.tcl,$(ORFS_RESULTS)/2_4_floorplan_pdn.odb)
	$(call stamp,placement,$(placement_settings); cat flow/scan_stitch.tcl,$(ORFS_RESULTS)/3_1_place_gp_skip_io.odb)
