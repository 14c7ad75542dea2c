# Release 1.1: the patch of eco/ applied to a copy of the sources, and a functional ECO on the routed
# database of release 1.0. Nothing of release 1.0 is rebuilt by these targets.
ECO := build/eco1
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/release_1_1.patch
ECO_TREE := rtl sim tb model tests design.json
ECO_BASE_RTL := $(RTL)
ECO_BASE_NETLIST := $(NETLIST)
ECO_BASE_RESULTS := $(FLOW_RESULTS)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(ECO_BASE_RTL))
ECO_DESIGN := $(ECO)/design.json
ECO_NETLIST := $(ECO)/synth/csi_engine.v
ECO_CONFIG := signoff/csi_engine_eco1.toml
ECO_FLOW := $(CURDIR)/$(ECO)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/csi_engine/base
ECO_DEF := $(ECO_RESULTS)/6_final.def
ECO_VIEWS := $(ECO)/views
ECO_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(ECO_FLOW) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS)

# the variables under which the release 1.0 targets build and check release 1.1
ECO_OVERRIDES = ECO_BASE_RTL="$(ECO_BASE_RTL)" ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) ECO_BASE_RESULTS=$(ECO_BASE_RESULTS) \
	CONFIG=$(ECO_CONFIG) RTL="$(ECO_RTL)" NETLIST=$(ECO_NETLIST) SYNTH_DIR=$(ECO)/synth \
	FLOW_WORK=$(ECO_FLOW) VIEWS=$(ECO_VIEWS) OWN=$(ECO)/own BENCH_LIST=$(ECO)/bench.f \
	BENCH_FILE=$(ECO_SRC)/tb/csi_engine_tb.sv BENCH_ARGS=+cases=$(ECO_SRC)/tests/cases \
	COMMITTED_VIEWS=views/release_1_1 RESET_X_ARGS=+id=43534902 CHIP_RELEASE=1.1

# The targets below are defined where make builds release 1.1 from release 1.0, not in the runs of the
# release 1.0 targets under ECO_OVERRIDES, which would take them as rules of their own files.
ifeq ($(NETLIST),$(ECO_BASE_NETLIST))

.PHONY: eco-model eco-unit eco-tree eco-synth eco-layout eco-views eco-equivalence eco-layout-check eco-own-checks eco-signoff eco-bench eco-image eco-frozen-list

# the patched copy, whose full-load case is written again by the patched model
$(ECO)/tree.sha256: FORCE
	$(call stamp,$@,$(ECO_PATCH) eco/design_json.py $(shell find $(ECO_TREE) -type f | sort),)

$(ECO_SRC)/applied: $(ECO)/tree.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases full_load/workload > /dev/null
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO_DESIGN)
	sed -E 's#^(rtl|sim|tb)/#$(ECO_SRC)/\1/#' tb/bench.f > $(ECO)/bench.f
	touch $@

eco-tree: $(ECO_SRC)/applied

eco-bench: eco-tree
	signoff run $(ECO_CONFIG) --only $(BENCH_CHECKS)

eco-model: eco-tree
	python3 -m pytest -q $(ECO_SRC)/model

eco-unit: eco-tree
	$(MAKE) --no-print-directory unit UNIT_ROOT=$(ECO_SRC) UNIT_LOGS=$(ECO)/unit-logs

# synthesis of the patched sources, with the settings of release 1.0
$(ECO)/synth/inputs.sha256: $(ECO_SRC)/applied FORCE
	$(call stamp,$@,$(ECO_RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk,$(SYNTHESIS_VERSION))

$(ECO_NETLIST): $(ECO)/synth/inputs.sha256
	$(call synthesize,$(ECO)/synth,constraints/func.sdc,$(ECO_RTL)) > $(ECO)/synth/synth.log 2>&1 || \
		{ tail -20 $(ECO)/synth/synth.log; exit 1; }
	cat $(ECO)/synth/figures.txt

eco-synth: $(ECO_NETLIST)

# Both RTL versions as Yosys reads them, flattened to generic gates, for the comparison of the cones.
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
rtl_gates = yosys -q -p "read_liberty -lib $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
	$(KIT_LIB)/fakeram7_256x32.lib $(KIT_LIB)/fakeram7_128x64.lib; read_slang $(1) --top csi_engine; \
	hierarchy -top csi_engine; proc; flatten; techmap; opt_clean; write_json $(2)"

$(ECO)/rtl_1_0.json: $(ECO_BASE_RTL)
	mkdir -p $(dir $@)
	$(call rtl_gates,$(ECO_BASE_RTL),$@)

$(ECO)/rtl_1_1.json: $(ECO_SRC)/applied
	$(call rtl_gates,$(ECO_RTL),$@)

$(ECO)/patch.txt: $(ECO)/rtl_1_0.json $(ECO)/rtl_1_1.json $(ECO_BASE_NETLIST) $(ECO_NETLIST) eco/patch_netlist.py
	python3 eco/patch_netlist.py $(ECO)/rtl_1_0.json $(ECO)/rtl_1_1.json $(ECO_BASE_NETLIST) $(ECO_NETLIST) $@

# The ECO starts from the routed and filled database of release 1.0 and ends with the filled database
# of release 1.1, which the flow's final report and stream-out then take as their own.
$(ECO_FLOW)/inputs.sha256: $(ECO)/patch.txt FORCE
	$(call stamp,$@,$(ECO)/patch.txt eco/eco.tcl constraints/func.sdc $(ECO_BASE_RESULTS)/6_1_fill.odb,$(ROUTER_VERSION))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_FLOW)/inputs.sha256
	rm -rf $(ECO_FLOW)/results $(ECO_FLOW)/logs $(ECO_FLOW)/reports $(ECO_FLOW)/objects
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(ECO_BASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_eco_start.sdc
	ECO_PATCH=$(CURDIR)/$(ECO)/patch.txt ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_PREFIX=eco1_ \
		ECO_PLACED_SETUP_MARGIN=-40 $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		> $(ECO)/eco.log 2>&1 || { tail -20 $(ECO)/eco.log; exit 1; }
	cat $(ECO_FLOW)/reports/asap7/csi_engine/base/6_eco.rpt

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds > $(ECO)/final.log 2>&1 || { tail -20 $(ECO)/final.log; exit 1; }

$(ECO_DEF): $(ECO_RESULTS)/6_final.odb
	$(call export_layout,$<,$@,$(ECO_RESULTS)/6_final.v)

eco-layout: route
	$(MAKE) --no-print-directory $(ECO_DEF)

# release 1.1 through the targets of release 1.0
eco-views: eco-layout
	$(MAKE) --no-print-directory -j1 $(ECO_OVERRIDES) $(ECO_VIEWS)/csi_engine.lef $(TIMING_VIEWS:$(VIEWS)/%=$(ECO_VIEWS)/%) \
		$(HANDOFF:$(VIEWS)/%=$(ECO_VIEWS)/%)
	$(MAKE) --no-print-directory $(ECO_OVERRIDES) -j 3 $(POWER_RUNS:%=$(ECO)/own/power/final/%.power)
	$(MAKE) --no-print-directory $(ECO_OVERRIDES) $(ECO_VIEWS)/csi_engine_power.rst $(ECO_VIEWS)/csi_engine_scan_chains.txt

eco-own-checks: eco-layout
	$(MAKE) --no-print-directory $(ECO_OVERRIDES) own-checks

# the layout check of release 1.0 on the database after the ECO
eco-layout-check: eco-layout
	FLOW_RESULTS=$(ECO_BASE_RESULTS) CHECK_LAYOUT_CONFIG=$(FLOW_CONFIG) CHECK_LAYOUT_STAGE=placed \
		CHECK_LAYOUT_DB=$(ECO_RESULTS)/6_final.odb CHECK_LAYOUT_DIE="$(FROZEN_DIE)" CHECK_LAYOUT_CORE="$(FROZEN_CORE)" \
		$(OPENROAD_EXE) -threads $(THREADS) -exit $(LAYOUT_CHECK)

# the ECO's netlist against the patched RTL, with its scan chains
build/eq/eco1.sha256: FORCE
	$(call stamp,$@,$(ECO_RESULTS)/6_final.v $(ECO_NETLIST) $(ECO_RTL) $(EQUIVALENCE_SCRIPT),$(EQUIVALENCE_VERSION))

build/eq/eco1.passed: build/eq/eco1.sha256
	$(call check_equivalence,build/eq/eco1,$(ECO_RESULTS)/6_final.v,$(ECO)/synth/hints,$(ECO_RTL))
	touch $@

eco-equivalence: eco-layout
	$(MAKE) --no-print-directory build/eq/eco1.passed

eco-image: eco-layout
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_DEF) LAYOUT_IMAGE=$(ECO_FLOW)/layout.png LAYOUT_MARKS=$(ECO_FLOW)/layout_marks.txt \
		LAYOUT_HIGHLIGHT=$(ECO_FLOW)/reports/asap7/csi_engine/base/6_eco_added.txt \
		openroad -exit -no_splash scripts/layout_image.tcl > $(ECO_FLOW)/layout_image.log 2>&1
	convert $(ECO_FLOW)/layout.png -colorspace Gray -colorspace sRGB -draw "$$(cat $(ECO_FLOW)/layout_marks.txt)" -resize 800x -colors 64 \
		runs/layout_release_1_1.png

eco-signoff: eco-layout
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory eco-equivalence
	status=0; $(whole_signoff) $(ECO_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) --no-print-directory eco-own-checks || status=1; \
		$(MAKE) --no-print-directory eco-layout-check || status=1; exit $$status

# The cells that the ECO removed, as the frozen check's exceptions of release 1.1. The list is committed,
# so that a change of the ECO that removes other cells fails the check until the list is renewed.
ECO_REMOVED := signoff/csi_engine_eco1_removed.toml

eco-frozen-list: eco-layout
	{ echo "# Exceptions of the frozen check of release 1.1, written by make eco-frozen-list from the ECO's report."; \
	  echo "[frozen]"; echo "except = ["; \
	  echo "    # new clock sinks: the flip-flops of the two power copies, their clock gates and the gates' leaf buffers"; \
	  echo "    \"u_sequencer.pow0_q*\", \"u_sequencer.pow1_q*\", \"u_report_tx.power_q*\","; \
	  echo "    \"u_sequencer.u_power_gate.u_icg\", \"u_report_tx.u_power_gate.u_icg\", \"eco1_clkbuf_*\","; \
	  echo "    # removed: the old fan-in cones of the changed registers, and the hold buffers of the scan links"; \
	  echo "    # that the new flip-flops enter"; \
	  sort $(ECO_FLOW)/reports/asap7/csi_engine/base/6_eco_removed.txt | sed 's/.*/    "&",/'; \
	  echo "]"; } > $(ECO_REMOVED)

endif
