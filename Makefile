SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := ci-flow

DESIGN := sbe
BUILD_DIR ?= build/$(DESIGN)
ECO_BUILD_DIR := build/$(DESIGN)_eco
NUM_THREADS ?= 8
# The routed result depends on the router's thread count, so the layout stages run on a fixed count
# that is part of each stage's stamp: the base's stages and the ECO stages on 8.
LAYOUT_THREADS ?= 8
ECO_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SDC_FUNC := constraints/sbe_func.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# The ECO folder is built from the patched copy that make eco-src writes, whichever target names it.
ifeq ($(BUILD_DIR),$(ECO_BUILD_DIR))
DESIGN_JSON ?= $(ECO_BUILD_DIR)/src/design.json
endif
DESIGN_JSON ?= design.json
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))$(1)))')
RTL_FILES := $(call design_list,["files"])
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES := $(call design_list,["bench"]["files"])
BENCH_MODELS := $(sort $(wildcard tb/models/*.sv))

include tools/tools.mk

# Run the command $(4) unless $(1) exists and the hash of the files $(2) and the
# settings $(3) equals the one stored beside $(1). Stages are redone when their
# inputs change in content, whatever their dates.
define by_content
@hash=$$( { sha256sum $(2) && echo '$(3)'; } | sha256sum | cut -c1-64 ); \
if [ -f $(1) ] && [ "$$(cat $(1).sha256 2>/dev/null)" = "$$hash" ]; then \
	echo "$(1): inputs unchanged"; \
else \
	echo "$(1): building"; \
	rm -f $(1).sha256; \
	$(4) || exit 1; \
	[ -f $(1) ] || { echo "$(1) was not written"; exit 1; }; \
	echo "$$hash" > $(1).sha256; \
fi
endef

STAGES := floorplan place cts cts_hold route route_hold route_detail route_fix route_pins final
FLOW_SHARED := $(filter-out $(foreach stage,$(STAGES) views,flow/$(stage).tcl) flow/eco%,$(shell find flow -type f 2>/dev/null | sort)) $(LAYOUT_HOOKS)
FORCE:


.PHONY: own-checks-base mode-endpoints clock-check slvt-check hold-count power-groups layout-figures script-tests eco-src eco-synth eco-bench eco-update-counts ci-eco eco-grid-check eco-equivalence eco-checks eco-base-paths
.PHONY: bench bench-extra eco-bench-extra bench-four-state model synth synth-units floorplan place cts route final eco views views-base views-eco revision-views equivalence early \
	ci-flow ci floorplan-check scan-check x-check signoff clean

# testbench
BENCH_DIR := $(BUILD_DIR)/bench
BENCH_BINARY := $(BENCH_DIR)/$(BENCH_TOP)
BENCH_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

$(BENCH_BINARY): FORCE
	@mkdir -p $(BENCH_DIR)
	$(call by_content,$@,$(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES),$(SIM_VERSION),$(call bench_build,$(BENCH_DIR)))

bench: $(BENCH_BINARY)
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@passed=0; failed=0; \
	while read -r words; do \
		name=$$(echo "$$words" | tr -d '+' | tr ' ' ','); \
		log=$(BENCH_DIR)/$$name.log; \
		$(BENCH_BINARY) $$words +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
		if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
			passed=$$((passed + 1)); echo "pass  $$name"; \
		else \
			failed=$$((failed + 1)); echo "FAIL  $$name  ($$log)"; \
		fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The extra bench of the sign-off configuration, which sign-off's coverage and mutants run beside the
# specification's bench: the ECO folder takes the ECO configuration's, on the patched RTL.
EXTRA_CONFIG := $(if $(filter $(ECO_BUILD_DIR),$(BUILD_DIR)),signoff/$(DESIGN)_eco.toml,$(SIGNOFF_CONFIG))
EXTRA_DIR := $(BUILD_DIR)/extra_bench
EXTRA_TOP := $(shell python3 scripts/extra_bench.py $(EXTRA_CONFIG) top)
EXTRA_FILES := $(shell python3 scripts/extra_bench.py $(EXTRA_CONFIG) files)
EXTRA_BINARY := $(EXTRA_DIR)/$(EXTRA_TOP)

$(EXTRA_BINARY): BENCH_TOP := $(EXTRA_TOP)
$(EXTRA_BINARY): BENCH_FILES := $(EXTRA_FILES)
$(EXTRA_BINARY): FORCE
	@python3 scripts/extra_bench.py $(EXTRA_CONFIG) top > /dev/null
	@mkdir -p $(EXTRA_DIR)
	$(call by_content,$@,$(RTL_FILES) $(BENCH_MODELS) $(EXTRA_FILES),$(SIM_VERSION),$(call bench_build,$(EXTRA_DIR)))

bench-extra: $(EXTRA_BINARY)
	@python3 scripts/extra_bench.py $(EXTRA_CONFIG) plusargs > $(EXTRA_DIR)/runs.txt
	@passed=0; failed=0; \
	while read -r words; do \
		name=$(EXTRA_TOP):$$(echo "$$words" | tr -d '+' | tr ' ' ','); \
		log=$(EXTRA_DIR)/$$(echo "$$words" | tr -d '+' | tr ' ' ',').log; \
		$(EXTRA_BINARY) $$words +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
		if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
			passed=$$((passed + 1)); echo "pass  $$name"; \
		else \
			failed=$$((failed + 1)); echo "FAIL  $$name  ($$log)"; \
		fi; \
	done < $(EXTRA_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ -s $(EXTRA_DIR)/runs.txt ] && [ $$failed -eq 0 ]

# the same runs in the four-state simulator
bench-four-state:
	@mkdir -p $(BENCH_DIR)/four_state
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/four_state/runs.txt
	@passed=0; failed=0; \
	while read -r words; do \
		name=$$(echo "$$words" | tr -d '+' | tr ' ' ','); \
		log=$(BENCH_DIR)/four_state/$$name.log; \
		if $(call four_state_run,$$words +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1 < /dev/null && grep -q '^BENCH PASS' $$log; then \
			passed=$$((passed + 1)); echo "pass  $$name"; \
		else \
			failed=$$((failed + 1)); echo "FAIL  $$name  ($$log)"; \
		fi; \
	done < $(BENCH_DIR)/four_state/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# protocol models, run outside CI
-include model/murphi/model.mk

# synthesis
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_NETLIST): FORCE
	@mkdir -p $(SYNTH_DIR)
	$(call by_content,$@,$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) $(SYNTH_LIKE),$(SYNTH_VERSION),$(call synthesize,$(SYNTH_DIR)))

synth: $(SYNTH_NETLIST)
	@tail -n +2 $(SYNTH_DIR)/results.rpt | head -n 5

synth-units:
	@mkdir -p $(SYNTH_DIR)/units
	$(call synthesize_by_unit,$(SYNTH_DIR)/units)
	@awk '/^=== / { unit = $$2; units[++count] = unit } \
		/ cells$$/ { cells[unit] = $$1; area[unit] = $$2 } \
		/DFF|SDF/ { registers[unit] += $$1 } \
		END { printf "%-18s %8s %10s %10s\n", "unit", "cells", "registers", "area_um2"; \
			for (i = 1; i <= count; i++) printf "%-18s %8d %10d %10.1f\n", units[i], cells[units[i]], registers[units[i]], area[units[i]] }' \
		$(SYNTH_DIR)/units/cells_by_unit.rpt | tee $(SYNTH_DIR)/units/summary.txt

# layout stages, each reading the previous database
$(BUILD_DIR)/2_floorplan.odb: $(SYNTH_NETLIST) FORCE
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(call by_content,$@,flow/floorplan.tcl $< $(FLOW_SHARED) $(CONSTRAINTS),$(LAYOUT_VERSION) threads $(LAYOUT_THREADS),$(call layout_stage,2_floorplan,floorplan))

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call by_content,$@,flow/place.tcl $< $(FLOW_SHARED) $(CONSTRAINTS),$(LAYOUT_VERSION) threads $(LAYOUT_THREADS),$(call layout_stage,3_place,place))

$(BUILD_DIR)/4_1_tree.odb: $(BUILD_DIR)/3_place.odb FORCE
	$(call by_content,$@,flow/cts.tcl $< $(FLOW_SHARED) $(CONSTRAINTS),$(LAYOUT_VERSION) threads $(LAYOUT_THREADS),$(call layout_stage,4_1_tree,cts))

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_1_tree.odb FORCE
	$(call by_content,$@,flow/cts_hold.tcl $< $(FLOW_SHARED) $(CONSTRAINTS),$(LAYOUT_VERSION) threads $(LAYOUT_THREADS),$(call layout_stage,4_cts,cts_hold))

$(BUILD_DIR)/5_1_global.odb: $(BUILD_DIR)/4_cts.odb FORCE
	$(call by_content,$@,flow/route.tcl $< $(FLOW_SHARED) $(CONSTRAINTS),$(LAYOUT_VERSION) threads $(LAYOUT_THREADS),$(call layout_stage,5_1_global,route))

$(BUILD_DIR)/5_2_hold.odb: $(BUILD_DIR)/5_1_global.odb FORCE
	$(call by_content,$@,flow/route_hold.tcl $< $(FLOW_SHARED) $(CONSTRAINTS),$(LAYOUT_VERSION) threads $(LAYOUT_THREADS),$(call layout_stage,5_2_hold,route_hold))

$(BUILD_DIR)/5_3_detail.odb: $(BUILD_DIR)/5_2_hold.odb FORCE
	$(call by_content,$@,flow/route_detail.tcl $< $(FLOW_SHARED) $(CONSTRAINTS),$(LAYOUT_VERSION) threads $(LAYOUT_THREADS),$(call layout_stage,5_3_detail,route_detail))

$(BUILD_DIR)/5_4_fix.odb: $(BUILD_DIR)/5_3_detail.odb FORCE
	$(call by_content,$@,flow/route_fix.tcl $< $(FLOW_SHARED) $(CONSTRAINTS),$(LAYOUT_VERSION) threads $(LAYOUT_THREADS),$(call layout_stage,5_4_fix,route_fix))

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_4_fix.odb FORCE
	$(call by_content,$@,flow/route_pins.tcl $< $(FLOW_SHARED) $(CONSTRAINTS),$(LAYOUT_VERSION) threads $(LAYOUT_THREADS),$(call layout_stage,5_route,route_pins))

# The ECO folder holds the same final files as the base, and the ECO stage makes them from the base's.
ifneq ($(BUILD_DIR),$(ECO_BUILD_DIR))
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/5_route.odb FORCE
	$(call by_content,$@,flow/final.tcl $< $(FLOW_SHARED) $(CONSTRAINTS) scripts/gds_merge.py,$(LAYOUT_VERSION) threads $(LAYOUT_THREADS),$(call layout_stage,6_final,final))
endif

floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
final: $(BUILD_DIR)/6_final.odb

# hand-off views of one revision, from the routed database in REVISION_DIR
REVISION_DIR ?= $(BUILD_DIR)
ECO_DIR := build/$(DESIGN)_eco
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_THREADS := $(shell echo $$(( $(NUM_THREADS) < 4 ? $(NUM_THREADS) : 4 )))
VIEW_INPUTS := flow/views.tcl flow/settings.tcl flow/extract_open.tcl $(CONSTRAINTS) $(wildcard scripts/views_*.py) scripts/check_views.py scripts/final_hold.tcl
VIEW_FILES = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(mode)_$(corner).sdc))

views_of = rm -rf $(1)/views && mkdir -p $(1)/views $(1)/logs $(1)/reports && \
	$(foreach corner,$(VIEW_CORNERS),$(call layout_views,$(1),$(corner)) && ) \
	cp $(1)/6_final.gds $(1)/views/$(DESIGN).gds && \
	NUM_THREADS=$(VIEW_THREADS) python3 scripts/views_sdc.py --views $(1)/views && \
	$(foreach corner,SS FF,$(call layout_final_check,$(1),$(corner)) && ) \
	NUM_THREADS=$(VIEW_THREADS) python3 scripts/check_views.py --build $(1) | tee $(1)/reports/views_check.rpt && \
	(cd $(1)/views && sha256sum $(VIEW_FILES) > $(DESIGN).manifest)

revision-views:
	@[ -f $(REVISION_DIR)/6_final.odb ] || { echo "revision-views: $(REVISION_DIR)/6_final.odb is not built"; exit 1; }
	$(call by_content,$(REVISION_DIR)/views/$(DESIGN).manifest,$(REVISION_DIR)/6_final.odb $(REVISION_DIR)/6_final.gds $(VIEW_INPUTS),$(LAYOUT_VERSION),$(call views_of,$(REVISION_DIR)))

views-base: $(BUILD_DIR)/6_final.odb
	@$(MAKE) --no-print-directory revision-views REVISION_DIR=$(BUILD_DIR)

# the ECO's database comes from make eco, which views does not run
views-eco:
	@[ -f $(ECO_DIR)/6_final.odb ] || { echo "views-eco: $(ECO_DIR)/6_final.odb is not built, run make eco first"; exit 1; }
	@$(MAKE) --no-print-directory revision-views REVISION_DIR=$(ECO_DIR)

views: views-base
	@if [ -f $(ECO_DIR)/6_final.odb ]; then \
		$(MAKE) --no-print-directory views-eco; \
	else \
		echo "views: $(ECO_DIR)/6_final.odb is not built, so only the base revision's views were made (make eco, then make views-eco)"; \
	fi

# equivalence of the last netlist of the CI flow with the RTL
EQUIVALENCE_DIR := $(BUILD_DIR)/equivalence
EQUIVALENCE_DATABASE ?= $(BUILD_DIR)/3_place.odb

equivalence: $(EQUIVALENCE_DATABASE)
	@echo "equivalence: $< against the RTL"
	@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	@$(call write_netlist,$<,$(EQUIVALENCE_DIR)/placed.v)
	@$(call equivalence_netlist,$(EQUIVALENCE_DIR)/placed.v,$(EQUIVALENCE_DIR)/in/netlist.v)
	@$(call equivalence_reference,$(EQUIVALENCE_DIR)/in)
	@cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	@$(call equivalence_job,$(EQUIVALENCE_DIR)/job.yaml)
	@$(call equivalence_run,$$(realpath $(EQUIVALENCE_DIR)))

# sign-off's early check of the constraints and taps on the placed design
early: $(BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out build/signoff-early -j $(NUM_THREADS)

# endpoints that each mode's constraints leave untimed, on the placed layout with ideal clocks
mode-endpoints: $(BUILD_DIR)/3_place.odb
	python3 scripts/mode_endpoints.py --def $(BUILD_DIR)/3_place.def --work $(BUILD_DIR)/mode_endpoints

# The ECO has no placement stage of its own, so its floorplan is judged on its final DEF. The final stage drops the
# placement's partial blockages, so the channels and the ECO band are those of the base's placement.
FLOORPLAN_STAGE := $(if $(filter $(ECO_BUILD_DIR),$(BUILD_DIR)),6_final,3_place)
FLOORPLAN_BLOCKAGES = $(if $(filter $(ECO_BUILD_DIR),$(BUILD_DIR)),--blockages $(BASE_DIR)/3_place.def)

floorplan-check: $(BUILD_DIR)/$(FLOORPLAN_STAGE).odb
	BUILD_DIR=$(BUILD_DIR) python3 scripts/check_floorplan.py --def $(BUILD_DIR)/$(FLOORPLAN_STAGE).def $(FLOORPLAN_BLOCKAGES)

# scan shift through every chain of the final netlist
SCAN_CHECK_DIR ?= build/dft/$(notdir $(BUILD_DIR))/scan_shift

scan_check = BUILD_DIR=$(BUILD_DIR) NUM_THREADS=$(NUM_THREADS) python3 scripts/scan_shift.py --work $(SCAN_CHECK_DIR)

scan-check:
	$(scan_check)

# control outputs after reset in the four-state simulator
X_CHECK_DIR ?= build/dft/$(notdir $(BUILD_DIR))/x_check
X_CHECK_FILES ?= $(RTL_FILES)

x_check = scripts/x_check.sh $(X_CHECK_DIR) $(call four_state_rtl,x_check_tb,$(X_CHECK_FILES) $(BENCH_MODELS) scripts/x_check.sv)

x-check:
	@$(x_check)

# ECO revision: eco/*.patch applied to a copy of rtl/ and tb/, then the base targets on that copy
# Its synthesis reads the base synthesis's choices of operators, which keeps the patched netlist near the base's
# where the text is the same, so that the netlist update copies less of the base's logic.
BASE_DIR ?= build/$(DESIGN)
BASE_SYNTH := $(BASE_DIR)/synth/$(DESIGN).v
ifeq ($(BUILD_DIR),$(ECO_BUILD_DIR))
SYNTH_LIKE := $(BASE_DIR)/synth/choices.txt
endif
ECO_SOURCE_DIR := $(ECO_BUILD_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_SOURCE_DIR)/design.json
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD_DIR) DESIGN_JSON=$(ECO_DESIGN)

eco_source = rm -rf $(ECO_SOURCE_DIR) && mkdir -p $(ECO_SOURCE_DIR) && cp -r rtl tb design.json $(ECO_SOURCE_DIR)/ \
	&& for patch in $(ECO_PATCHES); do patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) < $$patch || exit 1; done \
	&& python3 scripts/eco_design.py $(ECO_SOURCE_DIR)

$(ECO_DESIGN): FORCE
	@mkdir -p $(ECO_BUILD_DIR)
	$(call by_content,$@,$(shell find rtl tb -type f | sort) design.json $(ECO_PATCHES) scripts/eco_design.py,,$(eco_source))

eco-src: $(ECO_DESIGN)

eco-synth: $(ECO_DESIGN) $(BASE_SYNTH)
	$(ECO_MAKE) synth

eco-bench: $(ECO_DESIGN)
	$(ECO_MAKE) bench

eco-bench-extra: $(ECO_DESIGN)
	$(ECO_MAKE) bench-extra

# functional ECO on the routed base: the patched netlist takes the base's scan chains, then the ECO stage places,
# stitches and routes the change
ECO_SYNTH := $(ECO_BUILD_DIR)/synth/$(DESIGN).v
ECO_NETLIST := $(ECO_BUILD_DIR)/eco/netlist.v

ifneq ($(BUILD_DIR),$(ECO_BUILD_DIR))
$(ECO_SYNTH): $(ECO_DESIGN) $(BASE_SYNTH) FORCE
	$(ECO_MAKE) synth
endif

CELL_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

$(ECO_NETLIST): $(ECO_SYNTH) $(BASE_DIR)/6_final.odb scripts/eco_netlist.py
	@mkdir -p $(dir $@)
	python3 scripts/eco_netlist.py --base $(BASE_DIR)/6_final.v --patched $(ECO_SYNTH) --out $@ \
		--report $(ECO_BUILD_DIR)/eco/netlist.rpt --lef $(CELL_LEFS)

# ECO stages: netlist update, placement and repair; the route of the changed nets; fill, reports and GDS
ECO_STAMP := $(LAYOUT_VERSION) threads $(ECO_THREADS)
ECO_STATE := $(ECO_BUILD_DIR)/6_1_eco_state.tcl

$(ECO_BUILD_DIR)/6_1_eco_place.odb: $(ECO_NETLIST) $(BASE_DIR)/6_final.odb FORCE
	@mkdir -p $(ECO_BUILD_DIR)/logs $(ECO_BUILD_DIR)/reports
	$(call by_content,$@,flow/eco_place.tcl flow/eco_common.tcl $(ECO_NETLIST) $(BASE_DIR)/6_final.odb $(FLOW_SHARED) $(CONSTRAINTS),$(ECO_STAMP),$(call layout_eco,$(ECO_BUILD_DIR),$(BASE_DIR),$(ECO_NETLIST),eco_place))

$(ECO_BUILD_DIR)/6_2_eco_route.odb: $(ECO_BUILD_DIR)/6_1_eco_place.odb FORCE
	$(call by_content,$@,flow/eco_route.tcl flow/eco_common.tcl $< $(ECO_STATE) $(FLOW_SHARED) $(CONSTRAINTS),$(ECO_STAMP),$(call layout_eco,$(ECO_BUILD_DIR),$(BASE_DIR),$(ECO_NETLIST),eco_route))

$(ECO_BUILD_DIR)/6_final.odb: $(ECO_BUILD_DIR)/6_2_eco_route.odb FORCE
	$(call by_content,$@,flow/eco_final.tcl flow/eco_common.tcl $< $(ECO_STATE) $(BASE_DIR)/6_final.def $(FLOW_SHARED) $(CONSTRAINTS) scripts/picture.tcl scripts/eco_picture.py scripts/eco_nets.py scripts/gds_merge.py,$(ECO_STAMP),$(call layout_eco,$(ECO_BUILD_DIR),$(BASE_DIR),$(ECO_NETLIST),eco_final))

eco: $(ECO_BUILD_DIR)/6_final.odb
	@cat $(ECO_BUILD_DIR)/reports/eco_changes.rpt

# cells that the netlist update adds and removes, by unit, reason and kind
ECO_COUNT_DIR := $(ECO_BUILD_DIR)/update_counts

eco-update-counts: $(ECO_NETLIST) $(BASE_DIR)/6_final.odb
	@rm -rf $(ECO_COUNT_DIR) && mkdir -p $(ECO_COUNT_DIR)
	@$(call layout_update_counts,$(ECO_COUNT_DIR),$(BASE_DIR),$(ECO_NETLIST))
	python3 scripts/eco_cell_classes.py --changes $(ECO_COUNT_DIR)/cells_changed.txt --updated $(ECO_COUNT_DIR)/updated.v \
		--base $(BASE_DIR)/6_final.v --lef $(CELL_LEFS) --out $(ECO_COUNT_DIR)/classes.rpt
	@grep -h "ECO-002[023]" $(ECO_COUNT_DIR)/update.log

# the supply wires and vias below M8 are the base's
eco-grid-check: $(ECO_BUILD_DIR)/6_final.odb
	python3 scripts/eco_power_grid.py --base $(BASE_DIR)/6_final.def --eco $(ECO_BUILD_DIR)/6_final.def

# the ECO's routed netlist against the patched RTL
eco-equivalence: $(ECO_BUILD_DIR)/6_final.odb
	$(ECO_MAKE) equivalence EQUIVALENCE_DATABASE=$(ECO_BUILD_DIR)/6_final.odb

# the own checks of the final layout, on the ECO
eco-checks: $(ECO_BUILD_DIR)/6_final.odb
	status=0; \
	for check in clock-check slvt-check floorplan-check scan-check x-check; do \
		$(ECO_MAKE) $$check || status=1; \
	done; \
	python3 scripts/eco_power_grid.py --base $(BASE_DIR)/6_final.def --eco $(ECO_BUILD_DIR)/6_final.def || status=1; \
	python3 scripts/mode_endpoints.py --def $(ECO_BUILD_DIR)/6_final.def --propagated --work $(ECO_BUILD_DIR)/mode_endpoints_final || status=1; \
	exit $$status

# Setup at SS of the base's worst paths that the ECO leaves as they are, timed in both revisions. Each session reads
# one database: the ECO's netlist, then the base's paths, then the ECO's timing of them.
BASE_PATHS_DIR ?= build/eco_base_paths
base_paths_session = PATH_STEP=$(2) $(call layout_check,base_paths_$(2),$(1),scripts/eco_base_paths.tcl)

eco-base-paths: BUILD_DIR := $(BASE_PATHS_DIR)
eco-base-paths: NUM_THREADS := $(VIEW_THREADS)
eco-base-paths:
	@for database in $(BASE_DIR)/6_final.odb $(ECO_DIR)/6_final.odb; do \
		[ -f $$database ] || { echo "eco-base-paths: $$database is not built"; exit 1; }; \
	done
	@rm -rf $(BASE_PATHS_DIR) && mkdir -p $(BASE_PATHS_DIR)/logs
	@$(call base_paths_session,$(ECO_DIR)/6_final.odb,netlist)
	@$(call base_paths_session,$(BASE_DIR)/6_final.odb,select)
	@( $(call base_paths_session,$(ECO_DIR)/6_final.odb,compare) ); status=$$?; \
	cat $(BASE_PATHS_DIR)/reports/eco_base_paths.rpt; exit $$status

# continuous integration
# The parts run side by side, each with its own output folder and log in build/ci. A part that fails
# shows the end of its log, the others run on, and make ci fails once all have ended.
CI_DIR := build/ci
CI_PARTS := ci-bench ci-mutants ci-eco ci-layout ci-placed

.PHONY: $(CI_PARTS)

# Threads of each part, 9 in all. The testbench groups of each revision share one sign-off run on one thread,
# and still end before the layout and its checks do.
CI_BENCH_THREADS ?= 1
CI_ECO_THREADS ?= 1
CI_MUTANT_THREADS ?= 3
CI_LAYOUT_THREADS ?= 4

CI_BENCH_CHECKS := lock,design,bench,coverage
CI_ECO_CHECKS := lock,design,bench

define ci_part
@mkdir -p $(CI_DIR); start=$$(date +%s); echo "$@: started"; \
if ( $(1) ) > $(CI_DIR)/$@.log 2>&1 < /dev/null; then \
	echo "$@: passed in $$(( $$(date +%s) - start )) s"; \
else \
	echo "$@: FAILED after $$(( $$(date +%s) - start )) s, the end of $(CI_DIR)/$@.log follows"; \
	tail -n 40 $(CI_DIR)/$@.log | sed 's/^/$@| /'; \
	exit 1; \
fi
endef

ci-flow: $(BUILD_DIR)/3_place.odb

# the testbench groups of the base revision, then its second bench run alone
ci-bench:
	$(call ci_part,status=0; signoff run $(SIGNOFF_CONFIG) --only $(CI_BENCH_CHECKS) --out build/signoff-ci-bench -j $(CI_BENCH_THREADS) || status=1; \
		$(MAKE) --no-print-directory bench-extra NUM_THREADS=$(CI_BENCH_THREADS) || status=1; exit $$status)

ci-mutants:
	$(call ci_part,signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff-ci-mutants -j $(CI_MUTANT_THREADS))

# the ECO revision's lock, design and testbench checks on the patched copy, then its second bench
ci-eco:
	$(call ci_part,$(MAKE) --no-print-directory eco-src && { status=0; \
		signoff run signoff/sbe_eco.toml --only $(CI_ECO_CHECKS) --out build/signoff-ci-eco -j $(CI_ECO_THREADS) || status=1; \
		$(MAKE) --no-print-directory eco-bench-extra NUM_THREADS=$(CI_ECO_THREADS) || status=1; exit $$status; })

ci-layout:
	$(call ci_part,$(MAKE) --no-print-directory ci-flow NUM_THREADS=$(CI_LAYOUT_THREADS) LAYOUT_THREADS=$(CI_LAYOUT_THREADS))

# checks of the placed design, one after another on the layout's threads, each even when an earlier one fails
ci-placed: ci-layout
	$(call ci_part,$(MAKE) --no-print-directory -j 1 -k equivalence floorplan-check mode-endpoints early NUM_THREADS=$(CI_LAYOUT_THREADS) LAYOUT_THREADS=$(CI_LAYOUT_THREADS))

ci:
	@$(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) $(CI_PARTS)

# the whole level from a clean build, then sign-off and the own checks
# The views check runs where the views are written (make views), since it reads them.
OWN_CHECKS := $(filter-out scripts/check_views.py,$(sort $(wildcard scripts/check_*.py)))

# clock insertion and skew from the pin, and the SLVT share, on the final layout
clock-check: $(BUILD_DIR)/6_final.odb
	@$(call layout_check,clock_report,$<,scripts/clock_report.tcl) && cat $(BUILD_DIR)/reports/clock_report.rpt

slvt-check: $(BUILD_DIR)/6_final.odb
	BUILD_DIR=$(BUILD_DIR) python3 scripts/slvt_share.py

# Hold repair and delay cells of the final layout by class, stage and location. A cell's stage is the first database
# of the list that holds it. The ECO's list is its base's stages and its own, and its cells that the base's final
# DEF does not hold count as stage ECO. The session's log goes beside its list, in reports/.
HOLD_COUNT_STAGES := 4_1_tree 4_cts 5_1_global 5_2_hold 5_3_detail 5_4_fix 5_route
ifeq ($(BUILD_DIR),$(ECO_BUILD_DIR))
HOLD_COUNT_DATABASES ?= $(foreach stage,$(HOLD_COUNT_STAGES),$(BASE_DIR)/$(stage).odb) \
	$(foreach stage,6_1_eco_place 6_2_eco_route 6_final,$(BUILD_DIR)/$(stage).odb)
HOLD_COUNT_BASE := --base-def $(BASE_DIR)/6_final.def
endif
HOLD_COUNT_DATABASES ?= $(foreach stage,$(HOLD_COUNT_STAGES) 6_final,$(BUILD_DIR)/$(stage).odb)
HOLD_COUNT_LIST = $(BUILD_DIR)/reports/hold_cells_stages.txt
HOLD_LIMIT ?=

hold-count: NUM_THREADS := $(VIEW_THREADS)
hold-count:
	@for database in $(HOLD_COUNT_DATABASES); do \
		[ -f $$database ] || { echo "hold-count: $$database is not built"; exit 1; }; \
	done
	@mkdir -p $(BUILD_DIR)/reports
	@HOLD_STAGE_DATABASES="$(HOLD_COUNT_DATABASES)" HOLD_STAGE_LIST=$(HOLD_COUNT_LIST) \
		$(call layout_check,../reports/hold_cells_stages,$(BUILD_DIR)/6_final.odb,scripts/hold_cells_stages.tcl)
	python3 scripts/hold_cells.py --def $(BUILD_DIR)/6_final.def --lef $(CELL_LEFS) --stages $(HOLD_COUNT_LIST) \
		$(HOLD_COUNT_BASE) --report $(BUILD_DIR)/reports/hold_cells.rpt --json $(BUILD_DIR)/reports/hold_cells.json \
		$(if $(HOLD_LIMIT),--max-hold $(HOLD_LIMIT))

# sign-off's power of the final layout by group of cells
POWER_SIGNOFF_DIR ?= build/signoff/$(DESIGN)

power-groups:
	python3 scripts/power_groups.py --signoff $(POWER_SIGNOFF_DIR) --def $(BUILD_DIR)/6_final.def --lef $(CELL_LEFS) \
		--report $(BUILD_DIR)/reports/power_groups.rpt --json $(BUILD_DIR)/reports/power_groups.json

# routed wire by kind, and the tracker band's gcell use in a fresh global route of the final layout; the router has no
# command that writes the congestion map, so the open tool's heat map gives it
layout-figures: $(BUILD_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD_DIR) NUM_THREADS=$(VIEW_THREADS) SDC_FUNC=$(SDC_FUNC) \
		DEF=$(BUILD_DIR)/6_final.def MAP=$(BUILD_DIR)/reports/congestion_map.csv \
		openroad -gui -no_init -exit -threads $(VIEW_THREADS) scripts/congestion_map.tcl > $(BUILD_DIR)/logs/congestion_map.log 2>&1 \
		|| { tail -n 20 $(BUILD_DIR)/logs/congestion_map.log; exit 1; }
	python3 scripts/layout_figures.py --def $(BUILD_DIR)/6_final.def --congestion $(BUILD_DIR)/reports/congestion_map.csv \
		--json $(BUILD_DIR)/reports/layout_figures.json

# each own check is seen to fail on a broken input
SCRIPT_TESTS := $(sort $(wildcard tests/test_*.py))

script-tests: views-base
	@status=0; for test in $(SCRIPT_TESTS); do \
		echo "== $$test"; BUILD_DIR=$(BUILD_DIR) python3 $$test || status=1; \
	done; exit $$status

# SIGNOFF_ARGS passes options such as --record to both sign-off runs.
SIGNOFF_ARGS ?=

# Both revisions: the base's layout first, since the ECO starts from its routed database; then the base's
# sign-off beside the ECO's layout and sign-off, each part with its own log in build/signoff-logs. Each part
# runs even if the other fails, and make signoff fails if either does.
SIGNOFF_THREADS ?= 6
SIGNOFF_LOGS := build/signoff-logs

signoff: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); \
	echo "signoff: base revision in $(SIGNOFF_LOGS)/base.log, ECO revision in $(SIGNOFF_LOGS)/eco.log"; \
	$(MAKE) --no-print-directory signoff-base NUM_THREADS=$(SIGNOFF_THREADS) > $(SIGNOFF_LOGS)/base.log 2>&1 < /dev/null & base=$$!; \
	$(MAKE) --no-print-directory signoff-eco NUM_THREADS=$(SIGNOFF_THREADS) > $(SIGNOFF_LOGS)/eco.log 2>&1 < /dev/null; eco=$$?; \
	wait $$base; base=$$?; \
	for part in base eco; do \
		echo "== $$part revision, the end of $(SIGNOFF_LOGS)/$$part.log"; tail -n 60 $(SIGNOFF_LOGS)/$$part.log; \
		grep -h "^SIGNOFF " $(SIGNOFF_LOGS)/$$part.log | sed "s/^/$$part: /"; \
	done; \
	echo "signoff: base exit $$base, ECO exit $$eco, $$(( $$(date +%s) - start )) s"; \
	[ $$base -eq 0 ] && [ $$eco -eq 0 ]

signoff-eco: $(ECO_BUILD_DIR)/6_final.odb
	signoff run signoff/sbe_eco.toml $(SIGNOFF_ARGS) -j $(NUM_THREADS); status=$$?; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

signoff-base: $(BUILD_DIR)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(NUM_THREADS); status=$$?; \
	$(MAKE) --no-print-directory own-checks-base || status=1; \
	exit $$status

own-checks-base: $(BUILD_DIR)/6_final.odb
	status=0; \
	for check in $(OWN_CHECKS); do \
		BUILD_DIR=$(BUILD_DIR) python3 $$check || status=1; \
	done; \
	{ $(call layout_check,clock_report,$(BUILD_DIR)/6_final.odb,scripts/clock_report.tcl) && cat $(BUILD_DIR)/reports/clock_report.rpt; } || status=1; \
	BUILD_DIR=$(BUILD_DIR) python3 scripts/slvt_share.py || status=1; \
	python3 scripts/mode_endpoints.py --def $(BUILD_DIR)/6_final.def --propagated --work $(BUILD_DIR)/mode_endpoints_final || status=1; \
	$(scan_check) || status=1; \
	$(x_check) || status=1; \
	$(MAKE) --no-print-directory views-base || status=1; \
	$(MAKE) --no-print-directory script-tests || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR) $(ECO_BUILD_DIR) $(CI_DIR) build/signoff-ci-* build/signoff-early
