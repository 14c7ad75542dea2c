THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow
SEED ?= 1
TEST ?= workload

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONFIG := signoff/csi_engine.toml

# constraints of both modes, and the core clock's period in them; the speed grade has its own
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
CORE_PERIOD_PS := 904.22
CORE_PERIOD_NS := 0.90422

SYNTH_DIR ?= build/synth
NETLIST := $(SYNTH_DIR)/csi_engine.v

FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/csi_engine/base
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW_SETTINGS :=
FLOW_INPUTS := $(FLOW_CONFIG) $(FLOW_SETTINGS) $(addprefix flow/,floorplan.tcl pins.tcl pdn.tcl scan_swap.tcl scan_stitch.tcl \
	place.tcl checks.tcl) $(FUNC_SDC) $(SHIFT_SDC)
CTS_INPUTS := flow/cts.mk flow/clock_tree.tcl flow/clock_tree_repair.tcl $(FUNC_SDC)
ROUTE_INPUTS := flow/route.mk flow/layer_rc.tcl flow/vt_recovery.tcl
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
	SDC_FILE=$(CURDIR)/$(FUNC_SDC) CLOCK_TREE_SDC=$(CURDIR)/$(FUNC_SDC) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
PLACED_DEF := $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST := $(FLOW_RESULTS)/3_place.v
FINAL_DEF := $(FLOW_RESULTS)/6_final.def

LAYOUT_CHECK := scripts/check_layout.tcl
BENCH_CHECKS := lock,design,bench,coverage,mutants

# the bench and the committed views; the targets of release 1.1 point these at its patched copy
BENCH_LIST := tb/bench.f
BENCH_FILE := tb/csi_engine_tb.sv
BENCH_ARGS :=
RESET_X_ARGS :=
COMMITTED_VIEWS := views

# A stamp holds a hash of its inputs and is rewritten only when that changes, so stages follow content.
# The new hash is written under the shell's process number, since CI's streams can stamp the same copy.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).$$$$.new; \
		if cmp -s $(1).$$$$.new $(1); then rm $(1).$$$$.new; else mv $(1).$$$$.new $(1); fi
endef

.PHONY: all synth floorplan outline place cts grt route paths maps views view-files image equivalence equivalence-synth early bench sim model unit layout-check ci ci-checks ci-flow signoff signoff-1.0 signoff-1.x eco2-signoff-stream compact-signoff-stream fast-signoff-stream fast-lp-signoff-stream fast-spare-signoff-stream clean FORCE

all: synth chip-read

# synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTHESIS_VERSION)$(if $(SYNTH_PROFILE), $(SYNTH_PROFILE)))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(RTL)) > $(SYNTH_DIR)/synth.log 2>&1 || \
		{ tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/figures.txt

synth: $(NETLIST)

# layout: the flow starts afresh whenever the netlist, the constraints or the flow's settings change
$(FLOW_WORK)/inputs.sha256: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) $(FLOW_INPUTS),$(ROUTER_VERSION))

$(FLOW_WORK)/ready: $(FLOW_WORK)/inputs.sha256
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	touch $@

floorplan: $(FLOW_WORK)/ready
	$(ORFS) floorplan

# the sizing behind the frozen outline, run again on the current netlist
outline: $(FLOW_WORK)/ready
	$(ORFS) synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=outline | grep -E '^(Pin channel|Outline)'

place: $(FLOW_WORK)/ready
	$(ORFS) place
	$(MAKE) --no-print-directory $(PLACED_DEF)

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	$(call export_layout,$<,$@,$(PLACED_NETLIST))

# Each later stage starts again when its own settings or hooks change, and the flow then redoes the
# stages after it.
$(FLOW_WORK)/cts.sha256: $(FLOW_WORK)/ready FORCE
	$(call stamp,$@,$(CTS_INPUTS),)

$(FLOW_WORK)/cts.ready: $(FLOW_WORK)/cts.sha256
	rm -f $(FLOW_RESULTS)/4_*
	touch $@

$(FLOW_WORK)/route.sha256: $(FLOW_WORK)/cts.ready FORCE
	$(call stamp,$@,$(ROUTE_INPUTS),)

$(FLOW_WORK)/route.ready: $(FLOW_WORK)/route.sha256
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	touch $@

cts: $(FLOW_WORK)/cts.ready
	$(ORFS) cts

# global routing alone, for judging a layout before detailed routing
grt: $(FLOW_WORK)/route.ready
	$(ORFS) grt

route: $(FLOW_WORK)/route.ready
	$(ORFS) finish
	$(MAKE) --no-print-directory $(FINAL_DEF)

$(FINAL_DEF): $(FLOW_RESULTS)/6_final.odb
	$(call export_layout,$<,$@,$(FLOW_RESULTS)/6_final.v)

# setup endpoints under PATHS_SLACK_PS of slack grouped by unit and limiting stage, for the run records, at
# PATHS_STAGE (3_place or 5_1_grt)
PATHS_STAGE ?= 3_place
PATHS_SLACK_PS ?= 0

paths:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/path_groups.tcl RUN_LOG_NAME_STEM=path_groups \
		PATHS_ODB=$(PATHS_STAGE).odb PATHS_SDC=$(PATHS_STAGE).sdc PATHS_SLACK_PS=$(PATHS_SLACK_PS) | grep -E '^(Path groups|\[ERROR)'
	cat $(FLOW_WORK)/reports/asap7/csi_engine/base/path_groups.rpt | sed -n '1,/^$$/p'

# the congestion map of the global route and the utilization and pin density by region of the placement,
# for the run records: in the maps folder beside the flow's, with the map as a picture
MAPS = $(dir $(FLOW_WORK))maps

maps:
	mkdir -p $(MAPS)
	python3 scripts/congestion_map.py $(FLOW_RESULTS)/route.guide $(FLOW_RESULTS)/3_place.def \
		$(MAPS)/congestion.ppm $(KEEPOUT_SIZE) $(FLOW_HOME)/platforms/asap7/lef > $(MAPS)/congestion.txt
	convert $(MAPS)/congestion.ppm -colors 64 $(MAPS)/congestion.png
	OWN_DESIGN=$(FLOW_RESULTS)/3_place.def openroad -no_init -no_splash -threads $(THREADS) -exit \
		scripts/region_utilization.tcl 2>&1 | grep -E '^(region|FAIL)' > $(MAPS)/regions.txt
	cat $(MAPS)/congestion.txt $(MAPS)/regions.txt

# hand-off views: the abstract and a timing view for each mode and corner, each in a session of its own,
# from the mode's constraints without input drivers
VIEWS := build/views
VIEW_CORNERS := SS TT FF
VIEW_LIB_LISTS := SS=WC_NLDM_LIB_FILES TT=TC_NLDM_LIB_FILES FF=BC_NLDM_LIB_FILES
view_libs = $$($(ORFS) print-$(patsubst $(1)=%,%,$(filter $(1)=%,$(VIEW_LIB_LISTS))) print-MACRO_LIBS | sed 's/^[A-Z_]*: //')
TIMING_VIEWS := $(VIEW_CORNERS:%=$(VIEWS)/csi_engine_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/csi_engine_shift_%.lib)

# The hand-off constraints of a mode name one reference register for every corner, or with
# HANDOFF_SDC_CORNERS one for each corner listed, in a file of each corner's own.
HANDOFF_SDC_CORNERS :=
HANDOFF_SDCS = $(if $(HANDOFF_SDC_CORNERS),$(foreach mode,func shift,$(HANDOFF_SDC_CORNERS:%=$(VIEWS)/csi_engine_$(mode)_%.sdc)),\
	$(VIEWS)/csi_engine_func.sdc $(VIEWS)/csi_engine_shift.sdc)
HANDOFF = $(VIEWS)/csi_engine.gds $(VIEWS)/csi_engine.v $(VIEWS)/csi_engine.spef $(VIEWS)/csi_engine.def $(HANDOFF_SDCS)
mode_sdc = $(if $(filter func%,$(1)),$(FUNC_SDC),$(SHIFT_SDC))

views: route
	$(MAKE) --no-print-directory view-files
	$(MAKE) --no-print-directory -j 3 $(POWER_RUNS:%=$(POWER_WORK)/%.power)
	$(MAKE) --no-print-directory $(VIEWS)/csi_engine_power.rst $(VIEWS)/csi_engine_scan_chains.txt

# the abstract, timing views and hand-off files of a routed layout that is already there
view-files:
	$(MAKE) --no-print-directory -j1 $(VIEWS)/csi_engine.lef $(TIMING_VIEWS) $(HANDOFF)

# the layout, its netlist and parasitics, and the constraints of both modes, under the block's name
$(VIEWS)/csi_engine.%: $(FLOW_RESULTS)/6_final.%
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS)/csi_engine.v: $(FINAL_DEF)
	@mkdir -p $(dir $@)
	cp $(FLOW_RESULTS)/6_final.v $@

# Each mode's constraints are written back out by the timer once they are read on the routed block, so that
# the hand-off names no file outside it. The input drivers lose the name of the slow library, so that the
# driver cell is taken from whichever corner is loaded. A file of one corner loads that corner alone.
# HANDOFF_SDC_TIMER=openroad writes them with OpenROAD's timer from the DEF, on the sequential Liberty of
# the own checks, so that the register that the mean arrival picks is the one that the project's
# constraints pick in OpenSTA: registers whose mean arrivals tie can differ by picoseconds in their early
# and late arrivals, and the router's timer broke such a tie the other way at SS (run fast1).
HANDOFF_SDC_TIMER := router

# HANDOFF_ARRIVAL=mean has each port delay count from its clock's mean arrival at the registers, as the
# interface manual and the chip-level read count it, in files of one corner each. The default, register,
# keeps the reference register, whose late arrival the timer takes for setup and early arrival for hold,
# as releases 1.0 to 3.1 were handed off.
HANDOFF_ARRIVAL := register
handoff_libs = $(if $(filter openroad,$(HANDOFF_SDC_TIMER)),$$(echo $(call view_libs,$(1)) | \
	sed -E 's|[^ ]*/(asap7sc7p5t_SEQ_[^ ]*\.lib)|$(OWN_LIBERTY)/\1|g'),$(call view_libs,$(1)))
handoff_timer = $(if $(filter openroad,$(HANDOFF_SDC_TIMER)),\
	HANDOFF_DEF=$(FINAL_DEF) HANDOFF_LEFS="$$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	openroad -no_init -no_splash -threads $(THREADS) -exit flow/handoff_sdc.tcl,$(write_constraints))

$(HANDOFF_SDCS): $(VIEWS)/csi_engine_%.sdc: $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_RESULTS)/6_final.odb flow/handoff_sdc.tcl
	@mkdir -p $(dir $@)
	$(if $(filter openroad,$(HANDOFF_SDC_TIMER)),$(MAKE) --no-print-directory $(OWN_SEQUENTIAL_LIBS) $(FINAL_DEF))
	HANDOFF_LIBS_SS="$(call handoff_libs,SS)" HANDOFF_LIBS_TT="$(call handoff_libs,TT)" HANDOFF_LIBS_FF="$(call handoff_libs,FF)" \
		$(if $(word 2,$(subst _, ,$*)),HANDOFF_CORNERS=$(word 2,$(subst _, ,$*))) \
		HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_SPEF=$(FLOW_RESULTS)/6_final.spef HANDOFF_SDC_IN=$(call mode_sdc,$*) \
		HANDOFF_ARRIVAL=$(HANDOFF_ARRIVAL) HANDOFF_SDC=$@.written $(handoff_timer) > $(VIEWS)/sdc_$*.log 2>&1 || \
		{ tail -20 $(VIEWS)/sdc_$*.log; exit 1; }
	{ echo "# $(subst _, mode at ,$*)$(if $(word 2,$(subst _, ,$*)),, mode) of the routed csi_engine, written by make views from $(call mode_sdc,$*)"; \
		grep -v -E '^# (generated-by|libraries):' $@.written | sed -E 's/ -library [^ ]+//'; } > $@
	rm $@.written

$(VIEWS)/views_func.sdc: $(FUNC_SDC)
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/views_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

# VIEW_SEPARATE_INPUTS=1 has the view writer time the inputs of a gate that carry one signal one by one, as
# the flat block is timed; 0 gives the timing views of releases 1.0 to 3.1 as first handed off.
VIEW_SEPARATE_INPUTS := 1

$(VIEWS)/writer.sha256: FORCE
	$(call stamp,$@,flow/views.tcl $(VIEW_WRITER),$(ROUTER_VERSION) $(VIEW_SEPARATE_INPUTS))

# one timing view, with the abstract at the typical corner of the functional mode: MODE, CORNER
write_timing_view = VIEW_LIBS="$(call view_libs,$(2))" VIEW_ODB=$(FLOW_RESULTS)/6_final.odb \
	VIEW_SEPARATE_INPUTS=$(VIEW_SEPARATE_INPUTS) VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef VIEW_SDC=$(VIEWS)/views_$(1).sdc VIEW_LIB=$@ \
	VIEW_LIBRARY=$(basename $(notdir $@)) $(if $(filter func_TT,$(1)_$(2)),VIEW_LEF=$(VIEWS)/csi_engine.lef) \
	$(write_view) > $(VIEWS)/$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS)/$(1)_$(2).log; exit 1; }; \
	sed -i '1{/generated-by/d}' $@ $(if $(filter func_TT,$(1)_$(2)),$(VIEWS)/csi_engine.lef)

$(VIEW_CORNERS:%=$(VIEWS)/csi_engine_shift_%.lib): $(VIEWS)/csi_engine_shift_%.lib: $(FLOW_RESULTS)/6_final.odb $(VIEWS)/views_shift.sdc $(VIEWS)/writer.sha256
	$(call write_timing_view,shift,$*)

$(VIEW_CORNERS:%=$(VIEWS)/csi_engine_%.lib): $(VIEWS)/csi_engine_%.lib: $(FLOW_RESULTS)/6_final.odb $(VIEWS)/views_func.sdc $(VIEWS)/writer.sha256
	$(call write_timing_view,func,$*)

# the abstract comes with the typical functional view
$(VIEWS)/csi_engine.lef: $(VIEWS)/csi_engine_TT.lib ;

# a small picture of the routed layout for the records
LAYOUT_IMAGE := runs/layout.png

image: route
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) LAYOUT_IMAGE=$(FLOW_WORK)/layout.png \
		openroad -exit -no_splash scripts/layout_image.tcl > $(FLOW_WORK)/layout_image.log 2>&1
	convert $(FLOW_WORK)/layout.png -resize 800x -colors 64 $(LAYOUT_IMAGE)

# equivalence of the placed netlist, with its scan chains, against the RTL
EQ := build/eq

$(EQ)/place.sha256: FORCE
	$(call stamp,$@,$(PLACED_NETLIST) $(NETLIST) $(RTL) $(EQUIVALENCE_SCRIPT),$(EQUIVALENCE_VERSION))

$(EQ)/place.passed: $(EQ)/place.sha256
	$(call check_equivalence,$(EQ)/place,$(PLACED_NETLIST),$(SYNTH_DIR)/hints,$(RTL))
	touch $@

equivalence: place
	$(MAKE) --no-print-directory $(EQ)/place.passed

$(EQ)/synth.sha256: FORCE
	$(call stamp,$@,$(NETLIST) $(RTL) $(EQUIVALENCE_SCRIPT),$(EQUIVALENCE_VERSION))

$(EQ)/synth.passed: $(EQ)/synth.sha256
	$(call check_equivalence,$(EQ)/synth,$(NETLIST),$(SYNTH_DIR)/hints,$(RTL))
	touch $@

equivalence-synth: synth
	$(MAKE) --no-print-directory $(EQ)/synth.passed

# constraints and taps on the placed design
early: place
	signoff run $(CONFIG) --early $(PLACED_DEF)

# the outline frozen with the RTL at commit 5b0843c, in um; release 2.0 gives its own
FROZEN_DIE := 0 0 165.888 112.320
FROZEN_CORE := 2.160 2.160 163.728 110.160

layout-check: place
	FLOW_RESULTS=$(FLOW_RESULTS) CHECK_LAYOUT_CONFIG=$(FLOW_CONFIG) CHECK_LAYOUT_STAGE=placed \
		$(if $(CHECK_LAYOUT_DB),CHECK_LAYOUT_DB=$(CHECK_LAYOUT_DB)) \
		CHECK_LAYOUT_DIE="$(FROZEN_DIE)" CHECK_LAYOUT_CORE="$(FROZEN_CORE)" \
		$(OPENROAD_EXE) -threads $(THREADS) -exit $(LAYOUT_CHECK)

# testbench
bench:
	signoff run $(CONFIG) --only $(BENCH_CHECKS)

sim:
	$(call simulate,+test=$(TEST))

model:
	python3 -m pytest -q model

UNIT_BENCHES := rsqrt log2 gram tri_update scorer ranker report_tx regs sequencer sram_256x32 chan_store beam_proj

UNIT_ROOT := .
UNIT_LOGS := build/unit-logs

unit:
	@mkdir -p $(UNIT_LOGS)
	@printf '%s\n' $(UNIT_BENCHES) | UNIT_SIMULATE='$(simulate_unit)' xargs -P $(THREADS) -I{} sh -c \
		'if $(UNIT_ROOT)/tests/unit/run.sh {} > $(UNIT_LOGS)/{}.out 2>&1; then echo "pass {}"; else echo "FAIL {}"; cat $(UNIT_LOGS)/{}.out; fi' \
		| tee $(UNIT_LOGS)/summary
	@echo "unit: $$(grep -c '^pass' $(UNIT_LOGS)/summary) passed, $$(grep -c '^FAIL' $(UNIT_LOGS)/summary) failed"
	@! grep -q '^FAIL' $(UNIT_LOGS)/summary

# The checks that need no layout run beside the flow of release 1.0 and the checks and flow of release
# 3.0, each stream in order and with its output kept together; the patched copies come first, since
# two streams read them. The flow of release 2.0 then needs the netlist of release 1.0 and the patched
# copy of release 1.1, and runs beside the bench and flow of release 3.1, the flow of release 3.2 and
# the benches of releases 1.0.1 and 3.2.1.
ci:
	$(MAKE) --no-print-directory fast-tree
	$(MAKE) --no-print-directory -j3 --output-sync=recurse ci-checks ci-flow fast-ci
	$(MAKE) --no-print-directory fast-lp-synth
	$(MAKE) --no-print-directory -j5 --output-sync=recurse compact-ci-flow fast-lp-ci fast-spare-ci eco2-ci metal-eco-ci

ci-checks:
	$(MAKE) --no-print-directory -j1 bench
	$(MAKE) --no-print-directory -j1 model
	$(MAKE) --no-print-directory -j1 unit
	$(MAKE) --no-print-directory -j1 eco-bench
	$(MAKE) --no-print-directory -j1 eco-model
	$(MAKE) --no-print-directory -j1 eco-unit
	$(MAKE) --no-print-directory -j1 compact-bench
	$(MAKE) --no-print-directory -j1 chip-read-selftest

ci-flow:
	$(MAKE) --no-print-directory -j1 place
	$(MAKE) --no-print-directory -j1 equivalence
	$(MAKE) --no-print-directory -j1 early
	$(MAKE) --no-print-directory -j1 layout-check

# Every release: the sign-off and the own checks all run, and any failing fails the target.
# SIGNOFF_FLAGS=--record renews the rows of release 1.0 in runs/signoff.csv, and ECO_, ECO2_, COMPACT_,
# FAST_, FAST_LP_, FAST_SPARE_ and METAL_ECO_SIGNOFF_FLAGS those of releases 1.1, 1.0.1, 2.0, 3.0, 3.1, 3.2
# and 3.2.1. Releases 2.0 to 3.2.1 need nothing of release 1.0's layout, so they run beside releases 1.0,
# 1.1 and 1.0.1, once the netlists and patched copies that they share are built. Each stream holds a job
# slot from start to end, so with fewer slots than streams the chain of releases 1.0 and 1.1, the longest,
# waits for one.
SIGNOFF_JOBS := 6

# A whole sign-off of one release needs up to about 12 GB, and four at once ran out of memory (run
# release8), so the streams take turns at the whole sign-off and overlap in everything else.
whole_signoff = mkdir -p build && flock build/signoff.lock signoff run

signoff:
	$(MAKE) --no-print-directory eco-synth fast-tree
	$(MAKE) --no-print-directory fast-lp-synth
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) --output-sync=recurse signoff-1.x eco2-signoff-stream \
		compact-signoff-stream fast-signoff-stream fast-lp-signoff-stream fast-spare-signoff-stream

signoff-1.x: route
	status=0; $(MAKE) --no-print-directory signoff-1.0 || status=1; \
		$(MAKE) --no-print-directory eco-signoff SIGNOFF_FLAGS="$(ECO_SIGNOFF_FLAGS)" || status=1; exit $$status

eco2-signoff-stream: route
	$(MAKE) --no-print-directory eco2-signoff SIGNOFF_FLAGS="$(ECO2_SIGNOFF_FLAGS)"

compact-signoff-stream:
	$(MAKE) --no-print-directory compact-signoff SIGNOFF_FLAGS="$(COMPACT_SIGNOFF_FLAGS)"

fast-signoff-stream:
	$(MAKE) --no-print-directory fast-signoff SIGNOFF_FLAGS="$(FAST_SIGNOFF_FLAGS)"

fast-lp-signoff-stream:
	$(MAKE) --no-print-directory fast-lp-signoff SIGNOFF_FLAGS="$(FAST_LP_SIGNOFF_FLAGS)"

fast-spare-signoff-stream:
	status=0; $(MAKE) --no-print-directory fast-spare-signoff SIGNOFF_FLAGS="$(FAST_SPARE_SIGNOFF_FLAGS)" || status=1; \
		$(MAKE) --no-print-directory metal-eco-signoff SIGNOFF_FLAGS="$(METAL_ECO_SIGNOFF_FLAGS)" || status=1; exit $$status

signoff-1.0: route
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory equivalence
	status=0; $(whole_signoff) $(CONFIG) $(SIGNOFF_FLAGS) || status=1; $(MAKE) --no-print-directory own-checks || status=1; exit $$status

clean:
	rm -rf build/synth $(FLOW_WORK) build/eq build/signoff $(VIEWS) build/eco1 build/eco2 build/compact build/fast \
		build/fast_lp build/fast_spare build/fast_metal_eco build/trial

# own checks of the targets that sign-off does not measure, on the routed layout once it exists, else the placed one
OWN := build/own
OWN_LAYOUT := $(if $(wildcard $(FINAL_DEF)),final,placed)
OWN_DEF := $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACED_DEF))
OWN_NETLIST := $(if $(wildcard $(FINAL_DEF)),$(FLOW_RESULTS)/6_final.v,$(PLACED_NETLIST))
SCAN_ORDER := $(FLOW_WORK)/reports/asap7/csi_engine/base/scan_chains.txt
OWN_TCL = openroad -no_init -no_splash -threads $(THREADS) -exit
OWN_NOISE := '^\[(INFO|WARNING)|^OpenROAD|^Features|^This program|^license|^Use |^ +[A-Za-z0-9_]+$$|^$$'
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_MODELS := $(OWN)/cells/logic.v $(OWN)/cells/sequential.v sim/fakeram7_256x32.sv sim/fakeram7_128x64.sv
# The full-load run is workload, or full_load: the testbench's workload run on the case folder full_load,
# where point A is at rank 2 as well as B.
POWER_FULL_LOAD := workload
POWER_RUNS := $(POWER_FULL_LOAD) partial idle
POWER_WORK := $(OWN)/power/$(OWN_LAYOUT)
$(if $(filter-out workload full_load,$(POWER_FULL_LOAD)),$(error POWER_FULL_LOAD is workload or full_load, not $(POWER_FULL_LOAD)))

# The kit's clock gates carry their clock arc only when ENA + !ENA * SE holds, which OpenSTA takes as false
# with scan_en held at 1, so no clock would pass them in shift mode. The own checks read copies of the
# sequential Liberty without that condition.
export OWN_LIBERTY := $(CURDIR)/$(OWN)/liberty
OWN_SEQUENTIAL_LIBS := $(patsubst $(FLOW_HOME)/platforms/asap7/lib/NLDM/%,$(OWN_LIBERTY)/%,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_*.lib))

$(OWN_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# runs a check into its log and shows the log without the tools' notes: COMMAND, LOG
own_run = mkdir -p $(dir $(2)) && { $(1) > $(2) 2>&1 || status=$$?; } && \
	{ grep -E -v $(OWN_NOISE) $(2) || true; } && exit $${status:-0}

.PHONY: own-checks own-slvt own-clock-gating own-power own-clock-tree own-scan own-reset-x own-views own-handoff-sdc own-handoff-sdc-tt own-keepout

# all of them by default; OWN_CHECK_LIST=NAME runs one (handoff-sdc-tt too), in any release's own-checks target
OWN_EXTRA_CHECKS :=
OWN_CHECK_LIST := slvt clock-gating clock-tree scan reset-x power views $(if $(filter mean,$(HANDOFF_ARRIVAL)),budget-arrival,handoff-sdc) \
	keepout chip-read $(if $(PORT_REFERENCE),port-arrival) \
	$(OWN_EXTRA_CHECKS)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECK_LIST); do \
		$(MAKE) --no-print-directory own-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# The kit's models name the RVT cells only, so each file is repeated for the other threshold voltages.
$(OWN)/cells/logic.v: $(KIT_MODELS)/empty.v
	mkdir -p $(dir $@)
	for vt in L R SL; do \
		sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_MODELS)/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v $(KIT_MODELS)/empty.v; \
	done > $@

$(OWN)/cells/sequential.v: $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(dir $@)
	for vt in L R SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $<; done > $@

own-slvt: $(OWN_SEQUENTIAL_LIBS)
	$(call own_run,OWN_DESIGN=$(NETLIST) $(OWN_TCL) scripts/slvt_share.tcl,$(OWN)/slvt_synth.log)
	$(call own_run,OWN_DESIGN=$(OWN_DEF) $(OWN_TCL) scripts/slvt_share.tcl,$(OWN)/slvt_$(OWN_LAYOUT).log)

own-clock-gating: $(OWN_SEQUENTIAL_LIBS)
	$(call own_run,OWN_DESIGN=$(NETLIST) $(OWN_TCL) scripts/clock_gating.tcl,$(OWN)/clock_gating_synth.log)
	$(call own_run,OWN_DESIGN=$(OWN_DEF) $(OWN_TCL) scripts/clock_gating.tcl,$(OWN)/clock_gating_$(OWN_LAYOUT).log)

own-clock-tree: $(OWN_SEQUENTIAL_LIBS)
	$(call own_run,OWN_DESIGN=$(OWN_DEF) OWN_FUNC_SDC=$(FUNC_SDC) OWN_CORNER=SS OWN_WORK=$(OWN)/clock_tree $(OWN_TCL) scripts/clock_tree.tcl,$(OWN)/clock_tree_SS.log)
	$(call own_run,OWN_DESIGN=$(OWN_DEF) OWN_FUNC_SDC=$(FUNC_SDC) OWN_CORNER=TT OWN_WORK=$(OWN)/clock_tree $(OWN_TCL) scripts/clock_tree.tcl,$(OWN)/clock_tree_TT.log)
	$(call own_run,OWN_DESIGN=$(OWN_DEF) OWN_FUNC_SDC=$(FUNC_SDC) OWN_CORNER=FF OWN_WORK=$(OWN)/clock_tree $(OWN_TCL) scripts/clock_tree.tcl,$(OWN)/clock_tree_FF.log)

# The committed views of both modes in a top of their own against the routed block, port by port at each
# corner. Each side runs in a session of its own.
VIEWS_LIMIT_PS := 2.0

own-views: $(OWN_SEQUENTIAL_LIBS)
	@test -f $(FINAL_DEF) || { echo "FAIL views_match: there is no routed layout"; exit 1; }
	rm -rf $(OWN)/views && mkdir -p $(OWN)/views
	printf '%s\n' {func,shift}_{SS,TT,FF}_{flat,view} | xargs -P $(THREADS) -I{} sh -c 'set -- $$(echo {} | tr _ " "); \
		OWN_MODE=$$1 OWN_PERIOD_PS=$(CORE_PERIOD_PS) OWN_CORNER=$$2 OWN_VIEW_SIDE=$$3 OWN_WORK=$(OWN)/views OWN_DESIGN=$(FINAL_DEF) \
		OWN_SPEF=$(FLOW_RESULTS)/6_final.spef OWN_VIEWS=$(COMMITTED_VIEWS) OWN_NETLIST=$(FLOW_RESULTS)/6_final.v \
		openroad -no_init -no_splash -threads 1 -exit scripts/views_check.tcl > $(OWN)/views/{}.log 2>&1 || \
		{ tail -5 $(OWN)/views/{}.log; exit 1; }'
	$(call own_run,tclsh scripts/slack_compare.tcl views_match $(OWN)/views $(VIEWS_LIMIT_PS) \
		'func_SS func_TT func_FF shift_SS shift_TT shift_FF' flat view,$(OWN)/views/compare.log)

# The hand-off constraints of each mode, read with the hand-off layout and parasitics alone, against the
# project's constraints on the routed block, port by port at SS and FF, each in a session of its own. The
# hand-off names one reference register for all corners, where a session of the project's constraints
# takes the one nearest the mean arrival at its own corner, so the two may differ by a picosecond or two.
HANDOFF_LIMIT_PS := 2.0

# The corners that the own checks compare; TT is the target below, which release 2.0's hand-off constraints
# miss by 2.65 ps, a miss that stands open (doc/verification.rst).
HANDOFF_CORNERS := SS FF
HANDOFF_WORK = $(OWN)/handoff
handoff_runs = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

own-handoff-sdc: $(OWN_SEQUENTIAL_LIBS)
	@for file in $(addprefix $(VIEWS)/,csi_engine.def csi_engine.spef) $(HANDOFF_SDCS) $(FINAL_DEF); do \
		test -f $$file || { echo "FAIL handoff_sdc: $$file does not exist"; exit 1; }; done
	rm -rf $(HANDOFF_WORK) && mkdir -p $(HANDOFF_WORK)
	printf '%s\n' $(foreach run,$(handoff_runs),$(run)_project $(run)_handoff) | xargs -P $(THREADS) -I{} sh -c 'set -- $$(echo {} | tr _ " "); \
		if [ $$3 = project ]; then design=$(FINAL_DEF) spef=$(FLOW_RESULTS)/6_final.spef; \
			if [ $$1 = func ]; then sdc=$(FUNC_SDC); else sdc=$(SHIFT_SDC); fi; \
		else design=$(VIEWS)/csi_engine.def spef=$(VIEWS)/csi_engine.spef \
			sdc=$(VIEWS)/csi_engine_$$1$(if $(HANDOFF_SDC_CORNERS),_$$2).sdc; fi; \
		OWN_MODE=$$1 OWN_CORNER=$$2 OWN_SDC_SIDE=$$3 OWN_WORK=$(HANDOFF_WORK) OWN_DESIGN=$$design OWN_SPEF=$$spef \
		OWN_SDC=$$sdc openroad -no_init -no_splash -threads 1 -exit scripts/handoff_sdc_check.tcl \
		> $(HANDOFF_WORK)/{}.log 2>&1 || { tail -5 $(HANDOFF_WORK)/{}.log; exit 1; }'
	$(call own_run,tclsh scripts/slack_compare.tcl handoff_sdc $(HANDOFF_WORK) $(HANDOFF_LIMIT_PS) \
		'$(handoff_runs)' project handoff,$(HANDOFF_WORK)/compare.log)

own-handoff-sdc-tt:
	$(MAKE) --no-print-directory own-handoff-sdc HANDOFF_CORNERS=TT HANDOFF_WORK=$(OWN)/handoff-tt

# the committed abstract against the monitor's keep-out in the northeast corner of the frozen core; the
# flow's settings may take the size from release 1.0's, so the last one set counts
KEEPOUT_SIZE := $(shell sed -n 's/^export KEEPOUT_SIZE = //p' flow/config.mk $(FLOW_CONFIG) | tail -1)

own-keepout:
	$(call own_run,tclsh scripts/keepout_check.tcl $(COMMITTED_VIEWS)/csi_engine.lef '$(FROZEN_CORE)' $(KEEPOUT_SIZE),$(OWN)/keepout.log)

# Chip-level read of a release's committed views, with no layout of the block: a top routed to every pin of
# the abstract with the monitor stand-in routed out of the keep-out, the bumps of the integration manual on
# the straps, and the timing views in a top whose constraints come from the interface manual's port table,
# at SS and FF in both modes. Each release's row in scripts/chip_releases.tsv gives its views and figures.
CHIP_RELEASE := 1.0
CHIP_RELEASES := 1.0 1.1 2.0 3.0 3.1 3.2 1.0.1 3.2.1
CHIP_WORK := build/chip
CHIP_STA := sta -no_init -no_splash -threads 1 -exit
CHIP_LINES := '^(PASS|FAIL|route:|keepout:|supply:|placement:|chip_timing)'
CHIP_RELEASES_TABLE := scripts/chip_releases.tsv
chip_field = $(shell awk -F'\t' '/^\#/ {next} !names {for (i = 1; i <= NF; i++) column[$$i] = i; names = 1; next} \
	$$1 == "$(1)" {print $$column["$(2)"]}' $(CHIP_RELEASES_TABLE))

# one step of the read: RELEASE, WORK, and the abstract, integration manual or port table where a test
# puts a bad one in place of the committed
chip_top = CHIP_LEF=$(or $(3),$(call chip_field,$(1),views)/csi_engine.lef) CHIP_KEEPOUT="$(call chip_field,$(1),keepout_um)" \
	CHIP_WORK=$(2) $(route_top) scripts/chip_top.tcl > $(2)/top.log 2>&1
chip_supply = CHIP_LEF=$(call chip_field,$(1),views)/csi_engine.lef CHIP_WORK=$(2) CHIP_DOC=$(or $(3),doc/integration.rst) \
	CHIP_BUMP_TABLE="$(call chip_field,$(1),bump_table)" $(OWN_TCL) scripts/chip_supply.tcl > $(2)/supply.log 2>&1
chip_timing = OWN_RELEASE=$(1) OWN_RELEASES=$(CHIP_RELEASES_TABLE) OWN_MODE=$(3) OWN_CORNER=$(4) OWN_WORK=$(2)/timing \
	$(if $(5),OWN_PORT_TABLE=$(5)) $(CHIP_STA) scripts/chip_timing.tcl > $(2)/timing_$(3)_$(4).log 2>&1

.PHONY: chip-read chip-read-selftest own-chip-read

chip-read:
	@failed=""; \
	for release in $(CHIP_RELEASES); do \
		$(MAKE) --no-print-directory chip-read-$$release || failed="$$failed $$release"; \
	done; \
	if [ -n "$$failed" ]; then echo "chip-level read failed:$$failed"; exit 1; fi; \
	echo "chip-level read passed: $(CHIP_RELEASES)"

chip-read-%:
	@rm -rf $(CHIP_WORK)/$* && mkdir -p $(CHIP_WORK)/$*/timing
	@status=0; \
	$(call chip_top,$*,$(CHIP_WORK)/$*) || status=1; \
	$(call chip_supply,$*,$(CHIP_WORK)/$*) || status=1; \
	for mode in func shift; do for corner in SS FF; do \
		$(call chip_timing,$*,$(CHIP_WORK)/$*,$${mode},$${corner}) || status=1; \
	done; done; \
	grep -h -E $(CHIP_LINES) $(CHIP_WORK)/$*/top.log $(CHIP_WORK)/$*/supply.log $(CHIP_WORK)/$*/timing_*.log; \
	if [ $$status = 0 ]; then echo "PASS chip_read $*"; else echo "FAIL chip_read $*"; exit 1; fi

own-chip-read:
	$(MAKE) --no-print-directory chip-read-$(CHIP_RELEASE)

# Each step of the read must fail on its bad input, on release 3.1: a pin moved 1 um into its obstruction, the
# keep-out covered on M1 to M4 as the first abstract had it, a bump table with one VDD column on a VSS
# strap, a routed top with a VDD strap across the block on M8, and a port table without m_rpt_tready. Where
# a case names the FAIL line that it expects, a failure for another reason fails the test.
CHIP_SELFTEST := $(CHIP_WORK)/selftest

define chip_expect_failure
	@mkdir -p $(CHIP_SELFTEST)/$(1)/timing
	@if $(2); then echo "FAIL chip_read_selftest: $(1) passed"; exit 1; fi
	@grep -h -E '^FAIL' $(CHIP_SELFTEST)/$(1)/*.log | head -4
	$(if $(3),@grep -q -E '^FAIL $(3)' $(CHIP_SELFTEST)/$(1)/*.log || \
		{ echo "FAIL chip_read_selftest: $(1) failed without the line FAIL $(3)"; exit 1; })
	@echo "chip_read_selftest: $(1) failed, as it must"

endef

chip-read-selftest:
	rm -rf $(CHIP_SELFTEST) && mkdir -p $(CHIP_SELFTEST)
	python3 scripts/chip_bad_abstracts.py $(call chip_field,3.1,views)/csi_engine.lef $(CHIP_SELFTEST)
	grep -v '^   m_rpt_tready ' doc/interface.rst > $(CHIP_SELFTEST)/ports_without_m_rpt_tready.rst
	$(call chip_expect_failure,pin_inward,$(call chip_top,3.1,$(CHIP_SELFTEST)/pin_inward,$(CHIP_SELFTEST)/pin_inward.lef))
	$(call chip_expect_failure,square_covered,$(call chip_top,3.1,$(CHIP_SELFTEST)/square_covered,$(CHIP_SELFTEST)/square_covered.lef))
	@mkdir -p $(CHIP_SELFTEST)/bump_off_strap && $(call chip_top,3.1,$(CHIP_SELFTEST)/bump_off_strap)
	$(call chip_expect_failure,bump_off_strap,$(call chip_supply,3.1,$(CHIP_SELFTEST)/bump_off_strap,tests/cases/monitor/bump_off_strap.rst))
	@mkdir -p $(CHIP_SELFTEST)/strap_over_block && python3 scripts/chip_bad_top.py $(CHIP_SELFTEST)/bump_off_strap/top.def \
		$(CHIP_SELFTEST)/strap_over_block/top.def
	$(call chip_expect_failure,strap_over_block,$(call chip_supply,3.1,$(CHIP_SELFTEST)/strap_over_block),supply: VDD wire .* runs over the block)
	$(call chip_expect_failure,unconstrained_port,$(call chip_timing,3.1,$(CHIP_SELFTEST)/unconstrained_port,func,SS,$(CHIP_SELFTEST)/ports_without_m_rpt_tready.rst))
	$(MAKE) --no-print-directory chip-read-3.1
	@echo "PASS chip_read_selftest: each step failed on its bad input and release 3.1 passes again"

# The hand-off constraints against the chip-level read of the committed views, port by port at SS and FF in
# both modes, for a release whose hand-off constraints count from the mean arrival. The two sides may differ
# only by the views' own error, since both count each budget from the same clock arrival. The hand-off side
# is the hand-off layout and parasitics without the constraints' input drivers, because the read has none and
# a chip puts in its own, and the driver of a long input wire takes up to 60 ps at SS that the read leaves out.
BUDGET_LIMIT_PS := 2.0
BUDGET_WORK = $(OWN)/budget_arrival
BUDGET_RUNS := func_SS func_FF shift_SS shift_FF
budget_sdc = $(2)/csi_engine_$(word 1,$(subst _, ,$(1)))$(if $(HANDOFF_SDC_CORNERS),_$(word 2,$(subst _, ,$(1)))).sdc

.PHONY: own-budget-arrival budget-arrival-selftest

own-budget-arrival: $(OWN_SEQUENTIAL_LIBS)
	@for file in $(addprefix $(VIEWS)/,csi_engine.def csi_engine.spef) $(foreach run,$(BUDGET_RUNS),$(call budget_sdc,$(run),$(VIEWS))); do \
		test -f $$file || { echo "FAIL budget_arrival: $$file does not exist"; exit 1; }; done
	rm -rf $(BUDGET_WORK) && mkdir -p $(BUDGET_WORK)/timing
	$(foreach run,$(BUDGET_RUNS),grep -v '^set_driving_cell' $(call budget_sdc,$(run),$(VIEWS)) > $(BUDGET_WORK)/handoff_$(run).sdc;)
	printf '%s\n' $(BUDGET_RUNS) | xargs -P $(THREADS) -I{} sh -c 'set -- $$(echo {} | tr _ " "); \
		OWN_MODE=$$1 OWN_CORNER=$$2 OWN_SDC_SIDE=handoff OWN_WORK=$(BUDGET_WORK)/timing OWN_DESIGN=$(VIEWS)/csi_engine.def \
		OWN_SPEF=$(VIEWS)/csi_engine.spef OWN_SDC=$(BUDGET_WORK)/handoff_{}.sdc openroad -no_init -no_splash -threads 1 -exit \
		scripts/handoff_sdc_check.tcl > $(BUDGET_WORK)/handoff_{}.log 2>&1 || { tail -5 $(BUDGET_WORK)/handoff_{}.log; exit 1; }'
	@status=0; for run in $(BUDGET_RUNS); do set -- $$(echo $$run | tr _ " "); \
		$(call chip_timing,$(CHIP_RELEASE),$(BUDGET_WORK),$$1,$$2) || { status=1; grep -h '^FAIL' $(BUDGET_WORK)/timing_$$run.log; }; \
	done; exit $$status
	$(call own_run,tclsh scripts/slack_compare.tcl budget_arrival $(BUDGET_WORK)/timing $(BUDGET_LIMIT_PS) \
		'$(BUDGET_RUNS)' handoff chip,$(BUDGET_WORK)/compare.log)

# The check must fail on the release's own layout with hand-off constraints that count from the reference
# register, as those of releases 1.0 to 3.1 do, and fail on the gaps alone.
BUDGET_SELFTEST = $(OWN)/budget_selftest

budget-arrival-selftest:
	rm -rf $(BUDGET_SELFTEST) && mkdir -p $(BUDGET_SELFTEST)/views
	$(MAKE) --no-print-directory $(foreach run,$(BUDGET_RUNS),$(call budget_sdc,$(run),$(BUDGET_SELFTEST)/views)) \
		VIEWS=$(BUDGET_SELFTEST)/views HANDOFF_ARRIVAL=register
	ln -s $(abspath $(VIEWS))/csi_engine.def $(abspath $(VIEWS))/csi_engine.spef $(BUDGET_SELFTEST)/views/
	$(MAKE) --no-print-directory own-budget-arrival VIEWS=$(BUDGET_SELFTEST)/views BUDGET_WORK=$(BUDGET_SELFTEST)/check \
		> $(BUDGET_SELFTEST)/check.log 2>&1 || status=$$?; grep -E '^(FAIL|budget_arrival)' $(BUDGET_SELFTEST)/check.log || true; \
	if [ -z "$$status" ]; then echo "FAIL budget_arrival_selftest: the check passed"; exit 1; fi; \
	if [ "$$(grep -c -E '^FAIL budget_arrival (func|shift)_(SS|FF)$$' $(BUDGET_SELFTEST)/check.log)" != 4 ] || \
		[ "$$(grep -c '^FAIL' $(BUDGET_SELFTEST)/check.log)" != 4 ]; then \
		echo "FAIL budget_arrival_selftest: the check did not fail on the gaps of all four runs alone"; exit 1; fi
	@echo "PASS budget_arrival_selftest: the check fails on hand-off constraints that count from the reference register"

# Release 3.1 keeps release 3.0's block pins, and the mean clock arrival at its port registers (the
# flip-flops on the paths of the functional ports) within PORT_LIMIT_PS of release 3.0's at each corner.
# PORT_REFERENCE names release 3.0's table, and the releases before 3.1 leave it empty.
PORT_REFERENCE :=
PORT_LIMIT_PS := 5.0
PORT_CORNERS := SS TT FF
PORT_DEF = $(FINAL_DEF)
PORT_WORK = $(OWN)/port_arrival
RELEASE_3_0_PORTS := fast_lp/release_3_0_ports.txt

.PHONY: own-port-arrival port-tables port-arrival-reference port-arrival-selftest

define port_corner
	$(call own_run,OWN_DESIGN=$(PORT_DEF) OWN_FUNC_SDC=$(FUNC_SDC) OWN_CORNER=$(1) OWN_WORK=$(PORT_WORK) $(OWN_TCL) scripts/port_arrival.tcl,$(PORT_WORK)/port_arrival_$(1).log)

endef

# the block pins and the arrival at each corner, a session each, in one table
port-tables: $(OWN_SEQUENTIAL_LIBS)
	@test -f $(PORT_DEF) || { echo "FAIL port_arrival: $(PORT_DEF) does not exist"; exit 1; }
	rm -rf $(PORT_WORK)
	$(foreach corner,$(PORT_CORNERS),$(call port_corner,$(corner)))
	LC_ALL=C sort -u $(PORT_CORNERS:%=$(PORT_WORK)/port_arrival_%.txt) > $(PORT_WORK)/ports.txt

own-port-arrival:
	@test -n "$(PORT_REFERENCE)" || { echo "FAIL port_arrival: PORT_REFERENCE names no reference table"; exit 1; }
	$(MAKE) --no-print-directory port-tables
	$(call own_run,python3 scripts/port_compare.py $(PORT_REFERENCE) $(PORT_WORK)/ports.txt $(PORT_LIMIT_PS) '$(PORT_CORNERS)',$(PORT_WORK)/compare.log)

# release 3.0's table, from its routed layout, which make rebuilds byte for byte
port-arrival-reference: fast-route
	$(fast) port-tables
	mkdir -p $(dir $(RELEASE_3_0_PORTS))
	{ echo "# release 3.0's block pins and port-register clock arrival in ps, written by make port-arrival-reference with scripts/port_arrival.tcl"; \
		cat $(FAST)/own/port_arrival/ports.txt; } > $(RELEASE_3_0_PORTS)

# The check on release 3.0's routed layout with one pin moved by a track must fail on that pin and on nothing
# else. It runs at one corner to stay short, since the pins do not depend on the corner, and it takes the
# layout as built, because fast-route runs the flow again whenever a shared flow script changes.
PORT_SELFTEST_PIN := irq
PORT_SELFTEST = $(FAST)/own/port_selftest

port-arrival-selftest:
	@test -f $(FAST_RESULTS)/6_final.def || { echo "FAIL port_arrival_selftest: release 3.0 has no routed layout"; exit 1; }
	mkdir -p $(PORT_SELFTEST)
	python3 scripts/move_pin.py $(FAST_RESULTS)/6_final.def $(PORT_SELFTEST_PIN) > $(PORT_SELFTEST)/moved.def
	$(fast) port-tables PORT_DEF=$(PORT_SELFTEST)/moved.def PORT_WORK=$(PORT_SELFTEST)/tables PORT_CORNERS=TT
	python3 scripts/port_compare.py $(RELEASE_3_0_PORTS) $(PORT_SELFTEST)/tables/ports.txt $(PORT_LIMIT_PS) TT \
		> $(PORT_SELFTEST)/compare.log || status=$$?; cat $(PORT_SELFTEST)/compare.log; \
	if [ "$${status:-0}" = 1 ] && [ "$$(grep '^FAIL' $(PORT_SELFTEST)/compare.log | cut -d ' ' -f 1-3)" = \
		"$$(printf 'FAIL pin $(PORT_SELFTEST_PIN)\nFAIL port_arrival')" ]; then \
		echo "PASS port_arrival_selftest: the check fails on $(PORT_SELFTEST_PIN) moved by one track, and on nothing else"; \
	else echo "FAIL port_arrival_selftest: the check did not fail on $(PORT_SELFTEST_PIN) alone"; exit 1; fi

own-scan: $(NETLIST_MODELS)
	$(call own_run,OWN_DESIGN=$(OWN_DEF) OWN_CHAIN_ORDER=$(SCAN_ORDER) OWN_CHAIN_TABLE=$(OWN)/scan/chains.hex \
		$(OWN_TCL) scripts/scan_chains.tcl,$(OWN)/scan/chains.log)
	$(call own_run,$(call simulate_netlist,scan_shift_tb,$(NETLIST_MODELS) $(OWN_NETLIST) scripts/scan_shift_tb.sv,\
		+chains=$(OWN)/scan/chains.hex),$(OWN)/scan/shift.log)

own-reset-x: $(NETLIST_MODELS)
	$(call own_run,$(call simulate_netlist,reset_x_tb,$(NETLIST_MODELS) $(NETLIST) scripts/reset_x_tb.sv,$(RESET_X_ARGS)),$(OWN)/reset_x_synth.log)
	$(call own_run,$(call simulate_netlist,reset_x_tb,$(NETLIST_MODELS) $(OWN_NETLIST) scripts/reset_x_tb.sv,$(RESET_X_ARGS)),$(OWN)/reset_x_$(OWN_LAYOUT).log)

# power: each run's window from the bench's figures on the RTL, its activity from the netlist, three runs at a time
# The full_load run replaces the +cases of BENCH_ARGS with its folder full_load, because the testbench
# would take the first of two.
BENCH_CASES = $(or $(patsubst +cases=%,%,$(filter +cases=%,$(BENCH_ARGS))),tests/cases)
power_args = $(if $(filter full_load,$(1)),+test=workload +cases=$(BENCH_CASES)/full_load \
	$(filter-out +cases=%,$(BENCH_ARGS)),+test=$(1) $(BENCH_ARGS))

$(POWER_WORK)/%.window: $(RTL) $(BENCH_FILE) scripts/activity_window.tcl
	mkdir -p $(dir $@)
	$(call simulate,$(call power_args,$*)) > $(POWER_WORK)/$*.rtl.log 2>&1 || { tail -5 $(POWER_WORK)/$*.rtl.log; exit 1; }
	tclsh scripts/activity_window.tcl $* $(POWER_WORK)/$*.rtl.log $(CORE_PERIOD_NS) > $@

# The dump of every cell pin runs to gigabytes, so it is compressed on its way to the disk. A run that
# fails before it opens the dump would leave the compressor waiting, so the pipe is then closed by hand.
$(POWER_WORK)/%.vcd.gz: $(POWER_WORK)/%.window $(OWN_NETLIST) $(NETLIST_MODELS) $(BENCH_FILE) scripts/activity_tb.sv
	rm -f $@.pipe && mkfifo $@.pipe && { gzip -1 < $@.pipe > $@.part & } && \
	{ $(call simulate_netlist,activity_tb,$(NETLIST_MODELS) $(OWN_NETLIST) $(BENCH_FILE) scripts/activity_tb.sv,\
		$(call power_args,$*) $$(cat $<) +activity=$@.pipe) > $(POWER_WORK)/$*.gate.log 2>&1 || \
		{ : > $@.pipe; wait; tail -5 $(POWER_WORK)/$*.gate.log; exit 1; }; } && \
	wait && rm $@.pipe && mv $@.part $@
	grep "activity window" $(POWER_WORK)/$*.gate.log

$(POWER_WORK)/parasitics.done: $(OWN_DEF) $(OWN_SEQUENTIAL_LIBS)
	$(call own_run,OWN_DESIGN=$(OWN_DEF) OWN_FUNC_SDC=$(FUNC_SDC) OWN_WORK=$(POWER_WORK) OWN_RUNS= \
		openroad -no_init -no_splash -threads 1 -exit scripts/power.tcl,$(POWER_WORK)/parasitics.log)
	touch $@

$(POWER_WORK)/%.power: $(POWER_WORK)/%.vcd.gz $(POWER_WORK)/parasitics.done $(OWN_SEQUENTIAL_LIBS) scripts/power.tcl
	$(call own_run,OWN_DESIGN=$(OWN_DEF) OWN_FUNC_SDC=$(FUNC_SDC) OWN_WORK=$(POWER_WORK) OWN_RUNS=$* OWN_SCOPE=activity_tb/bench/dut \
		openroad -no_init -no_splash -threads 1 -exit scripts/power.tcl,$(POWER_WORK)/$*.power.log)

.PRECIOUS: $(POWER_WORK)/%.window $(POWER_WORK)/%.vcd.gz

# the chain order for the tester
$(VIEWS)/csi_engine_scan_chains.txt: $(SCAN_ORDER)
	@mkdir -p $(dir $@)
	cp $< $@

# the measured power for the hand-off, naming the commit that built it
$(VIEWS)/csi_engine_power.rst: $(POWER_RUNS:%=$(POWER_WORK)/%.power) $(VIEWS)/csi_engine.v scripts/power_table.tcl
	tclsh scripts/power_table.tcl $(POWER_WORK) $(VIEWS)/csi_engine.v \
		"$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . || echo ' with local changes')" $(CORE_PERIOD_NS) \
		$(POWER_FULL_LOAD) > $@

.PHONY: power-runs
power-runs:
	$(MAKE) --no-print-directory -j 3 $(POWER_RUNS:%=$(POWER_WORK)/%.power)

own-power: power-runs
	tclsh scripts/power_ratio.tcl $(POWER_WORK) $(POWER_FULL_LOAD) | tee $(POWER_WORK)/ratio.log

# The layout broken down by cell class, hold chain, clock balance, group, unit and clock network. It reads
# the power runs' activity and parasitics, which are made only where they are missing.
BREAKDOWN := $(OWN)/breakdown
BREAKDOWN_INPUTS = $(POWER_RUNS:%=$(POWER_WORK)/%.vcd.gz) $(POWER_WORK)/parasitics.done

.PHONY: breakdown
breakdown: $(OWN_SEQUENTIAL_LIBS)
	$(if $(filter-out $(wildcard $(BREAKDOWN_INPUTS)),$(BREAKDOWN_INPUTS)),$(MAKE) --no-print-directory own-power)
	$(call own_run,OWN_DESIGN=$(OWN_DEF) OWN_SPEF=$(if $(wildcard $(FINAL_DEF)),$(FLOW_RESULTS)/6_final.spef) \
		OWN_FUNC_SDC=$(FUNC_SDC) OWN_SHIFT_SDC=$(SHIFT_SDC) OWN_TABLES=$(BREAKDOWN) OWN_JOBS=$(THREADS) \
		openroad -no_init -no_splash -threads 1 -exit scripts/layout_breakdown.tcl,$(BREAKDOWN)/layout.log)
	$(call own_run,OWN_DESIGN=$(OWN_DEF) OWN_FUNC_SDC=$(FUNC_SDC) OWN_WORK=$(POWER_WORK) OWN_RUNS="$(POWER_RUNS)" \
		OWN_SCOPE=activity_tb/bench/dut OWN_TABLES=$(BREAKDOWN) \
		openroad -no_init -no_splash -threads 1 -exit scripts/power_breakdown.tcl,$(BREAKDOWN)/power.log)

# release 1.1
include eco/eco.mk

# release 2.0
include compact/compact.mk

# release 3.0
include fast/fast.mk

# release 3.1
include fast_lp/fast_lp.mk

# release 3.2
include fast_spare/fast_spare.mk

# release 1.0.1
include eco/release_1_0_1.mk

# release 3.2.1
include fast_metal_eco/fast_metal_eco.mk
