# Vetluga-CMUX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

PNR_THREADS ?= 4
FLOW_DIR ?= build/flow
FLOW_SDC ?= constraints/cmux_func.sdc
FLOW_SDC_SOURCES := $(FLOW_SDC) $(wildcard constraints/cmux_common.sdc)
CHECK_STAGE ?= 6_place
export PNR_THREADS FLOW_SDC SYNTH_NETLIST
export FLOW_BUILD_DIR := $(FLOW_DIR)

FLOW_COMMON := flow/common.tcl flow/settings.tcl

.PHONY: floorplan pdn scan place-global place check-floorplan check-floorplan-bad layout-picture FORCE

floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
scan: $(FLOW_DIR)/4_scan.odb
place-global: $(FLOW_DIR)/5_gplace.odb
place: $(FLOW_DIR)/6_place.odb runs/layout_place.png

# Content stamps
# A stamp is rewritten only when the sums of its inputs change, so a stage reruns on new
# content and not on new dates. The previous stage's stamp joins the sums, never its database.
define update_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE %.odb,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

define run_stage
	@echo "running $(basename $(@F)) with $(PNR_THREADS) threads"
	/usr/bin/time -v -o $(FLOW_DIR)/$(basename $(@F)).time $(PNR) $(1) 2>&1 | tee $(FLOW_DIR)/$(basename $(@F)).log
	@grep -E "Elapsed|Maximum resident" $(FLOW_DIR)/$(basename $(@F)).time
endef

# Stages
$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_COMMON) flow/floorplan.tcl $(SYNTH_NETLIST) FORCE
	$(update_stamp)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp
	$(call run_stage,flow/floorplan.tcl)

$(FLOW_DIR)/3_pdn.stamp: $(FLOW_COMMON) flow/pdn.tcl $(FLOW_DIR)/2_floorplan.stamp $(FLOW_DIR)/2_floorplan.odb FORCE
	$(update_stamp)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.stamp
	$(call run_stage,flow/pdn.tcl)

$(FLOW_DIR)/4_scan.stamp: $(FLOW_COMMON) flow/scan_insert.tcl $(FLOW_DIR)/3_pdn.stamp $(FLOW_DIR)/3_pdn.odb FORCE
	$(update_stamp)

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/4_scan.stamp
	$(call run_stage,flow/scan_insert.tcl)

$(FLOW_DIR)/5_gplace.stamp: $(FLOW_COMMON) flow/place_global.tcl flow/scan_stitch.tcl $(FLOW_SDC_SOURCES) \
		$(FLOW_DIR)/4_scan.stamp $(FLOW_DIR)/4_scan.odb FORCE
	$(update_stamp)

$(FLOW_DIR)/5_gplace.odb: $(FLOW_DIR)/5_gplace.stamp
	$(call run_stage,flow/place_global.tcl)

$(FLOW_DIR)/6_place.stamp: $(FLOW_COMMON) flow/place_detail.tcl $(FLOW_SDC_SOURCES) \
		$(FLOW_DIR)/5_gplace.stamp $(FLOW_DIR)/5_gplace.odb FORCE
	$(update_stamp)

$(FLOW_DIR)/6_place.odb: $(FLOW_DIR)/6_place.stamp
	$(call run_stage,flow/place_detail.tcl)

# Layout picture
runs/layout_place.png: scripts/layout_picture.tcl $(FLOW_DIR)/6_place.odb
	@mkdir -p runs
	PICTURE_DEF=$(FLOW_DIR)/6_place.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit $< 2>&1 | tee $(FLOW_DIR)/layout_picture.log
	@test -s $@

layout-picture: runs/layout_place.png

# Floorplan and scan check
check-floorplan: $(FLOW_DIR)/$(CHECK_STAGE).odb
	CHECK_DEF=$(FLOW_DIR)/$(CHECK_STAGE).def $(PNR) scripts/check_floorplan.tcl

# The check must reject the small bad case
check-floorplan-bad:
	@echo "checking tests/cases/floorplan_bad, which must fail"
	@if CHECK_DEF=tests/cases/floorplan_bad/bad.def CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl \
		$(PNR) scripts/check_floorplan.tcl; then \
		echo "the floorplan check passed a bad case"; exit 1; \
	else \
		echo "the floorplan check rejected the bad case, as it must"; \
	fi

FORCE:

# Continuous integration
.PHONY: ci run-script
ci:
	bash scripts/ci.sh

# Run one router script on a saved stage: make run-script SCRIPT=path
run-script:
	$(PNR) $(SCRIPT)

# Scan shift and four-state simulations
CHECKS_DIR := build/checks
SCAN_STAGE ?= 6_place
SCAN_DB ?= $(FLOW_DIR)/$(SCAN_STAGE).odb

# $(call scan_sim,FOLDER,EDIT): shift every chain of the netlist written from SCAN_DB
define scan_sim
	SCAN_DB=$(SCAN_DB) SCAN_DIR=$(1) SCAN_EDIT=$(2) SCAN_LIB_DIR=$(ASAP7_LIB_DIR) SCAN_PNR="$(PNR)" \
		SCAN_SIM="$(call SIM_RUN,$(1)/files.f,scan_shift_tb,+table=$(1)/chains.hex)" scripts/scan_sim.sh
endef

# $(call xprop_sim,FOLDER,EDIT,FILE): four-state run of the RTL, FILE edited in a copy
define xprop_sim
	XPROP_DIR=$(1) XPROP_EDIT=$(2) XPROP_EDIT_FILE=$(3) \
		XPROP_SIM="$(call SIM_RUN,$(1)/files.f,xprop_tb,)" scripts/xprop_sim.sh
endef

# A bad case passes when the check fails with the closing line of expected.txt
define expect_failure
	@echo "$(1) on $(2), which must fail"
	@$(3) | tee $(CHECKS_DIR)/$(notdir $(2)).log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(CHECKS_DIR)/$(notdir $(2)).log)" = "$$(cat $(2)/expected.txt)" ]; then \
		echo "$(1) failed on $(2), as it must"; \
	else \
		echo "$(1) did not fail on $(2) as expected ($$(cat $(2)/expected.txt))"; exit 1; \
	fi
endef

.PHONY: scan-sim scan-sim-bad xprop-sim xprop-sim-bad

scan-sim: $(SCAN_DB)
	@$(call scan_sim,$(CHECKS_DIR)/scan,)

scan-sim-bad: $(SCAN_DB)
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,the scan shift simulation,tests/cases/scan_broken_link,\
		$(call scan_sim,$(CHECKS_DIR)/scan_bad,tests/cases/scan_broken_link/edit.sed))

xprop-sim:
	@$(call xprop_sim,$(CHECKS_DIR)/xprop,,)

xprop-sim-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,the four-state simulation,tests/cases/xprop_page_valid,\
		$(call xprop_sim,$(CHECKS_DIR)/xprop_bad,tests/cases/xprop_page_valid/edit.sed,rtl/cmux_map_pages.v))
