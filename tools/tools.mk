# Synthesis and layout tools, and the rules that run them
#
# Included by the top Makefile, which sets DESIGN, BUILD, THREADS, LANES, RTL_FILES and
# FLOW_CONFIG. Synthesis is gatesyn; every layout step runs OpenROAD-flow-scripts on laypnr.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC = constraints/func.sdc

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) constraints/func.sdc constraints/rfi_canceller.sdc $(DESIGN_JSON)
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(SYNTH_DIR) THREADS=$(THREADS) \
	MACROS="fakeram7_2048x39 fakeram_256x128" SYNTH_TOP=$(DESIGN) SYNTH_PARAMETERS="LANES=$(LANES)" \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	$(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046' $(SYNTH_DIR)/synth.log

# Layout: OpenROAD-flow-scripts with laypnr as its OpenROAD
ORFS_HOME = $(abspath $(BUILD)/orfs)
ORFS_RESULTS = $(ORFS_HOME)/results/asap7/$(DESIGN)/base
ORFS_REPORTS = $(ORFS_HOME)/reports/asap7/$(DESIGN)/base
ORFS_LOGS = $(ORFS_HOME)/logs/asap7/$(DESIGN)/base

# The netlist and SDC are copied in by content, and make is told to take them as given,
# so that the flow never runs its own synthesis.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_HOME) \
	SYNTH_DIR=$(abspath $(SYNTH_DIR)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* FAx1_*" \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# A database read by the layout tool, written out as DEF
define write-def
	LAYOUT_DB=$(1) LAYOUT_DEF=$(2) $(PNR_EXE) -no_init -exit -threads $(THREADS) flow/write_def.tcl \
	  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# A check script on a layout; its inputs come by environment variables
run-layout-check = $(PNR_EXE) -no_init -exit -threads $(THREADS) $(1)
