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
