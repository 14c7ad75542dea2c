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

SYNTH_DIR ?= build/synth
NETLIST := $(SYNTH_DIR)/csi_engine.v

FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/csi_engine/base
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW_INPUTS := $(FLOW_CONFIG) $(addprefix flow/,floorplan.tcl pins.tcl pdn.tcl scan_swap.tcl scan_stitch.tcl \
	place.tcl checks.tcl) constraints/func.sdc constraints/shift.sdc
CTS_INPUTS := flow/cts.mk flow/clock_tree.tcl flow/clock_tree_repair.tcl constraints/func.sdc
ROUTE_INPUTS := flow/route.mk flow/layer_rc.tcl
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
PLACED_DEF := $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST := $(FLOW_RESULTS)/3_place.v
FINAL_DEF := $(FLOW_RESULTS)/6_final.def

LAYOUT_CHECK := scripts/check_layout.tcl
BENCH_CHECKS := lock,design,bench

# A stamp holds a hash of its inputs and is rewritten only when that changes, so stages follow content.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: all synth floorplan place cts route image equivalence equivalence-synth early bench sim model layout-check ci signoff clean FORCE

all: synth

# synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk,$(SYNTHESIS_VERSION))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),constraints/func.sdc,$(RTL)) > $(SYNTH_DIR)/synth.log 2>&1 || \
		{ tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/figures.txt

synth: $(NETLIST)

# layout: the flow starts afresh whenever the netlist, the constraints or the flow's settings change
$(FLOW_WORK)/inputs.sha256: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) $(FLOW_INPUTS) tools/tools.mk,$(ROUTER_VERSION))

$(FLOW_WORK)/ready: $(FLOW_WORK)/inputs.sha256
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	touch $@

floorplan: $(FLOW_WORK)/ready
	$(ORFS) floorplan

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

route: $(FLOW_WORK)/route.ready
	$(ORFS) finish
	$(MAKE) --no-print-directory $(FINAL_DEF)

$(FINAL_DEF): $(FLOW_RESULTS)/6_final.odb
	$(call export_layout,$<,$@,$(FLOW_RESULTS)/6_final.v)

# a small picture of the routed layout for the records
LAYOUT_IMAGE := runs/layout.png

image: route
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) LAYOUT_IMAGE=$(FLOW_WORK)/layout.png \
		openroad -exit -no_splash scripts/layout_image.tcl > $(FLOW_WORK)/layout_image.log 2>&1
	convert $(FLOW_WORK)/layout.png -resize 800x -colors 64 $(LAYOUT_IMAGE)

# equivalence of the placed netlist, with its scan chains, against the RTL
build/eq/place.sha256: FORCE
	$(call stamp,$@,$(PLACED_NETLIST) $(NETLIST) $(RTL) $(EQUIVALENCE_SCRIPT),$(EQUIVALENCE_VERSION))

build/eq/place.passed: build/eq/place.sha256
	$(call check_equivalence,build/eq/place,$(PLACED_NETLIST),$(SYNTH_DIR)/hints,$(RTL))
	touch $@

equivalence: place
	$(MAKE) --no-print-directory build/eq/place.passed

build/eq/synth.sha256: FORCE
	$(call stamp,$@,$(NETLIST) $(RTL) $(EQUIVALENCE_SCRIPT),$(EQUIVALENCE_VERSION))

build/eq/synth.passed: build/eq/synth.sha256
	$(call check_equivalence,build/eq/synth,$(NETLIST),$(SYNTH_DIR)/hints,$(RTL))
	touch $@

equivalence-synth: synth
	$(MAKE) --no-print-directory build/eq/synth.passed

# constraints and taps on the placed design
early: place
	signoff run $(CONFIG) --early $(PLACED_DEF)

layout-check: place
	FLOW_RESULTS=$(FLOW_RESULTS) CHECK_LAYOUT_CONFIG=$(FLOW_CONFIG) CHECK_LAYOUT_STAGE=placed \
		$(OPENROAD_EXE) -threads $(THREADS) -exit $(LAYOUT_CHECK)

# testbench
bench:
	signoff run $(CONFIG) --only $(BENCH_CHECKS)

sim:
	$(call simulate,+test=$(TEST))

model:
	python3 -m pytest -q model

UNIT_BENCHES := rsqrt log2 gram tri_update scorer ranker report_tx regs sequencer sram_256x32 chan_store beam_proj

unit:
	@printf '%s\n' $(UNIT_BENCHES) | xargs -P $(THREADS) -I{} sh -c \
		'if tests/unit/run.sh {} 1 > build/unit-{}.out 2>&1; then echo "pass {}"; else echo "FAIL {}"; cat build/unit-{}.out; fi' \
		| tee build/unit.summary
	@echo "unit: $$(grep -c '^pass' build/unit.summary) passed, $$(grep -c '^FAIL' build/unit.summary) failed"
	@! grep -q '^FAIL' build/unit.summary

ci:
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory model
	$(MAKE) --no-print-directory unit
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory layout-check

signoff: route
	$(MAKE) --no-print-directory equivalence
	signoff run $(CONFIG)

clean:
	rm -rf build/synth $(FLOW_WORK) build/eq build/signoff
