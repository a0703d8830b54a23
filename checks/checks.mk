# The project's own checks of what sign-off does not measure
#
# Included by the top Makefile after tools/tools.mk and tools/checks.mk, which give
# PLATFORM_DIR, ORFS_RESULTS, ORFS_LOGS, PLACED_ODB, SYNTH_NETLIST, CHECK_SIM and CHECK_LAYOUT.

CHECKS_OUT ?= $(BUILD)/checks/own
KIT_VERILOG ?= $(PLATFORM_DIR)/verilog/stdcell
KIT_LIBERTY ?= $(PLATFORM_DIR)/lib/NLDM
SRAM_MODELS = rtl/sim/fakeram7_2048x39.sv rtl/sim/fakeram_256x128.sv

# Inputs, by stage
RESET_NETLIST ?= $(SYNTH_NETLIST)
FINAL_NETLIST ?= $(ORFS_RESULTS)/6_final.v
FINAL_SPEF ?= $(ORFS_RESULTS)/6_final.spef
SCAN_DB ?= $(ORFS_RESULTS)/6_final.odb
ORDER_REPORT ?= $(ORFS_LOGS)/4_1_cts.log
FUNC_SDC = constraints/func.sdc

STA ?= sta -no_splash -threads 4 -exit
VERILATOR ?= verilator
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(FINAL_NETLIST) SDC=$(FUNC_SDC) SPEF=$(FINAL_SPEF)

.PHONY: check-own check-reset-rtl check-reset-netlist check-scan check-power check-regfile check-clocks check-pins check-slvt check-cases-own

check-own: check-reset-rtl check-reset-netlist check-scan check-clocks check-power check-regfile check-pins check-slvt check-spares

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
	$(CHECK_SIM) $(RTL_FILES) rtl/sim/*.sv checks/reset_x_tb.sv --top reset_x_tb \
	  > $(CHECKS_OUT)/reset_rtl.log 2>&1 || { tail -5 $(CHECKS_OUT)/reset_rtl.log; exit 1; }
	grep -E '^(FIGURE|PASS|FAIL)' $(CHECKS_OUT)/reset_rtl.log
	grep -q '^PASS reset' $(CHECKS_OUT)/reset_rtl.log

check-reset-netlist: $(CHECKS_OUT)/cells.v
	python3 checks/cell_models.py $(KIT_VERILOG) $(CHECKS_OUT)/cells.v --netlist $(RESET_NETLIST)
	$(CHECK_SIM) $(CHECKS_OUT)/cells.v $(SRAM_MODELS) $(RESET_NETLIST) checks/reset_x_tb.sv --top reset_x_tb \
	  > $(CHECKS_OUT)/reset_netlist.log 2>&1 || { tail -5 $(CHECKS_OUT)/reset_netlist.log; exit 1; }
	grep -E '^(FIGURE|PASS|FAIL)' $(CHECKS_OUT)/reset_netlist.log
	grep -q '^PASS reset' $(CHECKS_OUT)/reset_netlist.log

# Scan shift through every chain of the layout, against the chain lengths that the reorder
# reported. An empty ORDER_REPORT leaves the lengths out. With a pattern file as the third
# argument, a capture case follows: the pattern holds every write gate's enable low, one edge
# with scan_en low passes, and every storage flop must unload the bit it was loaded with.
$(CHECKS_OUT)/scan_netlist.v: $(SCAN_DB) checks/write_netlist.tcl
	mkdir -p $(@D)
	LAYOUT_DB=$(SCAN_DB) LAYOUT_NETLIST=$@ $(CHECK_LAYOUT) checks/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }

define scan-shift
	$(if $(ORDER_REPORT),test -f $(ORDER_REPORT) || { echo "FAIL scan shift: no reorder report $(ORDER_REPORT)"; exit 1; })
	python3 checks/cell_models.py $(KIT_VERILOG) $(CHECKS_OUT)/cells.v --netlist $(1)
	$(if $(3),python3 checks/scan_chains.py --netlist $(1) --liberty $(KIT_LIBERTY) --write-pattern $(3))
	cycles=$$(python3 checks/scan_chains.py --cycles --netlist $(1) $(if $(ORDER_REPORT),--order-report $(ORDER_REPORT))) || exit 1; \
	$(CHECK_SIM) $(CHECKS_OUT)/cells.v $(SRAM_MODELS) $(1) checks/scan_shift_tb.sv --top scan_shift_tb +cycles=$$cycles \
	  $(if $(3),+capture=$(3)) > $(2) 2>&1 || { tail -5 $(2); exit 1; }
	python3 checks/scan_chains.py $(2) --netlist $(1) $(if $(ORDER_REPORT),--order-report $(ORDER_REPORT)) \
	  $(if $(3),--capture --liberty $(KIT_LIBERTY))
endef

check-scan: $(CHECKS_OUT)/scan_netlist.v $(CHECKS_OUT)/cells.v
	$(call scan-shift,$(CHECKS_OUT)/scan_netlist.v,$(CHECKS_OUT)/scan.log,$(CHECKS_OUT)/scan_pattern.txt)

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

# The idle window is run once more with a COMMIT written at its start, which holds take_armed
# high in the input stage until the next in_sym tone. That run prints the span it dumped (FIGURE
# idle_commit_start_ns and idle_commit_end_ns) only if STATUS still shows the commit pending
# at its end. Its power is stated with no limit.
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
	$(POWER_RUN) +window_start_ns=$$3 +window_end_ns=$$4 +commit_in_idle +activity=$(POWER_OUT)/idle_commit_raw.saif \
	  > $(POWER_OUT)/idle_commit.log 2>&1 & idle_commit=$$!; \
	wait $$load || { tail -5 $(POWER_OUT)/load.log; exit 1; }; \
	wait $$idle || { tail -5 $(POWER_OUT)/idle.log; exit 1; }; \
	wait $$idle_commit || { tail -5 $(POWER_OUT)/idle_commit.log; exit 1; }; \
	for window in load idle idle_commit; do \
	  grep -q '^activity:' $(POWER_OUT)/$$window.log || { tail -5 $(POWER_OUT)/$$window.log; exit 1; }; \
	done; \
	python3 checks/saif_window.py $(POWER_OUT)/load_raw.saif $(POWER_OUT)/load.saif $$1 $$2 --keep power_window; \
	python3 checks/saif_window.py $(POWER_OUT)/idle_raw.saif $(POWER_OUT)/idle.saif $$3 $$4 --keep power_window; \
	pending=$$(python3 checks/figures.py $(POWER_OUT)/idle_commit.log idle_commit_start_ns idle_commit_end_ns) \
	  || { tail -5 $(POWER_OUT)/idle_commit.log; exit 1; }; \
	set -- $$pending; \
	python3 checks/saif_window.py $(POWER_OUT)/idle_commit_raw.saif $(POWER_OUT)/idle_commit.saif $$1 $$2 --keep power_window
	grep -E '^idle commit:' $(POWER_OUT)/idle_commit.log
	$(LAYOUT_ENV) CORNER=TT SAIF_SCOPE=$(POWER_SCOPE) \
	  SAIF_LOAD=$(POWER_OUT)/load.saif SAIF_IDLE=$(POWER_OUT)/idle.saif SAIF_IDLE_COMMIT=$(POWER_OUT)/idle_commit.saif \
	  $(STA) checks/power.tcl > $(POWER_OUT)/power.txt 2>&1; status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL)' $(POWER_OUT)/power.txt || tail -5 $(POWER_OUT)/power.txt; exit $$status

# Power by group from the SAIFs and report of check-power, for runs/idle_power.rst. The run is
# named on the command line, such as GROUPS_RUN="run fx16, commit d53cac9".
POWER_GROUPS_OUT ?= $(POWER_OUT)
GROUPS_RUN ?=

.PHONY: power-groups
power-groups: $(FINAL_NETLIST) $(FINAL_SPEF)
	test -n "$(GROUPS_RUN)" || { echo "power groups: GROUPS_RUN names no run"; exit 1; }
	mkdir -p $(POWER_GROUPS_OUT)
	$(LAYOUT_ENV) CORNER=TT SAIF_SCOPE=$(POWER_SCOPE) \
	  SAIF_LOAD=$(POWER_OUT)/load.saif SAIF_IDLE=$(POWER_OUT)/idle.saif POWER_REPORT=$(POWER_OUT)/power.txt \
	  GROUPS_TABLE=$(POWER_GROUPS_OUT)/groups.rst GROUPS_DETAIL=$(POWER_GROUPS_OUT)/groups_instances.txt \
	  GROUPS_RUN="$(GROUPS_RUN)" $(STA) checks/power_groups.tcl > $(POWER_GROUPS_OUT)/groups.txt 2>&1; status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL)' $(POWER_GROUPS_OUT)/groups.txt || tail -5 $(POWER_GROUPS_OUT)/groups.txt; exit $$status

# Register file area, read slack and the write gates' enable slack at the slow corner
WRITE_GATES ?= u_lane*.u_slice.g_write_gate*.u_cell

check-regfile: $(FINAL_NETLIST) $(FINAL_SPEF)
	mkdir -p $(CHECKS_OUT)
	$(LAYOUT_ENV) CORNER=SS WRITE_GATES='$(WRITE_GATES)' $(STA) checks/regfile.tcl > $(CHECKS_OUT)/regfile.txt 2>&1; status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL)' $(CHECKS_OUT)/regfile.txt || tail -5 $(CHECKS_OUT)/regfile.txt; exit $$status

# Insertion delay and skew of both clocks at every corner, and of the registers behind the
# clock gate CLOCK_BRANCH, by default the input stage's
CLOCK_BRANCH ?= u_gate_input.u_cell

# Every corner runs. A corner passes only with a zero exit and its PASS line.
check-clocks: $(FINAL_NETLIST) $(FINAL_SPEF)
	mkdir -p $(CHECKS_OUT)
	failed=""; \
	for corner in SS TT FF; do \
	  $(LAYOUT_ENV) CORNER=$$corner CLOCK_BRANCH=$(CLOCK_BRANCH) $(STA) checks/clock_latency.tcl > $(CHECKS_OUT)/clocks_$$corner.txt 2>&1; status=$$?; \
	  grep -E '^(FIGURE|EARLY|LATE|PASS|FAIL)' $(CHECKS_OUT)/clocks_$$corner.txt || tail -5 $(CHECKS_OUT)/clocks_$$corner.txt; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS clock latency at $$corner:" $(CHECKS_OUT)/clocks_$$corner.txt; then \
	    failed="$$failed $$corner"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "FAIL clock latency at $$(echo $$failed | wc -w) of 3 corners:$$failed"; exit 1; \
	fi

# SLVT share of the routed layout, with every cell that the tree and the repairs added
ROUTED_ODB ?= $(ORFS_RESULTS)/6_final.odb

check-slvt: $(ROUTED_ODB)
	mkdir -p $(CHECKS_OUT)
	LAYOUT_DB=$(ROUTED_ODB) $(call run-layout-check,flow/checks/slvt_share.tcl) 2>&1 | tee $(CHECKS_OUT)/slvt.txt

# The built abstract's outline and pins against release 1.4's LEF, which release 2.0 must keep
PINS_REFERENCE ?= ce1964a:views/rfi_canceller.lef

check-pins: $(VIEWS)/$(DESIGN).lef
	mkdir -p $(CHECKS_OUT)
	git show $(PINS_REFERENCE) > $(CHECKS_OUT)/pins_reference.lef
	python3 checks/lef_pins.py $(VIEWS)/$(DESIGN).lef $(CHECKS_OUT)/pins_reference.lef | tee $(CHECKS_OUT)/pins.txt

# Each check must fail on its bad input, and with its own message
expect-failure = if $(1) > $(CHECKS_OUT)/cases/$(2).log 2>&1; then \
	  echo "$(2): passed a bad input"; exit 1; \
	elif ! grep -q -e '$(3)' $(CHECKS_OUT)/cases/$(2).log; then \
	  tail -5 $(CHECKS_OUT)/cases/$(2).log; echo "$(2): failed on its bad input without '$(3)'"; exit 1; \
	else echo "$(2): failed on its bad input, as expected"; fi

check-cases-own: $(CHECKS_OUT)/cells.v $(CHECKS_OUT)/scan_netlist.v $(FINAL_SPEF) check-pins check-spares-cases
	mkdir -p $(CHECKS_OUT)/cases
	$(call expect-failure,LAYOUT_DB=$(ROUTED_ODB) SLVT_SHARE_LIMIT=1 $(call run-layout-check,flow/checks/slvt_share.tcl),slvt,SLVT share over 1.0%)
	$(call expect-failure,$(CHECK_SIM) $(CHECKS_OUT)/cells.v tests/cases/reset_unknown_ready.v checks/reset_x_tb.sv --top reset_x_tb,reset,FAIL reset)
	python3 checks/scan_cut.py $(CHECKS_OUT)/scan_netlist.v $(CHECKS_OUT)/cases/scan_cut.v
	$(call expect-failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECKS_OUT=$(CHECKS_OUT) ORDER_REPORT= scan-cut,scan,^FAIL scan shift)
	python3 checks/scan_open_gate.py $(CHECKS_OUT)/scan_netlist.v $(CHECKS_OUT)/cases/scan_open_gate.v
	$(call expect-failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECKS_OUT=$(CHECKS_OUT) scan-open-gate,scan_capture,^FAIL scan capture: [0-9]* of [0-9]* storage flops changed)
	$(call expect-failure,python3 checks/figures.py tests/cases/workload_without_idle.log load_start_ns load_end_ns idle_start_ns idle_end_ns,power_windows,idle_start_ns idle_end_ns not in)
	$(call expect-failure,$(LAYOUT_ENV) CORNER=SS CLOCK_BRANCH=u_no_such_gate $(STA) checks/clock_latency.tcl,clock_branch,^FAIL clock latency at SS: .*no clock gate u_no_such_gate)
	$(call expect-failure,$(LAYOUT_ENV) CORNER=SS CLOCK_SKEW_LIMIT=1 $(STA) checks/clock_latency.tcl,clock_skew,^FAIL clock latency at SS: clk register skew [0-9.]* ps over the limit of 1.0 ps)
	awk '!done && /^ *(DFF|SDF)[A-Za-z0-9]*_ASAP7/ && !/spare/ && sub(/\.CLK\([^)]*\)/, ".CLK()") {done = 1} {print} END {exit !done}' \
	  $(FINAL_NETLIST) > $(CHECKS_OUT)/cases/clock_unconnected.v
	$(call expect-failure,$(LAYOUT_ENV) NETLIST=$(CHECKS_OUT)/cases/clock_unconnected.v CORNER=TT $(STA) checks/clock_latency.tcl,clock_unconnected,^FAIL clock latency at TT: 1 clock pin not measured (first: [^ ]*/CLK))
	rm -f $(CHECKS_OUT)/cases/corners/clocks_*.txt
	$(call expect-failure,CLOCK_SKEW_LIMIT=1 $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECKS_OUT=$(CHECKS_OUT)/cases/corners check-clocks,clock_corners,^FAIL clock latency at 2 of 3 corners: SS FF$$)
	for corner in SS TT FF; do grep -H -E '^(PASS|FAIL) clock latency at' $(CHECKS_OUT)/cases/corners/clocks_$$corner.txt || exit 1; done
	sed '0,/^\( *\)RECT \([0-9.]*\) \([0-9.]*\) /s//\1RECT \2 1\3 /' $(CHECKS_OUT)/pins_reference.lef > $(CHECKS_OUT)/cases/pin_moved.lef
	$(call expect-failure,python3 checks/lef_pins.py $(VIEWS)/$(DESIGN).lef $(CHECKS_OUT)/cases/pin_moved.lef,pins,^FAIL LEF pins: 1 differences)
	$(call expect-failure,python3 checks/saif_window.py tests/cases/activity_without_nets.saif $(CHECKS_OUT)/cases/empty.saif 0 10,power_activity,no nets)
	$(call expect-failure,python3 checks/figures.py tests/cases/idle_commit_taken.log idle_commit_start_ns idle_commit_end_ns,power_idle_commit,idle_commit_start_ns idle_commit_end_ns not in)
	$(call expect-failure,$(LAYOUT_ENV) SPEF= CORNER=TT SAIF_SCOPE=$(POWER_SCOPE) SAIF_LOAD=tests/cases/activity_without_nets.saif \
	  SAIF_IDLE=tests/cases/activity_without_nets.saif $(STA) checks/power.tcl,power,^FAIL idle power: the load activity)
	$(call expect-failure,$(LAYOUT_ENV) SPEF=tests/cases/parasitics_without_nets.spef CORNER=SS $(STA) checks/regfile.tcl,regfile,^FAIL: the parasitics)
	$(call expect-failure,$(LAYOUT_ENV) CORNER=SS WRITE_GATES=u_no_such_gate $(STA) checks/regfile.tcl,write_gates,^FAIL register file: no write gate)
	$(call expect-failure,$(LAYOUT_ENV) SPEF=tests/cases/parasitics_without_nets.spef CORNER=SS $(STA) checks/clock_latency.tcl,clocks,^FAIL: the parasitics)
	awk '/^\*D_NET/ && ++nets > 1000 {exit} {print}' $(FINAL_SPEF) > $(CHECKS_OUT)/cases/parasitics_partial.spef
	$(call expect-failure,$(LAYOUT_ENV) SPEF=$(CHECKS_OUT)/cases/parasitics_partial.spef CORNER=SS $(STA) checks/clock_latency.tcl,clocks_partial,^FAIL: the parasitics do not cover)

.PHONY: scan-cut scan-open-gate
scan-cut:
	$(call scan-shift,$(CHECKS_OUT)/cases/scan_cut.v,$(CHECKS_OUT)/cases/scan_cut_shift.log)

scan-open-gate:
	$(call scan-shift,$(CHECKS_OUT)/cases/scan_open_gate.v,$(CHECKS_OUT)/cases/scan_open_gate_shift.log,$(CHECKS_OUT)/cases/scan_open_gate_pattern.txt)

# Cells by unit and what each layout step adds, from every database of the flow, written into
# runs/cell_count.rst under the name of the run: make cell-count RUN=name
CELL_COUNT_OUT = $(CHECKS_OUT)/cell_count
CELL_STAGES = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
	3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts \
	5_1_grt 5_2_route 5_3_fillcell 6_1_fill 6_final
CELL_RECORD ?= runs/cell_count.rst
CELL_METRICS ?= $(ORFS_LOGS)/6_report.json

# The count's inputs, for the stages given
cell-count-args = --netlist $(SYNTH_NETLIST) \
	$(foreach stage,$(1),--stage $(stage)=$(CELL_COUNT_OUT)/$(stage).cells) \
	--nets $(CELL_COUNT_OUT)/6_final.nets --arrivals $(CELL_COUNT_OUT)/clock_arrivals_FF.txt \
	$(addprefix --log ,$(wildcard $(ORFS_LOGS)/*.log)) --run $(RUN)

.PHONY: cell-count cell-count-cases
cell-count: $(FINAL_NETLIST) $(FINAL_SPEF)
	@test -n "$(RUN)" || { echo "FAIL cell count: no run named, give RUN="; exit 1; }
	mkdir -p $(CELL_COUNT_OUT)
	for stage in $(CELL_STAGES); do \
	  nets=$$([ $$stage = 6_final ] && echo $(CELL_COUNT_OUT)/$$stage.nets); \
	  LAYOUT_DB=$(ORFS_RESULTS)/$$stage.odb CELL_LIST=$(CELL_COUNT_OUT)/$$stage.cells CELL_NETS=$$nets \
	    $(call run-layout-check,checks/cell_list.tcl) > $(CELL_COUNT_OUT)/$$stage.log 2>&1 \
	    || { tail -5 $(CELL_COUNT_OUT)/$$stage.log; exit 1; }; \
	done
	$(LAYOUT_ENV) CORNER=FF CLOCK_ARRIVALS=$(CELL_COUNT_OUT)/clock_arrivals_FF.txt $(STA) checks/clock_arrival.tcl \
	  > $(CELL_COUNT_OUT)/clock_arrival.log 2>&1 || { tail -5 $(CELL_COUNT_OUT)/clock_arrival.log; exit 1; }
	python3 checks/cell_count.py $(call cell-count-args,$(CELL_STAGES)) --metrics $(CELL_METRICS) \
	  --tables $(CELL_COUNT_OUT)/tables.rst --record $(CELL_RECORD)

# The count must fail on a flow report that disagrees, a stage left out, a list cut short
# and a database that is not there
cell-count-cases: cell-count
	mkdir -p $(CHECKS_OUT)/cases
	python3 -c 'import json, sys; metrics = json.load(open(sys.argv[1])); \
	  metrics["finish__design__instance__count__stdcell"] += 1; json.dump(metrics, open(sys.argv[2], "w"))' \
	  $(CELL_METRICS) $(CHECKS_OUT)/cases/metrics_one_more.json
	$(call expect-failure,python3 checks/cell_count.py $(call cell-count-args,$(CELL_STAGES)) \
	  --metrics $(CHECKS_OUT)/cases/metrics_one_more.json --tables $(CHECKS_OUT)/cases/tables.rst,cell_count_sum,^FAIL cell count: the categories add up to)
	$(call expect-failure,python3 checks/cell_count.py $(call cell-count-args,$(filter-out 4_1_cts,$(CELL_STAGES))) \
	  --metrics $(CELL_METRICS) --tables $(CHECKS_OUT)/cases/tables.rst,cell_count_stage,created cells of no known kind)
	head -1000 $(CELL_COUNT_OUT)/5_1_grt.cells > $(CHECKS_OUT)/cases/cut_short.cells
	$(call expect-failure,python3 checks/cell_count.py \
	  $(subst $(CELL_COUNT_OUT)/5_1_grt.cells,$(CHECKS_OUT)/cases/cut_short.cells,$(call cell-count-args,$(CELL_STAGES))) \
	  --metrics $(CELL_METRICS) --tables $(CHECKS_OUT)/cases/tables.rst,cell_count_cut,is cut short)
	$(call expect-failure,LAYOUT_DB=$(CHECKS_OUT)/cases/no_such.odb CELL_LIST=$(CHECKS_OUT)/cases/no_such.cells \
	  $(call run-layout-check,checks/cell_list.tcl),cell_list_missing,^FAIL: no layout database)
	$(call expect-failure,$(LAYOUT_ENV) CORNER=FF CLOCK_ARRIVALS= $(STA) checks/clock_arrival.tcl,clock_arrival,^FAIL: CLOCK_ARRIVALS)

# Register file record: area by role, read paths at SS and a picture of the slices, written
# into runs/register_file.rst under the name of the run: make regfile-record RUN=name
REGFILE_OUT = $(CHECKS_OUT)/regfile
REGFILE_RECORD ?= runs/register_file.rst
REGFILE_PICTURE = runs/register_file_$(RUN).png
REGFILE_DEF ?= $(FINAL)/$(DESIGN).def

.PHONY: regfile-record regfile-record-cases
regfile-record: $(FINAL_NETLIST) $(FINAL_SPEF) $(REGFILE_DEF)
	@test -n "$(RUN)" || { echo "FAIL register file record: no run named, give RUN="; exit 1; }
	mkdir -p $(REGFILE_OUT)
	LAYOUT_DB=$(ORFS_RESULTS)/6_final.odb CELL_LIST=$(REGFILE_OUT)/6_final.cells CELL_NETS=$(REGFILE_OUT)/6_final.nets \
	  $(call run-layout-check,checks/cell_list.tcl) > $(REGFILE_OUT)/cell_list.log 2>&1 \
	  || { tail -5 $(REGFILE_OUT)/cell_list.log; exit 1; }
	$(LAYOUT_ENV) CORNER=SS $(STA) checks/regfile_paths.tcl > $(REGFILE_OUT)/paths.txt 2>&1 \
	  || { tail -5 $(REGFILE_OUT)/paths.txt; exit 1; }
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(REGFILE_DEF) \
	  PICTURE=$(REGFILE_OUT)/slices_full.png PICTURE_RESOLUTION=0.15 \
	  $(PICTURE_EXE) -no_init -exit -threads $(THREADS) checks/regfile_picture.tcl > $(REGFILE_OUT)/picture.log 2>&1 \
	  || { tail -5 $(REGFILE_OUT)/picture.log; exit 1; }
	convert $(REGFILE_OUT)/slices_full.png -resize 900x -colors 16 $(REGFILE_PICTURE)
	python3 checks/regfile_record.py --cells $(REGFILE_OUT)/6_final.cells --nets $(REGFILE_OUT)/6_final.nets \
	  --paths $(REGFILE_OUT)/paths.txt --run $(RUN) --picture $(notdir $(REGFILE_PICTURE)) \
	  --tables $(REGFILE_OUT)/tables.rst --record $(REGFILE_RECORD)

# The record must fail on a timing report without a read path and on a layout that is not there
regfile-record-cases: regfile-record
	mkdir -p $(CHECKS_OUT)/cases
	grep -v -e '^END' -e 'slack' $(REGFILE_OUT)/paths.txt > $(CHECKS_OUT)/cases/paths_without_path.txt
	$(call expect-failure,python3 checks/regfile_record.py --cells $(REGFILE_OUT)/6_final.cells \
	  --nets $(REGFILE_OUT)/6_final.nets --paths $(CHECKS_OUT)/cases/paths_without_path.txt --run $(RUN) \
	  --picture none.png --tables $(CHECKS_OUT)/cases/regfile_tables.rst,regfile_record,holds no read path)
	$(call expect-failure,QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(CHECKS_OUT)/cases/no_such.def \
	  PICTURE=$(CHECKS_OUT)/cases/no_such.png PICTURE_RESOLUTION=0.15 \
	  $(PICTURE_EXE) -no_init -exit -threads $(THREADS) checks/regfile_picture.tcl,regfile_picture,^FAIL: no layout)
