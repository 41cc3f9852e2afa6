# Tool commands and rules
#
# Included by the top Makefile, which runs from the repository root. Every
# line that names a tool of the team stands here, so the rest of the flow
# only uses the variables below.

TOOLS_DIR := tools

# Threads, pinned because the machine is shared
SYNTH_THREADS ?= 4
PNR_THREADS ?= 6
SIM_THREADS ?= 4
EQUIV_THREADS ?= 4

# LANE_FIFO_DEPTH, a design parameter, comes from the top Makefile
ifndef LANE_FIFO_DEPTH
$(error LANE_FIFO_DEPTH is not set)
endif

# Source list from design.json, or every file in rtl/
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(SYNTH_RTL)),)
SYNTH_RTL := $(sort $(wildcard rtl/*.v))
endif

# ASAP7 libraries, slow corner, three thresholds, macros last
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SYNTH_VTS := RVT LVT SLVT
SYNTH_MACROS := fakeram_256x64 fakeram7_256x34 fakeram_256x128
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach macro,$(SYNTH_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
SYNTH_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(SYNTH_MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)

# Synthesis
SYNTH := gatesyn
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/cmux.v
SYNTH_REPORT := $(SYNTH_DIR)/cmux_cells.rpt
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_LOG := $(SYNTH_DIR)/synth.log
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_SDC := constraints/cmux_func.sdc
SYNTH_INPUTS = $(SYNTH_RTL) $(SYNTH_SDC) $(wildcard constraints/cmux_common.sdc) $(SYNTH_SCRIPT)
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256

# Record the content of the inputs and settings, and touch the stamp only when
# that record changes, so a checkout or a touched file alone never resynthesizes.
$(SYNTH_STAMP): FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH) --version; echo "LANE_FIFO_DEPTH=$(LANE_FIFO_DEPTH)"; \
	   sha256sum $(SYNTH_INPUTS) $(SYNTH_LIBS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@echo "synthesis: LANE_FIFO_DEPTH=$(LANE_FIFO_DEPTH), log in $(SYNTH_LOG)"
	@mkdir -p $(@D)
	@$(SYNTH) $(SYNTH_SCRIPT) depth=$(LANE_FIFO_DEPTH) threads=$(SYNTH_THREADS) \
	    out=$(SYNTH_DIR) sdc=$(SYNTH_SDC) \
	    $(addprefix lib=,$(SYNTH_LIBS)) $(addprefix lef=,$(SYNTH_LEFS)) \
	    $(SYNTH_RTL) > $(SYNTH_LOG) 2>&1 \
	    || { tail -n 30 $(SYNTH_LOG); echo "synthesis failed"; exit 1; }
	@grep -h "FLOW-04[0-4]" $(SYNTH_LOG) | cut -c 1-240 >> $(SYNTH_REPORT) || true
	@cat $(SYNTH_REPORT)

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Router: OpenROAD Tcl scripts, for example $(PNR) -log build/flow/floorplan.log flow/floorplan.tcl
PNR := laypnr -threads $(PNR_THREADS) -exit -no_splash

# Simulator: $(call SIM_RUN,FILES.f,TOP,PLUSARGS) runs a four-state simulation
SIM := poppy sim
SIM_SEED ?= 1
SIM_FLAGS := --threads $(SIM_THREADS) --seed $(SIM_SEED)
SIM_RUN = $(SIM) $(SIM_FLAGS) -f $(1) --top $(2) $(3)
SIM_LINT = $(SIM) --lint-only -f $(1) --top $(2)

# Equivalence of a netlist against the RTL: make equiv EQUIV_NETLIST=path
EQUIV := eqcheck
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := build/equiv
EQUIV_WALL_S ?= 3600
EQUIV_CLOCKS := core_clk tx_clk $(foreach lane,0 1 2 3 4 5,rx_clk[$(lane)]) scan_clk
EQUIV_JOB_SCRIPT := $(TOOLS_DIR)/equiv_job.py

# Write the reference and the job in the real folder (the checker refuses a
# path through the build link), then prove; only exit 0 is a pass.
.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: writing the reference"
	@$(SYNTH) ref --top cmux -G LANE_FIFO_DEPTH=$(LANE_FIFO_DEPTH) \
	    $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	@python3 $(EQUIV_JOB_SCRIPT) --netlist $(EQUIV_NETLIST) --folder $(EQUIV_DIR) \
	    --stages $(SYNTH_STAGES) --clocks "$(EQUIV_CLOCKS)" --wall $(EQUIV_WALL_S) \
	    --threads $(EQUIV_THREADS) $(addprefix --lib ,$(SYNTH_LIBS))
	@echo "equivalence: proving $(EQUIV_NETLIST) against the RTL"
	@cd $$(realpath $(EQUIV_DIR)) && start=$$(date +%s) && \
	    { $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; } ; \
	    echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
	    tail -n 5 equiv.log; exit $$status

.PHONY: FORCE
FORCE:
