LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBERTY := $(foreach vt,L SL,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
	$(LIBERTY_DIR)/fakeregfile_64x64.lib

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version)
synthesize = NUM_THREADS=$(NUM_THREADS) SYNTH_LIKE=$(SYNTH_LIKE) gatesyn $(SYNTH_SCRIPT) $(1) $(SDC_FUNC) $(RTL_FILES) > $(1)/synth.log 2>&1 \
	|| { tail -n 20 $(1)/synth.log; exit 1; }
synthesize_by_unit = SYNTH_UNITS=1 NUM_THREADS=$(NUM_THREADS) gatesyn $(SYNTH_SCRIPT) $(1) $(SDC_FUNC) $(RTL_FILES) > $(1)/synth.log 2>&1 \
	|| { tail -n 20 $(1)/synth.log; exit 1; }

# layout: $(call layout_stage,OUTPUT,SCRIPT) runs flow/SCRIPT.tcl
LAYOUT_VERSION := $(shell laypnr --version)
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS
layout_stage = BUILD_DIR=$(BUILD_DIR) NUM_THREADS=$(LAYOUT_THREADS) SDC_FUNC=$(SDC_FUNC) \
	laypnr -exit -no_init -no_splash -threads $(LAYOUT_THREADS) -log $(BUILD_DIR)/logs/$(1).log flow/$(2).tcl > /dev/null \
	|| { tail -n 30 $(BUILD_DIR)/logs/$(1).log; exit 1; }
# $(call layout_views,FOLDER,CORNER) writes one corner of the views of the layout in FOLDER
layout_views = BUILD_DIR=$(1) NUM_THREADS=$(VIEW_THREADS) SDC_FUNC=$(SDC_FUNC) VIEWS_DIR=$(1)/views VIEW_CORNER=$(2) \
	laypnr -exit -no_init -no_splash -threads $(VIEW_THREADS) -log $(1)/logs/views_$(2).log flow/views.tcl > /dev/null \
	|| { tail -n 30 $(1)/logs/views_$(2).log; exit 1; }
# $(call layout_final_check,FOLDER,CORNER) times the final layout in FOLDER at one corner, as the views are timed
layout_final_check = BUILD_DIR=$(1) NUM_THREADS=$(VIEW_THREADS) SDC_FUNC=$(SDC_FUNC) DATABASE=$(1)/6_final.odb CHECK_CORNER=$(2) \
	laypnr -exit -no_init -no_splash -threads $(VIEW_THREADS) -log $(1)/logs/final_check_$(2).log scripts/final_hold.tcl > /dev/null \
	|| { tail -n 30 $(1)/logs/final_check_$(2).log; exit 1; }
layout_check = BUILD_DIR=$(BUILD_DIR) NUM_THREADS=$(NUM_THREADS) SDC_FUNC=$(SDC_FUNC) DATABASE=$(2) \
	laypnr -exit -no_init -no_splash -threads $(NUM_THREADS) -log $(BUILD_DIR)/logs/$(1).log $(3) > /dev/null \
	|| { tail -n 30 $(BUILD_DIR)/logs/$(1).log; exit 1; }
write_netlist = DATABASE=$(1) NETLIST=$(2) laypnr -exit -no_init -no_splash tools/eqcheck/netlist.tcl > /dev/null

# simulation
SIM_VERSION := $(shell verilator --version)
bench_build = verilator --binary --timing -j $(NUM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--top-module $(BENCH_TOP) -Mdir $(1) -o $(BENCH_TOP) $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) > $(1)/build.log 2>&1 \
	|| { tail -n 30 $(1)/build.log; exit 1; }
four_state_run = poppy sim --top $(BENCH_TOP) --timescale 1ns/1ps $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(1)
four_state_rtl = poppy sim --top $(1) --timescale 1ns/1ps $(2)

empty :=
space := $(empty) $(empty)
comma := ,

# equivalence: the RTL as reference, against a netlist without its scan outputs
EQCHECK_VERSION := $(shell eqcheck --version)
equivalence_reference = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
	--findings $(1)/ref.found -o $(1)/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
equivalence_netlist = python3 tools/eqcheck/without_scan_out.py $(1) $(2)
equivalence_job = sed -e 's|@LIBERTY@|$(subst $(space),$(comma),$(strip $(SLOW_LIBERTY)))|' -e 's|@THREADS@|$(NUM_THREADS)|' \
	tools/eqcheck/job.yaml > $(1)
equivalence_run = cd $(1) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -n 1 run.log; exit $$status

# tools that CI needs on PATH
CI_TOOLS := gatesyn laypnr eqcheck signoff verilator

.PHONY: tools-present
tools-present:
	@for tool in $(CI_TOOLS); do command -v $$tool > /dev/null || { echo "missing on PATH: $$tool"; exit 1; }; done

# functional ECO: $(call layout_eco,FOLDER,BASE,NETLIST,STAGE) runs flow/STAGE.tcl, whose first stage takes the
# patched netlist in through the netlist update of layout/update_netlist.tcl
layout_eco = BUILD_DIR=$(1) BASE_DIR=$(2) ECO_NETLIST=$(3) NETLIST_UPDATE=tools/layout/update_netlist.tcl \
	NUM_THREADS=$(ECO_THREADS) SDC_FUNC=$(SDC_FUNC) \
	laypnr -exit -no_init -no_splash -threads $(ECO_THREADS) -log $(1)/logs/$(4).log flow/$(4).tcl > /dev/null \
	|| { tail -n 30 $(1)/logs/$(4).log; exit 1; }

# the netlist update alone on the routed base, with the cells that it adds and removes
layout_update_counts = BUILD_DIR=$(1) BASE_DIR=$(2) ECO_NETLIST=$(3) COUNT_DIR=$(1) NUM_THREADS=$(ECO_THREADS) SDC_FUNC=$(SDC_FUNC) \
	laypnr -exit -no_init -no_splash -threads $(ECO_THREADS) -log $(1)/update.log tools/layout/update_counts.tcl > /dev/null \
	|| { tail -n 30 $(1)/update.log; exit 1; }
