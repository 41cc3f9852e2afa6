# Vetluga-CMUX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Design parameter: lane FIFO depth, a power of two from 4 to 16
LANE_FIFO_DEPTH ?= 4

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

# The layout scripts find the kit through the environment
export FLOW_HOME

PNR_THREADS ?= 6
FLOW_DIR ?= build/flow
FLOW_SDC ?= constraints/cmux_func.sdc
FLOW_SDC_SOURCES := $(FLOW_SDC) $(wildcard constraints/cmux_common.sdc)
SHIFT_SDC_SOURCES := constraints/cmux_shift.sdc
CHECK_STAGE ?= 6_place
export PNR_THREADS FLOW_SDC SYNTH_NETLIST
export FLOW_BUILD_DIR := $(FLOW_DIR)

FLOW_COMMON := flow/common.tcl flow/settings.tcl

.PHONY: floorplan pdn scan place-global place check-floorplan check-floorplan-bad layout-picture FORCE
.PHONY: cts route eco recover finish views clock-report clock-report-bad signoff

floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
scan: $(FLOW_DIR)/4_scan.odb
place-global: $(FLOW_DIR)/5_gplace.odb
place: $(FLOW_DIR)/6_place.odb runs/layout_place.png
cts: $(FLOW_DIR)/7_cts.odb
route: $(FLOW_DIR)/8_route.odb
eco: $(FLOW_DIR)/9_eco.odb
recover: $(FLOW_DIR)/9_recover.odb
finish: $(FLOW_DIR)/final.gds runs/layout_final.png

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

$(FLOW_DIR)/5_gplace.stamp: $(FLOW_COMMON) flow/place_global.tcl flow/spares.tcl flow/spare_cover.py flow/scan_stitch.tcl $(FLOW_SDC_SOURCES) \
		$(FLOW_DIR)/4_scan.stamp $(FLOW_DIR)/4_scan.odb FORCE
	$(update_stamp)

$(FLOW_DIR)/5_gplace.odb: $(FLOW_DIR)/5_gplace.stamp
	$(call run_stage,flow/place_global.tcl)

$(FLOW_DIR)/6_place.stamp: $(FLOW_COMMON) flow/place_detail.tcl $(FLOW_SDC_SOURCES) \
		$(FLOW_DIR)/5_gplace.stamp $(FLOW_DIR)/5_gplace.odb FORCE
	$(update_stamp)

$(FLOW_DIR)/6_place.odb: $(FLOW_DIR)/6_place.stamp
	$(call run_stage,flow/place_detail.tcl)

$(FLOW_DIR)/7_cts.stamp: $(FLOW_COMMON) flow/cts.tcl $(FLOW_SDC_SOURCES) $(SHIFT_SDC_SOURCES) $(FLOW_DIR)/6_place.stamp $(FLOW_DIR)/6_place.odb FORCE
	$(update_stamp)

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/7_cts.stamp
	$(call run_stage,flow/cts.tcl)

$(FLOW_DIR)/8_route.stamp: $(FLOW_COMMON) flow/route.tcl $(FLOW_SDC_SOURCES) $(SHIFT_SDC_SOURCES) $(FLOW_DIR)/7_cts.stamp $(FLOW_DIR)/7_cts.odb FORCE
	$(update_stamp)

$(FLOW_DIR)/8_route.odb: $(FLOW_DIR)/8_route.stamp
	$(call run_stage,flow/route.tcl)

$(FLOW_DIR)/8_clock.stamp: $(FLOW_COMMON) flow/clock_eco.tcl $(FLOW_SDC_SOURCES) $(FLOW_DIR)/8_route.stamp $(FLOW_DIR)/8_route.odb FORCE
	$(update_stamp)

$(FLOW_DIR)/8_clock.odb: $(FLOW_DIR)/8_clock.stamp
	$(call run_stage,flow/clock_eco.tcl)

$(FLOW_DIR)/9_eco.stamp: $(FLOW_COMMON) flow/eco.tcl $(FLOW_SDC_SOURCES) $(SHIFT_SDC_SOURCES) $(FLOW_DIR)/8_clock.stamp $(FLOW_DIR)/8_clock.odb FORCE
	$(update_stamp)

$(FLOW_DIR)/9_eco.odb: $(FLOW_DIR)/9_eco.stamp
	$(call run_stage,flow/eco.tcl)

$(FLOW_DIR)/9_recover.stamp: $(FLOW_COMMON) flow/recover.tcl $(FLOW_SDC_SOURCES) $(SHIFT_SDC_SOURCES) $(FLOW_DIR)/9_eco.stamp $(FLOW_DIR)/9_eco.odb FORCE
	$(update_stamp)

$(FLOW_DIR)/9_recover.odb: $(FLOW_DIR)/9_recover.stamp
	$(call run_stage,flow/recover.tcl)

$(FLOW_DIR)/9_hold.stamp: $(FLOW_COMMON) flow/hold_eco.tcl $(FLOW_SDC_SOURCES) $(FLOW_DIR)/9_recover.stamp $(FLOW_DIR)/9_recover.odb FORCE
	$(update_stamp)

$(FLOW_DIR)/9_hold.odb: $(FLOW_DIR)/9_hold.stamp
	$(call run_stage,flow/hold_eco.tcl)

$(FLOW_DIR)/final.stamp: $(FLOW_COMMON) flow/finish.tcl flow/merge_gds.py $(FLOW_DIR)/9_hold.stamp $(FLOW_DIR)/9_hold.odb FORCE
	$(update_stamp)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.stamp
	$(call run_stage,flow/finish.tcl)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.gds
	@test -s $@

# Hand-off views, each corner and mode timed in a session of its own
VIEW_DIR := $(FLOW_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/cmux_$(mode)_$(corner).lib))
VIEWS := $(VIEW_DIR)/cmux.gds $(VIEW_DIR)/cmux.lef $(VIEW_DIR)/cmux.v \
	$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/cmux_$(mode).sdc) $(VIEW_MODELS) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/cmux_$(corner).spef)
export VIEW_DIR

views: $(VIEWS)

$(VIEW_DIR)/cmux.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/cmux.lef: flow/views.tcl $(FLOW_COMMON) $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	VIEW_STEP=abstract $(PNR) flow/views.tcl 2>&1 | tee $(VIEW_DIR)/abstract.log

$(VIEW_DIR)/cmux.v: $(VIEW_DIR)/cmux.lef
	@test -s $@

# The open extractor and timer stand in where the router's differ from sign-off's (tools/README.rst)
EXTRACT := openroad -no_splash -threads $(PNR_THREADS) -exit
STA := sta -no_splash -exit

$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/cmux_$(corner).spef) &: flow/views.tcl $(FLOW_COMMON) \
		$(FLOW_DIR)/final.def
	@mkdir -p $(VIEW_DIR)
	VIEW_STEP=parasitics $(EXTRACT) flow/views.tcl 2>&1 | tee $(VIEW_DIR)/parasitics.log
	@grep -q "^views: parasitics done" $(VIEW_DIR)/parasitics.log

# Each mode's SDC, and a copy without drivers for its timing models
$(VIEW_DIR)/cmux_func.sdc $(VIEW_DIR)/cmux_shift.sdc: $(VIEW_DIR)/cmux_%.sdc: flow/views.tcl $(FLOW_COMMON) \
		$(FLOW_SDC_SOURCES) $(SHIFT_SDC_SOURCES) $(VIEW_DIR)/cmux_slow.spef
	VIEW_STEP=constraints VIEW_MODE=$* $(PNR) flow/views.tcl 2>&1 | tee $(VIEW_DIR)/constraints_$*.log

$(VIEW_DIR)/cmux_func_model.sdc $(VIEW_DIR)/cmux_shift_model.sdc: $(VIEW_DIR)/cmux_%_model.sdc: $(VIEW_DIR)/cmux_%.sdc
	@test -s $@

# $(call liberty_rule,MODE): the timing models of one mode, cmux_MODE_CORNER.lib
define liberty_rule
$(VIEW_DIR)/cmux_$(1)_%.lib: flow/views.tcl $(FLOW_COMMON) $(VIEW_DIR)/cmux_$(1)_model.sdc $(VIEW_DIR)/cmux_%.spef
	VIEW_STEP=liberty VIEW_MODE=$(1) VIEW_CORNER=$$* $(PNR) flow/views.tcl 2>&1 | tee $(VIEW_DIR)/liberty_$(1)_$$*.log
	@grep -q "^views: liberty done" $(VIEW_DIR)/liberty_$(1)_$$*.log
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call liberty_rule,$(mode))))

# Read-back of the hand-off views, as the chip's integrator takes them
VIEW_CHECK_DIR = $(FLOW_DIR)/checks/views
VIEW_CHECK_BAD_DIR = $(FLOW_DIR)/checks/views_bad

# Read-back of each mode's SDC, and of each mode's models under its port budgets, against sign-off's
# figures for the same mode and corner. The worst setup and hold slack, and those of each port
# group, may move by 10 ps. The timing models are tables of the same timer's delays, so 2 ps covers
# their interpolation against flat timing.
VIEW_SLACK_TOLERANCE := 10
VIEW_LIBERTY_TOLERANCE := 2
SIGNOFF_CORNER_slow := SS
SIGNOFF_CORNER_typical := TT
SIGNOFF_CORNER_fast := FF
export VIEW_LIBERTY_TOLERANCE VIEW_SLACK_TOLERANCE

# $(call view_check,NAME,COMMAND): run one read-back into its log, print its findings and count it
view_check = echo "views-check: $(1)"; \
	if { $(2); } > $(VIEW_CHECK_DIR)/$(1).log 2>&1; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	grep -E "^(ok |FAIL|PASS|largest|miss:|clocks:|skip:|[0-9]+ pins have)" $(VIEW_CHECK_DIR)/$(1).log || tail -n 5 $(VIEW_CHECK_DIR)/$(1).log;

# $(call sdc_check,MODE,CORNER,SDC): time one mode's SDC at one corner
sdc_check = VIEW_MODE=$(1) VIEW_CORNER=$(2) CHECK_SDC=$(3) \
	SIGNOFF_FACTS=$(SIGNOFF_OUT)/timing/$(1)/$(SIGNOFF_CORNER_$(2))/sta.tsv $(STA) scripts/check_sdc_timing.tcl

# $(call liberty_check,MODE,CORNER,LIBERTY,FOLDER): the flat side, then the model against it
liberty_check = VIEW_MODE=$(1) VIEW_CORNER=$(2) CHECK_SIDE=flat CHECK_DIR=$(4) $(PNR) scripts/check_liberty_ports.tcl && \
	VIEW_MODE=$(1) VIEW_CORNER=$(2) CHECK_SIDE=model CHECK_DIR=$(4) CHECK_LIBERTY=$(3) $(PNR) scripts/check_liberty_ports.tcl

# $(call model_check,MODE,CORNER,LIBERTY,FOLDER): the model under the mode's port budgets, after the flat side
model_check = VIEW_MODE=$(1) VIEW_CORNER=$(2) CHECK_DIR=$(4) CHECK_LIBERTY=$(3) \
	SIGNOFF_FACTS=$(SIGNOFF_OUT)/timing/$(1)/$(SIGNOFF_CORNER_$(2))/sta.tsv $(PNR) scripts/check_model_budgets.tcl

# $(call hub_check,LEF,FOLDER): the abstract placed in a larger die, fed and routed to as the hub does
hub_check = mkdir -p $(2) && CHECK_LEF=$(1) CHECK_DIR=$(2) $(PNR) scripts/check_hub_abstract.tcl

# $(call hub_grid_check,SHAPES,FOLDER): the kit's rule deck on the supply shapes of that read-back
KIT_RULE_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
hub_grid_check = $$PYTHON_EXE scripts/check_hub_grid.py --shapes $(1) --deck $(KIT_RULE_DECK) --out $(2)

.PHONY: views-check views-check-bad
views-check: $(VIEWS)
	@mkdir -p $(VIEW_CHECK_DIR); passed=0; failed=0; \
	$(call view_check,abstract,CHECK_DEF=$(FLOW_DIR)/final.def $(PNR) scripts/check_abstract.tcl) \
	$(call view_check,gds,$$PYTHON_EXE scripts/check_gds.py --gds $(VIEW_DIR)/cmux.gds --def $(FLOW_DIR)/final.def \
		--tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,\
		$(call view_check,sdc_$(mode)_$(corner),$(call sdc_check,$(mode),$(corner),$(VIEW_DIR)/cmux_$(mode).sdc)))) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
		$(call view_check,liberty_$(mode)_$(corner),\
			$(call liberty_check,$(mode),$(corner),$(VIEW_DIR)/cmux_$(mode)_$(corner).lib,$(VIEW_CHECK_DIR))) \
		$(call view_check,model_$(mode)_$(corner),\
			$(call model_check,$(mode),$(corner),$(VIEW_DIR)/cmux_$(mode)_$(corner).lib,$(VIEW_CHECK_DIR))))) \
	$(call view_check,hub,$(call hub_check,$(VIEW_DIR)/cmux.lef,$(VIEW_CHECK_DIR)/hub)) \
	$(call view_check,hub_grid,$(call hub_grid_check,$(VIEW_CHECK_DIR)/hub/hub_grid_shapes.txt,$(VIEW_CHECK_DIR)/hub)) \
	echo "views-check: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each read-back must reject its bad case: a moved pin, a lost clock, a moved budget, a changed arc,
# a model without derates, a model with a late output
views-check-bad: $(VIEWS)
	@mkdir -p $(CHECKS_DIR) $(VIEW_CHECK_BAD_DIR)
	@sed -f tests/cases/views_moved_pin/edit.sed $(VIEW_DIR)/cmux.lef > $(VIEW_CHECK_BAD_DIR)/cmux.lef
	$(call expect_failure,the abstract check,tests/cases/views_moved_pin,\
		CHECK_LEF=$(VIEW_CHECK_BAD_DIR)/cmux.lef CHECK_DEF=$(FLOW_DIR)/final.def $(PNR) scripts/check_abstract.tcl)
	@sed -f tests/cases/views_lost_clock/edit.sed $(VIEW_DIR)/cmux_func.sdc > $(VIEW_CHECK_BAD_DIR)/cmux_func.sdc
	$(call expect_failure,the constraints check,tests/cases/views_lost_clock,\
		$(call sdc_check,func,slow,$(VIEW_CHECK_BAD_DIR)/cmux_func.sdc))
	@sed -f tests/cases/views_port_budget/edit.sed $(VIEW_DIR)/cmux_func.sdc > $(VIEW_CHECK_BAD_DIR)/cmux_func_budget.sdc
	$(call expect_failure,the constraints check,tests/cases/views_port_budget,\
		$(call sdc_check,func,slow,$(VIEW_CHECK_BAD_DIR)/cmux_func_budget.sdc))
	@sed -f tests/cases/views_changed_arc/edit.sed $(VIEW_DIR)/cmux_func_slow.lib > $(VIEW_CHECK_BAD_DIR)/cmux_func_slow.lib
	$(call expect_failure,the timing model check,tests/cases/views_changed_arc,\
		($(call liberty_check,func,slow,$(VIEW_CHECK_BAD_DIR)/cmux_func_slow.lib,$(VIEW_CHECK_BAD_DIR))))
	@sed -f tests/cases/views_shift_changed_arc/edit.sed $(VIEW_DIR)/cmux_shift_fast.lib \
		> $(VIEW_CHECK_BAD_DIR)/cmux_shift_fast.lib
	$(call expect_failure,the timing model check,tests/cases/views_shift_changed_arc,\
		($(call liberty_check,shift,fast,$(VIEW_CHECK_BAD_DIR)/cmux_shift_fast.lib,$(VIEW_CHECK_BAD_DIR))))
	@python3 tests/cases/views_no_derate/edit.py $(VIEW_DIR)/cmux_func_slow.lib $(VIEW_CHECK_BAD_DIR)/cmux_func_slow_nominal.lib
	$(call expect_failure,the timing model check,tests/cases/views_no_derate,\
		($(call liberty_check,func,slow,$(VIEW_CHECK_BAD_DIR)/cmux_func_slow_nominal.lib,$(VIEW_CHECK_BAD_DIR))))
	@python3 tests/cases/views_late_output/edit.py $(VIEW_DIR)/cmux_shift_slow.lib $(VIEW_CHECK_BAD_DIR)/cmux_shift_slow.lib
	$(call expect_failure,the model check under the port budgets,tests/cases/views_late_output,\
		($(call liberty_check,shift,slow,$(VIEW_DIR)/cmux_shift_slow.lib,$(VIEW_CHECK_BAD_DIR)) > /dev/null && \
		$(call model_check,shift,slow,$(VIEW_CHECK_BAD_DIR)/cmux_shift_slow.lib,$(VIEW_CHECK_BAD_DIR))))
	@sed -f tests/cases/hub_feed_covered/edit.sed $(VIEW_DIR)/cmux.lef > $(VIEW_CHECK_BAD_DIR)/hub_feed.lef
	$(call expect_failure,the hub read-back,tests/cases/hub_feed_covered,\
		$(call hub_check,$(VIEW_CHECK_BAD_DIR)/hub_feed.lef,$(VIEW_CHECK_BAD_DIR)/hub_feed))
	@sed -f tests/cases/hub_pin_covered/edit.sed $(VIEW_DIR)/cmux.lef > $(VIEW_CHECK_BAD_DIR)/hub_pin.lef
	$(call expect_failure,the hub read-back,tests/cases/hub_pin_covered,\
		$(call hub_check,$(VIEW_CHECK_BAD_DIR)/hub_pin.lef,$(VIEW_CHECK_BAD_DIR)/hub_pin))
	@sed -f tests/cases/hub_grid_narrow_cut/edit.sed $(VIEW_CHECK_BAD_DIR)/hub_pin/hub_grid_shapes.txt \
		> $(VIEW_CHECK_BAD_DIR)/hub_grid_shapes.txt
	$(call expect_failure,the hub grid's rule check,tests/cases/hub_grid_narrow_cut,\
		$(call hub_grid_check,$(VIEW_CHECK_BAD_DIR)/hub_grid_shapes.txt,$(VIEW_CHECK_BAD_DIR)))

# Lane and clock tree report, at the slow and fast corners
clock-report: $(FLOW_DIR)/final.gds
	$(PNR) scripts/clock_report.tcl 2>&1 | tee $(FLOW_DIR)/clock_report.log

# The report must reject a tighter limit than the layout meets
clock-report-bad: $(FLOW_DIR)/final.gds
	@echo "running the clock report with a capture spread limit of 1 ps, which must fail"
	@if CLOCK_REPORT_LIMITS="capture_spread 1" $(PNR) scripts/clock_report.tcl > $(FLOW_DIR)/clock_report_bad.log 2>&1; then \
		echo "the clock report passed a limit that the layout misses"; exit 1; \
	else \
		grep -E "^FAIL" $(FLOW_DIR)/clock_report_bad.log; echo "the clock report failed the tight limit, as it must"; \
	fi

# Per-lane skew report for the hand-off, from the clock report of run RUN at commit COMMIT
.PHONY: skew-report
CLOCK_REPORT ?= $(VIEW_DIR)/clock_report.txt
skew-report:
	python3 scripts/skew_report.py --run "$(RUN)" --commit "$(COMMIT)" --out doc/skew_report.rst $(CLOCK_REPORT)

# The skew report must refuse a clock report with a line missing
.PHONY: skew-report-bad
skew-report-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,the skew report,tests/cases/skew_report_bad,\
		python3 scripts/skew_report.py --run bad --commit none --out $(CHECKS_DIR)/skew_report_bad.rst \
		tests/cases/skew_report_bad/clock_report.txt)

# Sign-off: rebuild from a clean checkout to GDS, then the command and the project's own scripts
SIGNOFF_OUT ?= build/signoff/cmux
SIGNOFF_JOBS ?= 8
# For example SIGNOFF_ARGS=--record, which writes the figures to runs/signoff.csv
SIGNOFF_ARGS ?=

signoff:
	@status=0; \
	$(MAKE) finish views || status=1; \
	signoff run signoff/cmux.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check-floorplan CHECK_STAGE=final || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) scan-sim SCAN_STAGE=final || status=1; \
	$(MAKE) xprop-sim || status=1; \
	$(MAKE) bfn-carry-sim || status=1; \
	$(MAKE) bench-faults || status=1; \
	$(MAKE) freeze-outline || status=1; \
	$(MAKE) cell-breakdown || status=1; \
	$(MAKE) power-breakdown || status=1; \
	$(MAKE) timing-room || status=1; \
	exit $$status

# Worst setup and hold path of each mode at the slow and fast corners, from the sign-off's timing
# reports, for the run records
.PHONY: path-summary
path-summary:
	@status=0; \
	for report in func/SS/setup shift/SS/setup func/FF/setup shift/FF/setup \
			func/SS/hold shift/SS/hold func/FF/hold shift/FF/hold; do \
		python3 scripts/path_summary.py $(SIGNOFF_OUT)/timing/$$report.rpt || status=1; \
	done; \
	exit $$status

# Outline that the specification fixes at RTL freeze, from the routed layout's cell area
.PHONY: freeze-outline
freeze-outline: $(FLOW_DIR)/final.gds
	OUTLINE_DB=$(FLOW_DIR)/final.odb $(PNR) scripts/freeze_outline.tcl 2>&1 | tee $(FLOW_DIR)/freeze_outline.log

# Cells from synthesis to sign-off's placed count, and sign-off's power by class, unit and threshold
.PHONY: cell-breakdown cell-breakdown-bad power-breakdown power-breakdown-bad
cell-breakdown:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/cell_breakdown.py --flow $(FLOW_DIR) --synth $(SYNTH_NETLIST) \
		--signoff $(SIGNOFF_OUT)/report.json --out $(CHECKS_DIR)/cell_breakdown.rst

power-breakdown:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/power_breakdown.py --signoff $(SIGNOFF_OUT) --def $(FLOW_DIR)/final.def \
		--out $(CHECKS_DIR)/power_breakdown.rst

# The cell breakdown must refuse a placed count one higher, the power breakdown a lost row
cell-breakdown-bad:
	@mkdir -p $(CHECKS_DIR)/cell_breakdown_bad
	@python3 tests/cases/cell_count_off_by_one/edit.py $(SIGNOFF_OUT)/report.json $(CHECKS_DIR)/cell_breakdown_bad/report.json
	$(call expect_failure,the cell breakdown,tests/cases/cell_count_off_by_one,\
		python3 scripts/cell_breakdown.py --flow $(FLOW_DIR) --synth $(SYNTH_NETLIST) \
		--signoff $(CHECKS_DIR)/cell_breakdown_bad/report.json --out $(CHECKS_DIR)/cell_breakdown_bad/cell_breakdown.rst)

power-breakdown-bad:
	@mkdir -p $(CHECKS_DIR)/power_breakdown_bad/power
	@cp $(SIGNOFF_OUT)/report.json $(CHECKS_DIR)/power_breakdown_bad/report.json
	@sed -f tests/cases/power_lost_row/edit.sed $(SIGNOFF_OUT)/power/instances.tsv \
		> $(CHECKS_DIR)/power_breakdown_bad/power/instances.tsv
	$(call expect_failure,the power breakdown,tests/cases/power_lost_row,\
		python3 scripts/power_breakdown.py --signoff $(CHECKS_DIR)/power_breakdown_bad --def $(FLOW_DIR)/final.def \
		--out $(CHECKS_DIR)/power_breakdown_bad/power_breakdown.rst)

# Register endpoints with setup room for a spare-cell fix, by region; the report must refuse a table
# that lost a region
.PHONY: timing-room timing-room-bad
timing-room:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/timing_room.py --signoff $(SIGNOFF_OUT) --out $(CHECKS_DIR)/timing_room.txt

timing-room-bad:
	@mkdir -p $(CHECKS_DIR)/timing_room_bad/timing/func/SS $(CHECKS_DIR)/timing_room_bad/timing/shift/SS
	@for mode in func shift; do sed -f tests/cases/timing_room_no_framer/edit.sed $(SIGNOFF_OUT)/timing/$$mode/SS/sta.tsv \
		> $(CHECKS_DIR)/timing_room_bad/timing/$$mode/SS/sta.tsv; done
	$(call expect_failure,the timing room report,tests/cases/timing_room_no_framer,\
		python3 scripts/timing_room.py --signoff $(CHECKS_DIR)/timing_room_bad)

# Rule deck coverage
# Each sign-off run judges the deck's rules in a draw of its 529 windows. drc-seed draws again on the same
# layout in a folder of its own (about half an hour), and drc-coverage adds the seeds listed in DRC_SEEDS
# to the sign-off's own draw. The floor is the union that release 1.0's layout reached over eleven
# draws (r21).
DRC_SEEDS ?=
DRC_MIN_WINDOWS := 317
DRC_RUNS = $(SIGNOFF_OUT) $(foreach seed,$(DRC_SEEDS),build/signoff/cmux_drc_seed$(seed))
DRC_MACRO_LEFS := $(foreach macro,$(SYNTH_MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)

# $(call drc_windows,FLOOR,DEF,FOLDERS): the windows that the folders' draws judged together
drc_windows = python3 scripts/drc_windows.py --min-judged $(1) --def $(2) $(addprefix --macro-lef ,$(DRC_MACRO_LEFS))

.PHONY: drc-seed drc-coverage drc-coverage-bad
drc-seed:
	@test -n "$(SEED)" || { echo "drc-seed: give SEED=N"; exit 1; }
	signoff run signoff/cmux.toml -j 4 --only drc --seed $(SEED) --out build/signoff/cmux_drc_seed$(SEED)

drc-coverage:
	@mkdir -p $(CHECKS_DIR)
	$(call drc_windows,$(DRC_MIN_WINDOWS),$(FLOW_DIR)/final.def) --cache $(CHECKS_DIR)/drc_windows_cache.json \
		--out $(CHECKS_DIR)/drc_windows.txt $(DRC_RUNS)

# The coverage must pass fabricated draws at their own count, and refuse them against a floor of every
# window and when one draw holds a judged marker
DRC_CASES_DIR = $(CHECKS_DIR)/drc_cases

drc-coverage-bad:
	@rm -rf $(DRC_CASES_DIR) && mkdir -p $(DRC_CASES_DIR)
	python3 tests/drc_windows/make_draws.py --draws tests/drc_windows/draws.txt --out $(DRC_CASES_DIR)/good
	python3 tests/drc_windows/make_draws.py --draws tests/cases/drc_windows_marker/draws.txt --out $(DRC_CASES_DIR)/marker
	@echo "the window coverage on tests/drc_windows, which must pass"
	@$(call drc_windows,6,tests/drc_windows/macros.def) --out $(DRC_CASES_DIR)/good.txt $(DRC_CASES_DIR)/good/* \
		| tee $(DRC_CASES_DIR)/good.log
	@grep -E "^(unjudged|drc coverage):" $(DRC_CASES_DIR)/good.log | diff - tests/drc_windows/expected.txt \
		|| { echo "the window coverage gave other figures than tests/drc_windows/expected.txt"; exit 1; }
	$(call expect_failure,the window coverage,tests/cases/drc_windows_all,\
		$(call drc_windows,529,tests/drc_windows/macros.def) --out $(DRC_CASES_DIR)/all.txt $(DRC_CASES_DIR)/good/*)
	$(call expect_failure,the window coverage,tests/cases/drc_windows_marker,\
		$(call drc_windows,1,tests/drc_windows/macros.def) --out $(DRC_CASES_DIR)/marker.txt $(DRC_CASES_DIR)/marker/*)

# Layout picture
runs/layout_place.png: scripts/layout_picture.tcl $(FLOW_DIR)/6_place.odb
	@mkdir -p runs
	PICTURE_DEF=$(FLOW_DIR)/6_place.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit $< 2>&1 | tee $(FLOW_DIR)/layout_picture.log
	@test -s $@

runs/layout_final.png: scripts/layout_picture.tcl $(FLOW_DIR)/final.gds
	@mkdir -p runs
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit $< 2>&1 | tee $(FLOW_DIR)/layout_picture_final.log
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

# The spare check must reject a moved spare flop and a spare output on a working net
SPARE_CASES := spare_moved_flop spare_output_net

.PHONY: check-spares-bad
check-spares-bad: $(FLOW_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(CHECKS_DIR)
	@for case in $(SPARE_CASES); do python3 tests/cases/$$case/edit.py $(FLOW_DIR)/$(CHECK_STAGE).def \
		$(CHECKS_DIR)/$$case.def || exit 1; done
	$(call expect_failure,the floorplan check,tests/cases/spare_moved_flop,\
		CHECK_DEF=$(CHECKS_DIR)/spare_moved_flop.def $(PNR) scripts/check_floorplan.tcl)
	$(call expect_failure,the floorplan check,tests/cases/spare_output_net,\
		CHECK_DEF=$(CHECKS_DIR)/spare_output_net.def $(PNR) scripts/check_floorplan.tcl)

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
XPROP_DESIGN ?= design.json
BFN_DESIGN ?= design.json

define xprop_sim
	XPROP_DIR=$(1) XPROP_EDIT=$(2) XPROP_EDIT_FILE=$(3) XPROP_DESIGN=$(XPROP_DESIGN) \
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

# $(call bfn_carry_sim,FOLDER,EDIT,FILE): the bench across the radio-frame carries, FILE edited in a copy
define bfn_carry_sim
	BFN_DIR=$(1) BFN_EDIT=$(2) BFN_EDIT_FILE=$(3) BFN_DESIGN=$(BFN_DESIGN) \
		BFN_SIM="$(call SIM_RUN,$(1)/files.f,cmux_tb,+test=swap)" scripts/bfn_carry_sim.sh
endef

.PHONY: scan-sim scan-sim-bad xprop-sim xprop-sim-bad bfn-carry-sim bfn-carry-sim-bad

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

bfn-carry-sim:
	@$(call bfn_carry_sim,$(CHECKS_DIR)/bfn_carry,,)

bfn-carry-sim-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,the carry simulation,tests/cases/bfn_carry_mutant,\
		$(call bfn_carry_sim,$(CHECKS_DIR)/bfn_carry_bad,tests/cases/bfn_carry_mutant/edit.sed,rtl/cmux_framer.v))

# Mutants of the LANE_STATUS error counter, each of which the bench must catch
.PHONY: counter-mutants
counter-mutants:
	COUNTER_MUTANT_DIR=$(CHECKS_DIR)/counter_mutants COUNTER_SIM="$(call SIM_RUN,@FILES@,cmux_tb,)" \
		scripts/counter_mutants.sh

# $(call bench_case,CASE,FILE,RUNS,ERROR): bench runs on a copy of FILE edited by CASE/edit.sed, each
# of which must fail with a first error that matches ERROR
define bench_case
	CASE_DIR=$(CHECKS_DIR)/$(notdir $(1)) CASE_EDIT=$(1)/edit.sed CASE_EDIT_FILE=$(2) CASE_RUNS="$(3)" \
		CASE_MATCH='$(strip $(4))' CASE_SIM="$(call SIM_RUN,$(CHECKS_DIR)/$(notdir $(1))/files.f,cmux_tb,)" \
		scripts/bench_case.sh
endef

# Lane 3's lead errors left out of its count, which only the errors after the resets run's re-plan show
.PHONY: bench-epoch-bad
bench-epoch-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,the resets run,tests/cases/replan_lane3_uncounted,\
		$(call bench_case,tests/cases/replan_lane3_uncounted,rtl/cmux_regs.v,resets,\
		LANE_STATUS 3 read 0x[0-9a-f]+. 0 errors. expected 2))

# Error counter frames that end only after cycle 279, which the errors run's realignment shows
.PHONY: bench-realign-bad
bench-realign-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,the errors run,tests/cases/realign_frame_merged,\
		$(call bench_case,tests/cases/realign_frame_merged,rtl/cmux_regs.v,errors,\
		the cut frame and the frame after it count one each: LANE_STATUS 0 read 0x[0-9a-f]+. 1 errors. expected 2))

# An error in the reload cycle counted for frame X = 0, which the errors run's read in cycle 0 shows
.PHONY: bench-reload-bad
bench-reload-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,the errors run,tests/cases/realign_reload_cycle_next_frame,\
		$(call bench_case,tests/cases/realign_reload_cycle_next_frame,rtl/cmux_regs.v,errors,\
		an error in the reload cycle counts for the cut frame: LANE_STATUS 1 read 0x[0-9a-f]+. 0 errors. expected 1))

# An error in cycle 0 after a reload lost, which the errors run's second reload shows
.PHONY: bench-cycle0-bad
bench-cycle0-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,the errors run,tests/cases/realign_cycle0_dropped,\
		$(call bench_case,tests/cases/realign_cycle0_dropped,rtl/cmux_regs.v,errors,\
		an error in cycle 0 counts for frame X = 0: LANE_STATUS 5 read 0x[0-9a-f]+. 10 errors. expected 11))

# $(call bench_runs,NAME,FOLDER,RUNS,TOP,EXTRA,SHOW): bench runs on the RTL of design.json, each in a
# simulation of its own, under bench top TOP with the bench files EXTRA added. TEST@DEPTH runs a test
# on a copy of the top whose LANE_FIFO_DEPTH default is DEPTH, and SHOW picks lines of the logs to print.
define bench_runs
	RUNS_NAME="$(1)" RUNS_DIR=$(2) RUNS="$(3)" RUNS_TOP=$(4) RUNS_EXTRA="$(5)" RUNS_SHOW='$(6)' \
		RUNS_SIM="$(call SIM_RUN,@FILES@,@TOP@,+test=@TEST@)" scripts/bench_runs.sh
endef

# Directed tests of the faults found in the release 2.1 RTL, cut_start also at lane FIFO depth 16
# Sign-off's bench takes four of them, which brings it to its most of twelve runs.
FAULT_RUNS := cut_start cut_start@16 short_disable caught_chain strobe_gap reload_wrap reg_timing

.PHONY: bench-faults remapper-latency
bench-faults:
	@$(call bench_runs,bench faults,$(CHECKS_DIR)/faults,$(FAULT_RUNS),cmux_tb,,)

# Core cycles from the page read of an entry's issuing cycle to its first output-frame buffer write,
# measured by probes inside the design
remapper-latency:
	@$(call bench_runs,latency run,$(CHECKS_DIR)/latency,latency,cmux_tb_latency,tb/cmux_tb_latency.sv,^remapper latency:)

# Each fault of the release 2.1 RTL put back into a copy of the mended file, which its directed test
# must catch
FAULT_CASES := bench-cut-word-bad bench-earlier-start-bad bench-disable-bad bench-caught-bad \
	bench-written-bad bench-strobe-gap-bad bench-reload-wrap-bad bench-claim-bad bench-bus-bad bench-rdata-bad

.PHONY: bench-faults-bad $(FAULT_CASES)
bench-faults-bad: $(FAULT_CASES)

bench-cut-word-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,the cut_start run,tests/cases/lane_cut_word_written,\
		$(call bench_case,tests/cases/lane_cut_word_written,rtl/cmux_lane.v,cut_start,\
		cut_start: LANE_STATUS 1 read 0x[0-9a-f]+. last_x 255. expected 254))

bench-earlier-start-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,the cut_start run,tests/cases/lane_earlier_start,\
		$(call bench_case,tests/cases/lane_earlier_start,rtl/cmux_lane.v,cut_start,\
		frame 512 .X 0.: IQ word [0-9]+ lane 4 data))

bench-disable-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,the short_disable run,tests/cases/lane_disable_unheld,\
		$(call bench_case,tests/cases/lane_disable_unheld,rtl/cmux_lane.v,short_disable,\
		short_disable: LANE_STATUS [0-9] last_x moved from [0-9]+ to [0-9]+. with no rx_start))

bench-caught-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,the caught_chain run,tests/cases/remapper_caught_compared,\
		$(call bench_case,tests/cases/remapper_caught_compared,rtl/cmux_remapper.v,caught_chain,\
		frame 256 .X 0.: IQ word 16 lane 1 data))

# Sign-off's mutant of the same check, whose survivor a caught entry 0 shows
bench-written-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,the caught_chain run,tests/cases/remapper_written_kept,\
		$(call bench_case,tests/cases/remapper_written_kept,rtl/cmux_remapper.v,caught_chain,\
		frame 256 .X 0.: IQ word 16 lane 1 data: got 0x0000000000000000))

bench-strobe-gap-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,the strobe_gap run,tests/cases/tx_strobe_gap_fault,\
		$(call bench_case,tests/cases/tx_strobe_gap_fault,rtl/cmux_tx_fifo.v,strobe_gap,\
		tx_start missing at the expected tx cycle))

bench-reload-wrap-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,the reload_wrap run,tests/cases/tx_reload_wrap_fault,\
		$(call bench_case,tests/cases/tx_reload_wrap_fault,rtl/cmux_tx_fifo.v,reload_wrap,\
		reload_wrap: tx_fifo_error after a reload in cycle 279 of X = 255))

# Sign-off's mutant of the tx claim, never dropped, which the strobe run's cut-off strobe shows
bench-claim-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,the strobe run,tests/cases/tx_claim_kept,\
		$(call bench_case,tests/cases/tx_claim_kept,rtl/cmux_tx_fifo.v,strobe,\
		strobe: realign done after the cut-off strobe: register 0x001 read 0x00000100. expected 0x00000000))

bench-bus-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,the reg_timing run,tests/cases/regs_bus_early,\
		$(call bench_case,tests/cases/regs_bus_early,rtl/cmux_regs.v,reg_timing,\
		reg_timing: .* written at phase [0-9]+: register 0x[0-9a-f]+ read))

bench-rdata-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,the reg_timing run,tests/cases/regs_rdata_with_ack,\
		$(call bench_case,tests/cases/regs_rdata_with_ack,rtl/cmux_regs.v,reg_timing,\
		reg_timing: read of 0x[0-9a-f]+: reg_rdata last changed [0-9]+ ps before reg_ack rose))
