# The project's own checks of what sign-off does not measure
#
# Included by the top Makefile after tools/tools.mk and tools/checks.mk, which give
# PLATFORM_DIR, ORFS_RESULTS, ORFS_LOGS, PLACED_ODB, SYNTH_NETLIST, CHECK_SIM and CHECK_LAYOUT.

CHECKS_OUT ?= $(BUILD)/checks/own
KIT_VERILOG ?= $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODELS = rtl/sim/fakeram7_2048x39.sv rtl/sim/fakeram_256x128.sv
RTL_LIST = rtl/$(DESIGN).f

# Inputs, by stage
RESET_NETLIST ?= $(SYNTH_NETLIST)
FINAL_NETLIST ?= $(ORFS_RESULTS)/6_final.v
FINAL_SPEF ?= $(ORFS_RESULTS)/6_final.spef
SCAN_DB ?= $(ORFS_RESULTS)/6_final.odb
STITCH_LOG ?= $(ORFS_LOGS)/3_1_place_gp_skip_io.log
FUNC_SDC = constraints/func.sdc

STA ?= sta -no_splash -threads 4 -exit
VERILATOR ?= verilator
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(FINAL_NETLIST) SDC=$(FUNC_SDC) SPEF=$(FINAL_SPEF)

.PHONY: check-own check-reset-rtl check-reset-netlist check-scan check-power check-regfile check-clocks check-cases-own

check-own: check-reset-rtl check-reset-netlist check-scan check-clocks check-power check-regfile

# Cell models, four-state and two-state
$(CHECKS_OUT)/cells.v: checks/cell_models.py
	mkdir -p $(@D)
	python3 checks/cell_models.py $(KIT_VERILOG) $@

$(CHECKS_OUT)/cells_two_state.v: checks/cell_models.py $(FINAL_NETLIST)
	mkdir -p $(@D)
	python3 checks/cell_models.py --two-state $(KIT_VERILOG) $@ --netlist $(FINAL_NETLIST)

# Control outputs known after both resets
check-reset-rtl:
	mkdir -p $(CHECKS_OUT)
	$(CHECK_SIM) $$(cat $(RTL_LIST)) rtl/sim/*.sv checks/reset_x_tb.sv --top reset_x_tb \
	  > $(CHECKS_OUT)/reset_rtl.log 2>&1 || { tail -5 $(CHECKS_OUT)/reset_rtl.log; exit 1; }
	grep -E '^(FIGURE|PASS|FAIL)' $(CHECKS_OUT)/reset_rtl.log
	grep -q '^PASS reset' $(CHECKS_OUT)/reset_rtl.log

check-reset-netlist: $(CHECKS_OUT)/cells.v
	python3 checks/cell_models.py $(KIT_VERILOG) $(CHECKS_OUT)/cells.v --netlist $(RESET_NETLIST)
	$(CHECK_SIM) $(CHECKS_OUT)/cells.v $(SRAM_MODELS) $(RESET_NETLIST) checks/reset_x_tb.sv --top reset_x_tb \
	  > $(CHECKS_OUT)/reset_netlist.log 2>&1 || { tail -5 $(CHECKS_OUT)/reset_netlist.log; exit 1; }
	grep -E '^(FIGURE|PASS|FAIL)' $(CHECKS_OUT)/reset_netlist.log
	grep -q '^PASS reset' $(CHECKS_OUT)/reset_netlist.log

# Scan shift through every chain of the stitched layout
$(CHECKS_OUT)/scan_netlist.v: $(SCAN_DB) checks/write_netlist.tcl
	mkdir -p $(@D)
	LAYOUT_DB=$(SCAN_DB) LAYOUT_NETLIST=$@ $(CHECK_LAYOUT) checks/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }

define scan-shift
	python3 checks/cell_models.py $(KIT_VERILOG) $(CHECKS_OUT)/cells.v --netlist $(1)
	cycles=$$(python3 checks/scan_chains.py --cycles --netlist $(1) $(if $(wildcard $(STITCH_LOG)),--stitch-log $(STITCH_LOG))) && \
	$(CHECK_SIM) $(CHECKS_OUT)/cells.v $(SRAM_MODELS) $(1) checks/scan_shift_tb.sv --top scan_shift_tb +cycles=$$cycles \
	  > $(2) 2>&1 || { tail -5 $(2); exit 1; }
	python3 checks/scan_chains.py $(2) --netlist $(1) $(if $(wildcard $(STITCH_LOG)),--stitch-log $(STITCH_LOG))
endef

check-scan: $(CHECKS_OUT)/scan_netlist.v $(CHECKS_OUT)/cells.v
	$(call scan-shift,$(CHECKS_OUT)/scan_netlist.v,$(CHECKS_OUT)/scan.log)

# Idle against full-load power, from the workload on the final netlist at the typical corner
POWER_OUT = $(CHECKS_OUT)/power
POWER_SIM = $(POWER_OUT)/obj/power_window
POWER_SCOPE ?= power_window/bench/dut

# Small functions at -O1 and cold code at -O0: at Verilator's default the trace set-up of the
# full netlist takes hours to compile
$(POWER_SIM): $(FINAL_NETLIST) $(CHECKS_OUT)/cells_two_state.v checks/power_window.sv $(BENCH_FILES)
	mkdir -p $(POWER_OUT)
	$(VERILATOR) --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --timescale 1ns/1ps -j 4 --top-module power_window \
	  --output-split-cfuncs 5000 --output-split-ctrace 5000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
	  --Mdir $(POWER_OUT)/obj -o power_window \
	  $(CHECKS_OUT)/cells_two_state.v $(SRAM_MODELS) $(FINAL_NETLIST) $(BENCH_FILES) checks/power_window.sv \
	  > $(POWER_OUT)/build.log 2>&1 || { tail -20 $(POWER_OUT)/build.log; exit 1; }

# The windows come from a whole run, which must pass, and each window is then dumped on its own.
# Every run gets the same seed, because Verilator picks one at random otherwise.
POWER_RUN = $(POWER_SIM) +test=workload +verilator+seed+7 +verilator+rand+reset+2

check-power: $(POWER_SIM)
	$(POWER_RUN) > $(POWER_OUT)/workload.log 2>&1 || { tail -5 $(POWER_OUT)/workload.log; exit 1; }
	grep -q '^BENCH PASS' $(POWER_OUT)/workload.log || { tail -5 $(POWER_OUT)/workload.log; exit 1; }
	python3 checks/figures.py $(POWER_OUT)/workload.log load_start_ns load_end_ns idle_start_ns idle_end_ns \
	  > $(POWER_OUT)/windows.txt
	set -e; set -- $$(cat $(POWER_OUT)/windows.txt); \
	$(POWER_RUN) +window_start_ns=$$1 +window_end_ns=$$2 +activity=$(POWER_OUT)/load_raw.saif \
	  > $(POWER_OUT)/load.log 2>&1 & load=$$!; \
	$(POWER_RUN) +window_start_ns=$$3 +window_end_ns=$$4 +activity=$(POWER_OUT)/idle_raw.saif \
	  > $(POWER_OUT)/idle.log 2>&1 & idle=$$!; \
	wait $$load || { tail -5 $(POWER_OUT)/load.log; exit 1; }; \
	wait $$idle || { tail -5 $(POWER_OUT)/idle.log; exit 1; }; \
	for window in load idle; do \
	  grep -q '^activity:' $(POWER_OUT)/$$window.log || { tail -5 $(POWER_OUT)/$$window.log; exit 1; }; \
	done; \
	python3 checks/saif_window.py $(POWER_OUT)/load_raw.saif $(POWER_OUT)/load.saif $$1 $$2 --keep power_window; \
	python3 checks/saif_window.py $(POWER_OUT)/idle_raw.saif $(POWER_OUT)/idle.saif $$3 $$4 --keep power_window
	$(LAYOUT_ENV) CORNER=TT SAIF_SCOPE=$(POWER_SCOPE) \
	  SAIF_LOAD=$(POWER_OUT)/load.saif SAIF_IDLE=$(POWER_OUT)/idle.saif \
	  $(STA) checks/power.tcl > $(POWER_OUT)/power.txt 2>&1; status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL)' $(POWER_OUT)/power.txt || tail -5 $(POWER_OUT)/power.txt; exit $$status

# Register file area and read slack at the slow corner
check-regfile: $(FINAL_NETLIST) $(FINAL_SPEF)
	mkdir -p $(CHECKS_OUT)
	$(LAYOUT_ENV) CORNER=SS $(STA) checks/regfile.tcl > $(CHECKS_OUT)/regfile.txt 2>&1; status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL)' $(CHECKS_OUT)/regfile.txt || tail -5 $(CHECKS_OUT)/regfile.txt; exit $$status

# Insertion delay and skew of both clocks at every corner
check-clocks: $(FINAL_NETLIST) $(FINAL_SPEF)
	mkdir -p $(CHECKS_OUT)
	for corner in SS TT FF; do \
	  $(LAYOUT_ENV) CORNER=$$corner $(STA) checks/clock_latency.tcl > $(CHECKS_OUT)/clocks_$$corner.txt 2>&1; status=$$?; \
	  grep -E '^(FIGURE|PASS|FAIL)' $(CHECKS_OUT)/clocks_$$corner.txt || tail -5 $(CHECKS_OUT)/clocks_$$corner.txt; \
	  [ $$status -eq 0 ] || exit $$status; \
	done

# Each check must fail on its bad input, and with its own message
expect-failure = if $(1) > $(CHECKS_OUT)/cases/$(2).log 2>&1; then \
	  echo "$(2): passed a bad input"; exit 1; \
	elif ! grep -q -e '$(3)' $(CHECKS_OUT)/cases/$(2).log; then \
	  tail -5 $(CHECKS_OUT)/cases/$(2).log; echo "$(2): failed on its bad input without '$(3)'"; exit 1; \
	else echo "$(2): failed on its bad input, as expected"; fi

check-cases-own: $(CHECKS_OUT)/cells.v $(CHECKS_OUT)/scan_netlist.v $(FINAL_SPEF)
	mkdir -p $(CHECKS_OUT)/cases
	$(call expect-failure,$(CHECK_SIM) $(CHECKS_OUT)/cells.v tests/cases/reset_unknown_ready.v checks/reset_x_tb.sv --top reset_x_tb,reset,FAIL reset)
	python3 checks/scan_cut.py $(CHECKS_OUT)/scan_netlist.v $(CHECKS_OUT)/cases/scan_cut.v
	$(call expect-failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECKS_OUT=$(CHECKS_OUT) STITCH_LOG= scan-cut,scan,^FAIL scan shift)
	$(call expect-failure,python3 checks/figures.py tests/cases/workload_without_idle.log load_start_ns load_end_ns idle_start_ns idle_end_ns,power_windows,idle_start_ns idle_end_ns not in)
	$(call expect-failure,python3 checks/saif_window.py tests/cases/activity_without_nets.saif $(CHECKS_OUT)/cases/empty.saif 0 10,power_activity,no nets)
	$(call expect-failure,$(LAYOUT_ENV) SPEF= CORNER=TT SAIF_SCOPE=$(POWER_SCOPE) SAIF_LOAD=tests/cases/activity_without_nets.saif \
	  SAIF_IDLE=tests/cases/activity_without_nets.saif $(STA) checks/power.tcl,power,^FAIL idle power: the load activity)
	$(call expect-failure,$(LAYOUT_ENV) SPEF=tests/cases/parasitics_without_nets.spef CORNER=SS $(STA) checks/regfile.tcl,regfile,^FAIL: the parasitics)
	$(call expect-failure,$(LAYOUT_ENV) SPEF=tests/cases/parasitics_without_nets.spef CORNER=SS $(STA) checks/clock_latency.tcl,clocks,^FAIL: the parasitics)
	awk '/^\*D_NET/ && ++nets > 1000 {exit} {print}' $(FINAL_SPEF) > $(CHECKS_OUT)/cases/parasitics_partial.spef
	$(call expect-failure,$(LAYOUT_ENV) SPEF=$(CHECKS_OUT)/cases/parasitics_partial.spef CORNER=SS $(STA) checks/clock_latency.tcl,clocks_partial,^FAIL: the parasitics do not cover)

.PHONY: scan-cut
scan-cut:
	$(call scan-shift,$(CHECKS_OUT)/cases/scan_cut.v,$(CHECKS_OUT)/cases/scan_cut_shift.log)
