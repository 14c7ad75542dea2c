# Release 1.0.1: release 1.0 with the core reset's event mend, as a functional ECO on the routed database of
# release 1.0. The mend and its bench tests are patches applied to a copy of release 1.0's sources; the ECO
# takes the changed cones from the copy's synthesis, as release 1.1's does. Nothing of release 1.0 is rebuilt.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := eco/reset_events.patch eco/reset_events_bench.patch
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(ECO_BASE_RTL))
ECO2_NETLIST := $(ECO2)/synth/csi_engine.v
ECO2_CONFIG := signoff/csi_engine_eco2.toml
ECO2_FLOW := $(CURDIR)/$(ECO2)/flow
ECO2_RESULTS := $(ECO2_FLOW)/results/asap7/csi_engine/base
ECO2_REPORTS := $(ECO2_FLOW)/reports/asap7/csi_engine/base
ECO2_DEF := $(ECO2_RESULTS)/6_final.def
ECO2_VIEWS := $(ECO2)/views
ECO2_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(ECO2_FLOW) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS)

# the variables under which the release 1.0 targets build and check release 1.0.1
ECO2_OVERRIDES = ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) CONFIG=$(ECO2_CONFIG) RTL="$(ECO2_RTL)" NETLIST=$(ECO2_NETLIST) \
	SYNTH_DIR=$(ECO2)/synth FLOW_WORK=$(ECO2_FLOW) VIEWS=$(ECO2_VIEWS) OWN=$(ECO2)/own EQ=$(ECO2)/eq \
	BENCH_LIST=$(ECO2)/bench.f BENCH_FILE=$(ECO2_SRC)/tb/csi_engine_tb.sv BENCH_ARGS=+cases=$(ECO2_SRC)/tests/cases \
	COMMITTED_VIEWS=views/release_1_0_1 CHIP_RELEASE=1.0.1 POWER_FULL_LOAD=full_load HANDOFF_SDC_CORNERS="SS TT FF" \
	HANDOFF_SDC_TIMER=openroad HANDOFF_CORNERS="SS TT FF" HANDOFF_ARRIVAL=mean

ifeq ($(NETLIST),$(ECO_BASE_NETLIST))

.PHONY: eco2-tree eco2-bench eco2-unit eco2-synth eco2-layout eco2-views eco2-equivalence eco2-layout-check \
	eco2-own-checks eco2-signoff eco2-image eco2-frozen-list eco2-ci

eco2 = $(MAKE) --no-print-directory $(ECO2_OVERRIDES)

# the patched copy
$(ECO2)/tree.sha256: FORCE
	$(call stamp,$@,$(ECO2_PATCHES) eco/design_json.py $(shell find $(ECO_TREE) -type f | sort),)

$(ECO2_SRC)/applied: $(ECO2)/tree.sha256
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO_TREE) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch; done
	python3 eco/design_json.py $(ECO2_SRC)/design.json $(ECO2_SRC) > $(ECO2)/design.json
	sed -E 's#^(rtl|sim|tb)/#$(ECO2_SRC)/\1/#' tb/bench.f > $(ECO2)/bench.f
	touch $@

eco2-tree: $(ECO2_SRC)/applied

eco2-bench: eco2-tree
	signoff run $(ECO2_CONFIG) --only $(BENCH_CHECKS)

eco2-unit: eco2-tree
	$(MAKE) --no-print-directory unit UNIT_ROOT=$(ECO2_SRC) UNIT_LOGS=$(ECO2)/unit-logs

# synthesis of the patched sources, with the settings of release 1.0
$(ECO2)/synth/inputs.sha256: $(ECO2_SRC)/applied FORCE
	$(call stamp,$@,$(ECO2_RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk,$(SYNTHESIS_VERSION))

$(ECO2_NETLIST): $(ECO2)/synth/inputs.sha256
	$(call synthesize,$(ECO2)/synth,constraints/func.sdc,$(ECO2_RTL)) > $(ECO2)/synth/synth.log 2>&1 || \
		{ tail -20 $(ECO2)/synth/synth.log; exit 1; }
	cat $(ECO2)/synth/figures.txt

eco2-synth: $(ECO2_NETLIST)

# the changed cones, as release 1.1's ECO finds them
$(ECO2)/rtl_1_0.json: $(ECO_BASE_RTL)
	mkdir -p $(dir $@)
	$(call rtl_gates,$(ECO_BASE_RTL),$@)

$(ECO2)/rtl_1_0_1.json: $(ECO2_SRC)/applied
	$(call rtl_gates,$(ECO2_RTL),$@)

$(ECO2)/patch.txt: $(ECO2)/rtl_1_0.json $(ECO2)/rtl_1_0_1.json $(ECO_BASE_NETLIST) $(ECO2_NETLIST) eco/patch_netlist.py
	python3 eco/patch_netlist.py $(ECO2)/rtl_1_0.json $(ECO2)/rtl_1_0_1.json $(ECO_BASE_NETLIST) $(ECO2_NETLIST) $@

# from the routed and filled database of release 1.0 to the filled database of release 1.0.1
$(ECO2_FLOW)/inputs.sha256: $(ECO2)/patch.txt FORCE
	$(call stamp,$@,$(ECO2)/patch.txt eco/eco.tcl constraints/func.sdc $(FLOW_RESULTS)/6_1_fill.odb,$(ROUTER_VERSION))

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_FLOW)/inputs.sha256
	rm -rf $(ECO2_FLOW)/results $(ECO2_FLOW)/logs $(ECO2_FLOW)/reports $(ECO2_FLOW)/objects
	mkdir -p $(ECO2_RESULTS)
	cp $(FLOW_RESULTS)/6_1_fill.odb $(ECO2_RESULTS)/6_eco_start.odb
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_eco_start.sdc
	ECO_PATCH=$(CURDIR)/$(ECO2)/patch.txt ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_PREFIX=eco2_ \
		ECO_PLACED_SETUP_MARGIN=-40 $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		> $(ECO2)/eco.log 2>&1 || { tail -20 $(ECO2)/eco.log; exit 1; }
	cat $(ECO2_REPORTS)/6_eco.rpt

$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/6_1_fill.odb
	$(ECO2_ORFS) do-6_report do-gds > $(ECO2)/final.log 2>&1 || { tail -20 $(ECO2)/final.log; exit 1; }

$(ECO2_DEF): $(ECO2_RESULTS)/6_final.odb
	$(call export_layout,$<,$@,$(ECO2_RESULTS)/6_final.v)

eco2-layout: route
	$(MAKE) --no-print-directory $(ECO2_DEF)

# release 1.0.1 through the targets of release 1.0
eco2-views: eco2-layout
	$(eco2) view-files
	$(eco2) power-runs
	$(eco2) $(ECO2_VIEWS)/csi_engine_power.rst $(ECO2_VIEWS)/csi_engine_scan_chains.txt

eco2-own-checks: eco2-layout
	$(eco2) own-checks

eco2-layout-check: eco2-layout
	FLOW_RESULTS=$(FLOW_RESULTS) CHECK_LAYOUT_CONFIG=$(FLOW_CONFIG) CHECK_LAYOUT_STAGE=placed \
		CHECK_LAYOUT_DB=$(ECO2_RESULTS)/6_final.odb CHECK_LAYOUT_DIE="$(FROZEN_DIE)" CHECK_LAYOUT_CORE="$(FROZEN_CORE)" \
		$(OPENROAD_EXE) -threads $(THREADS) -exit $(LAYOUT_CHECK)

# the ECO's netlist against the patched RTL, with its scan chains
build/eq/eco2.sha256: FORCE
	$(call stamp,$@,$(ECO2_RESULTS)/6_final.v $(ECO2_NETLIST) $(ECO2_RTL) $(EQUIVALENCE_SCRIPT),$(EQUIVALENCE_VERSION))

build/eq/eco2.passed: build/eq/eco2.sha256
	$(call check_equivalence,build/eq/eco2,$(ECO2_RESULTS)/6_final.v,$(ECO2)/synth/hints,$(ECO2_RTL))
	touch $@

eco2-equivalence: eco2-layout
	$(MAKE) --no-print-directory build/eq/eco2.passed

eco2-image: eco2-layout
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO2_DEF) LAYOUT_IMAGE=$(ECO2_FLOW)/layout.png LAYOUT_MARKS=$(ECO2_FLOW)/layout_marks.txt \
		LAYOUT_HIGHLIGHT=$(ECO2_REPORTS)/6_eco_added.txt \
		openroad -exit -no_splash scripts/layout_image.tcl > $(ECO2_FLOW)/layout_image.log 2>&1
	convert $(ECO2_FLOW)/layout.png -colorspace Gray -colorspace sRGB -draw "$$(cat $(ECO2_FLOW)/layout_marks.txt)" -resize 800x -colors 64 \
		runs/layout_release_1_0_1.png

eco2-signoff: eco2-layout
	$(MAKE) --no-print-directory eco2-views
	$(MAKE) --no-print-directory eco2-equivalence
	status=0; $(whole_signoff) $(ECO2_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) --no-print-directory eco2-own-checks || status=1; \
		$(MAKE) --no-print-directory eco2-layout-check || status=1; exit $$status

# what CI runs of release 1.0.1: the patched copy's bench, with the mend's tests
eco2-ci:
	$(MAKE) --no-print-directory eco2-bench

# The cells that the ECO removed, as the frozen check's exceptions of release 1.0.1. The list is committed,
# so that a change of the ECO that removes other cells fails the check until the list is renewed.
ECO2_REMOVED := signoff/csi_engine_eco2_removed.toml

eco2-frozen-list: eco2-layout
	{ echo "# Exceptions of the frozen check of release 1.0.1, written by make eco2-frozen-list from the ECO's report."; \
	  echo "[frozen]"; echo "except = ["; \
	  echo "    # removed: the old fan-in cones of the changed registers"; \
	  sort $(ECO2_REPORTS)/6_eco_removed.txt | sed 's/.*/    "&",/'; \
	  echo "]"; } > $(ECO2_REMOVED)

endif
