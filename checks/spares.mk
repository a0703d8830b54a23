# Spare modules of the routed layout against the plan of the placement

SPARE_DEF ?= $(FINAL)/$(DESIGN).def
SPARE_PLAN ?= $(ORFS_RESULTS)/3_3_spares.txt
SPARE_LEFS = $(foreach flavour,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SPARE_TABLE ?= runs/spare_table.rst
SPARE_CASE_MODULE ?= a3
SPARE_CASE_INPUT ?= spare_a0_nand0/A

spare-check = python3 checks/spares.py --def $(1) --plan $(2) $(SPARE_LEFS)

.PHONY: check-spares check-spares-cases spare-table

# The layout is not a prerequisite, so that no check starts the flow
check-spares:
	mkdir -p $(CHECKS_OUT)
	set -o pipefail; $(call spare-check,$(SPARE_DEF),$(SPARE_PLAN)) | tee $(CHECKS_OUT)/spares.txt

# A module removed, a spare input moved to a logic net and a plan line that cannot be read.
# The damaged copies of the DEF are deleted once their case has failed as it should.
check-spares-cases:
	mkdir -p $(CHECKS_OUT)/cases
	python3 checks/spare_damage.py --remove-module $(SPARE_CASE_MODULE) $(SPARE_DEF) $(CHECKS_OUT)/cases/spares_module_removed.def
	$(call expect-failure,$(call spare-check,$(CHECKS_OUT)/cases/spares_module_removed.def,$(SPARE_PLAN)),spares_module,^FAIL spare count: .* module $(SPARE_CASE_MODULE) is missing)
	rm $(CHECKS_OUT)/cases/spares_module_removed.def
	python3 checks/spare_damage.py --move-input $(SPARE_CASE_INPUT) $(SPARE_DEF) $(CHECKS_OUT)/cases/spares_input_moved.def
	$(call expect-failure,$(call spare-check,$(CHECKS_OUT)/cases/spares_input_moved.def,$(SPARE_PLAN)),spares_input,^FAIL spare ties: .* $(SPARE_CASE_INPUT) is on net .* and not on its tie net)
	rm $(CHECKS_OUT)/cases/spares_input_moved.def
	sed '$$a module $(SPARE_CASE_MODULE) -' $(SPARE_PLAN) > $(CHECKS_OUT)/cases/spares_plan_broken.txt
	$(call expect-failure,$(call spare-check,$(SPARE_DEF),$(CHECKS_OUT)/cases/spares_plan_broken.txt),spares_plan,^FAIL spares: .* cannot be read)

# Module table for the run record: make spare-table RUN=name
spare-table:
	@test -n "$(RUN)" || { echo "FAIL spare table: no run named, give RUN="; exit 1; }
	$(call spare-check,$(SPARE_DEF),$(SPARE_PLAN)) --table $(SPARE_TABLE) --run $(RUN)

# Picture of the spare modules, in red over the dimmed layout: make spare-picture RUN=name
SPARE_PICTURE = runs/spares_$(RUN).png
SPARE_PICTURE_OUT = $(CHECKS_OUT)/spare_picture

define spare-picture-of
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(SPARE_DEF) PICTURE=$(SPARE_PICTURE_OUT)/$(1).png \
	  PICTURE_KEEP='$(2)' PICTURE_RESOLUTION=0.15 $(PICTURE_EXE) -no_init -exit -threads $(THREADS) checks/spare_picture.tcl \
	  > $(SPARE_PICTURE_OUT)/$(1).log 2>&1 || { tail -5 $(SPARE_PICTURE_OUT)/$(1).log; exit 1; }
endef

.PHONY: spare-picture
spare-picture:
	@test -n "$(RUN)" || { echo "FAIL spare picture: no run named, give RUN="; exit 1; }
	mkdir -p $(SPARE_PICTURE_OUT)
	$(call spare-picture-of,layout,all)
	$(call spare-picture-of,spares,spare_*)
	convert $(SPARE_PICTURE_OUT)/spares.png -fill white -fuzz 10% +opaque black -morphology Erode Square:1 \
	  -morphology Dilate Disk:7 -fill red -opaque white -transparent black $(SPARE_PICTURE_OUT)/mask.png
	convert $(SPARE_PICTURE_OUT)/layout.png -modulate 55,30 $(SPARE_PICTURE_OUT)/mask.png -composite \
	  -resize 900x -colors 32 $(SPARE_PICTURE)
