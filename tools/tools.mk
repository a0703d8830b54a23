# Synthesis and layout tools, and the rules that run them
#
# Included by the top Makefile, which sets DESIGN, BUILD, THREADS, LANES, RTL_FILES and
# FLOW_CONFIG. Synthesis is gatesyn; every layout step runs OpenROAD-flow-scripts on laypnr.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
PICTURE_EXE ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Cells that neither synthesis nor any layout step may use. DFFHQx4 and DFFLQx4 have no
# scan twin, scan flops come in only at the swap after the floorplan, and latches and clock
# gates only where the RTL instantiates them. FAx1 drives too weakly for a long wire: in the
# ECC count sum it took 380 ps a stage at placement, and it has no larger size. The HB delay
# cells, taken by the hold repairs, drove 19 pins past the 320 ps slew limit at SS (run fx19).
BARRED_CELLS ?= *x1p*_ASAP7* HB*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4_* DFFLQx4_* FAx1_*

# Synthesis bars the xp sizes as well: mapped with them, the netlist missed the clock by
# 163 ps against 79, and placement by 141 ps (run fx18). Every layout repair may use and
# size them (runs/cell_list.rst).
SYNTH_BARRED_CELLS = $(BARRED_CELLS) *xp*_ASAP7*

# Synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC = constraints/func.sdc

$(SYNTH_NETLIST): tools/synth.tcl tools/tools.mk $(RTL_FILES) constraints/func.sdc constraints/rfi_canceller.sdc $(DESIGN_JSON)
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(SYNTH_DIR) THREADS=$(THREADS) \
	MACROS="fakeram7_2048x39 fakeram_256x128" SYNTH_TOP=$(DESIGN) SYNTH_PARAMETERS="LANES=$(LANES)" \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) BARRED_CELLS="$(SYNTH_BARRED_CELLS)" \
	$(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046' $(SYNTH_DIR)/synth.log

# Layout: OpenROAD-flow-scripts with laypnr as its OpenROAD
ORFS_HOME = $(abspath $(BUILD)/orfs)
ORFS_RESULTS = $(ORFS_HOME)/results/asap7/$(DESIGN)/base
ORFS_REPORTS = $(ORFS_HOME)/reports/asap7/$(DESIGN)/base
ORFS_LOGS = $(ORFS_HOME)/logs/asap7/$(DESIGN)/base

# laypnr's own repair settings: go on past ends that cannot meet, take the high effort,
# and aim every step at the sign-off's timing
PNR_SETTINGS ?= PNR_CLOSE_REACHABLE=1 PNR_EFFORT=high PNR_AIM=1

# The netlist and SDC are copied in by content, and make is told to take them as given,
# so that the flow never runs its own synthesis.
ORFS = env $(PNR_SETTINGS) $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_HOME) \
	SYNTH_DIR=$(abspath $(SYNTH_DIR)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(BARRED_CELLS)" \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# A database read by the layout tool, written out as DEF
define write-def
	LAYOUT_DB=$(1) LAYOUT_DEF=$(2) $(PNR_EXE) -no_init -exit -threads $(THREADS) flow/write_def.tcl \
	  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# A check script on a layout; its inputs come by environment variables
run-layout-check = $(PNR_EXE) -no_init -exit -threads $(THREADS) $(1)

# Equivalence of the routed netlist with the RTL
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs
# in the real folder with its inputs one folder below. The scan outputs, which the RTL ties
# low and the chains drive, are taken off both designs, and scan_en is held at 0. Both
# resets are held for four cycles, which clears the core reset's three-stage synchronizer.
EQUIV_DIR = $(BUILD)/equiv
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# A passing run takes under a minute. A real difference has ended as INCONCLUSIVE (exit 2)
# only when the budget ran out, so the budget is kept near ten times the passing run.
EQUIV_BUDGET = 600

comma = ,
empty =
space = $(empty) $(empty)

define run-equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top $(DESIGN) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	sed -e 's/^    scan_in,$$/    scan_in);/' -e '/^    scan_out);$$/d' -e 's/^ output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/' \
	  $(1) > $(EQUIV_DIR)/in/net.v
	! grep -q 'output .*scan_out' $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, hresetn: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: report.json"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	tail -5 $$(realpath $(EQUIV_DIR))/eqcheck.log
endef
