# Release 3.2.1: release 3.2 with the core reset's event mend, changed in the metal and via layers alone. The
# mend and its bench tests are patches applied to a copy of release 3.0's sources; the layout is release 3.2's
# routed database with the mend mapped onto its spare cells, and every other net's wiring held. Nothing of
# releases 1.0 to 3.2 is rebuilt by these targets but release 3.2's layout and the patched copies it needs.
METAL_ECO := build/fast_metal_eco
METAL_ECO_SRC := $(METAL_ECO)/src
METAL_ECO_PATCHES := eco/reset_events.patch eco/reset_events_bench.patch
METAL_ECO_CHANGE := fast_metal_eco/reset_events.change
METAL_ECO_RTL := $(addprefix $(METAL_ECO_SRC)/,$(ECO_BASE_RTL))
METAL_ECO_NETLIST := $(METAL_ECO)/synth/csi_engine.v
METAL_ECO_CONFIG := signoff/csi_engine_fast_metal_eco.toml
METAL_ECO_FLOW := $(CURDIR)/$(METAL_ECO)/flow
METAL_ECO_RESULTS := $(METAL_ECO_FLOW)/results/asap7/csi_engine/base
METAL_ECO_REPORTS := $(METAL_ECO_FLOW)/reports/asap7/csi_engine/base
METAL_ECO_WORK := $(METAL_ECO)/change
METAL_ECO_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FAST_SPARE_SETTINGS) \
	WORK_HOME=$(METAL_ECO_FLOW) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS)

# the variables under which the release 1.0 targets synthesize the copy and check release 3.2.1
METAL_ECO_OVERRIDES = ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) CONFIG=$(METAL_ECO_CONFIG) RTL="$(METAL_ECO_RTL)" \
	NETLIST=$(METAL_ECO_NETLIST) SYNTH_DIR=$(METAL_ECO)/synth SYNTH_PROFILE=recovery FUNC_SDC=$(FAST_SDC) \
	CORE_PERIOD_PS=813.80 CORE_PERIOD_NS=0.81380 FLOW_CONFIG=$(FAST_SPARE_SETTINGS) FLOW_WORK=$(METAL_ECO_FLOW) \
	VIEWS=$(METAL_ECO)/views OWN=$(METAL_ECO)/own EQ=$(METAL_ECO)/eq BENCH_LIST=$(METAL_ECO)/bench.f \
	BENCH_FILE=$(METAL_ECO_SRC)/tb/csi_engine_tb.sv BENCH_ARGS="+cases=$(METAL_ECO_SRC)/tests/cases +period_ns=0.81380" \
	COMMITTED_VIEWS=views/fast_metal_eco RESET_X_ARGS=+id=43534903 HANDOFF_SDC_CORNERS="SS TT FF" \
	HANDOFF_SDC_TIMER=openroad HANDOFF_CORNERS="SS TT FF" HANDOFF_ARRIVAL=mean LAYOUT_IMAGE=runs/layout_release_3_2_1.png \
	PORT_REFERENCE=$(RELEASE_3_0_PORTS) CHIP_RELEASE=3.2.1 POWER_FULL_LOAD=full_load OWN_EXTRA_CHECKS="spares" \
	SPARES_TAKEN=$(CURDIR)/$(METAL_ECO_WORK)/taken.txt

ifeq ($(NETLIST),$(ECO_BASE_NETLIST))

.PHONY: metal-eco-tree metal-eco-bench metal-eco-synth metal-eco-layout metal-eco-views metal-eco-equivalence \
	metal-eco-own-checks metal-eco-layout-check metal-eco-signoff metal-eco-image metal-eco-ci metal-eco-frozen

metal_eco = $(MAKE) --no-print-directory $(METAL_ECO_OVERRIDES)

# the patched copy of release 3.0's sources
$(METAL_ECO)/tree.sha256: $(FAST_SRC)/applied FORCE
	$(call stamp,$@,$(METAL_ECO_PATCHES) $(FAST)/tree.sha256,)

$(METAL_ECO_SRC)/applied: $(METAL_ECO)/tree.sha256
	rm -rf $(METAL_ECO_SRC)
	mkdir -p $(METAL_ECO_SRC)
	cp -r $(addprefix $(FAST_SRC)/,$(ECO_TREE)) $(METAL_ECO_SRC)/
	for patch in $(METAL_ECO_PATCHES); do patch -d $(METAL_ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch; done
	python3 eco/design_json.py $(METAL_ECO_SRC)/design.json $(METAL_ECO_SRC) > $(METAL_ECO)/design.json
	sed -E 's#^(rtl|sim|tb)/#$(METAL_ECO_SRC)/\1/#' tb/bench.f > $(METAL_ECO)/bench.f
	touch $@

metal-eco-tree: $(METAL_ECO_SRC)/applied

metal-eco-bench: metal-eco-tree
	signoff run $(METAL_ECO_CONFIG) --only $(BENCH_CHECKS)

# The copy synthesized as release 3.1 was, for the sign-off's equivalence and netlist runs: the layout takes
# none of it.
metal-eco-synth: metal-eco-tree
	$(metal_eco) synth

# The mend on the spares of release 3.2's routed database, as the filled database from which the flow's final
# report and stream-out make the routed results.
$(eval $(call metal_change,$(METAL_ECO_WORK),$(METAL_ECO_REPORTS),$(METAL_ECO_CHANGE)))

$(METAL_ECO_RESULTS)/6_1_fill.odb: $(METAL_ECO_WORK)/spliced.def fast_spare/metal/final.tcl
	mkdir -p $(METAL_ECO_RESULTS)
	$(call metal_database,$<,$@,$(METAL_ECO_WORK)/spliced.v,$(METAL_ECO_REPORTS)/final_drc.rpt,$(METAL_ECO_WORK)/final.log)
	cp $(FAST_SPARE_RESULTS)/6_1_fill.sdc $(METAL_ECO_RESULTS)/6_1_fill.sdc

$(METAL_ECO_RESULTS)/6_final.odb: $(METAL_ECO_RESULTS)/6_1_fill.odb
	$(METAL_ECO_ORFS) do-6_report do-gds > $(METAL_ECO)/final.log 2>&1 || { tail -20 $(METAL_ECO)/final.log; exit 1; }

$(METAL_ECO_RESULTS)/6_final.def: $(METAL_ECO_RESULTS)/6_final.odb
	$(call export_layout,$<,$@,$(METAL_ECO_RESULTS)/6_final.v)

metal-eco-layout: fast-spare-route
	$(MAKE) --no-print-directory $(METAL_ECO_RESULTS)/6_final.def

# release 3.2.1 through the targets of release 1.0
metal-eco-views: metal-eco-layout metal-eco-tree
	$(metal_eco) view-files
	$(metal_eco) power-runs
	$(metal_eco) $(METAL_ECO)/views/csi_engine_power.rst $(METAL_ECO)/views/csi_engine_scan_chains.txt \
		$(METAL_ECO)/views/csi_engine_spares.txt

# the routed netlist against the patched RTL, with its scan chains and the hints of the patched copy's synthesis
build/eq/metal_eco.sha256: FORCE
	$(call stamp,$@,$(METAL_ECO_RESULTS)/6_final.v $(METAL_ECO_NETLIST) $(METAL_ECO_RTL) $(EQUIVALENCE_SCRIPT),$(EQUIVALENCE_VERSION))

build/eq/metal_eco.passed: build/eq/metal_eco.sha256
	$(call check_equivalence,build/eq/metal_eco,$(METAL_ECO_RESULTS)/6_final.v,$(METAL_ECO)/synth/hints,$(METAL_ECO_RTL))
	touch $@

metal-eco-equivalence: metal-eco-layout
	$(MAKE) --no-print-directory metal-eco-synth
	$(MAKE) --no-print-directory build/eq/metal_eco.passed

metal-eco-own-checks: metal-eco-layout metal-eco-synth
	$(metal_eco) own-checks

# the layout check of release 3.2 on the database after the change; the generic target would run the flow
# through placement in this layout's folder first
metal-eco-layout-check: metal-eco-layout
	FLOW_RESULTS=$(FAST_SPARE_RESULTS) CHECK_LAYOUT_CONFIG=$(FAST_SPARE_SETTINGS) CHECK_LAYOUT_STAGE=placed \
		CHECK_LAYOUT_DB=$(METAL_ECO_RESULTS)/6_final.odb CHECK_LAYOUT_DIE="$(FROZEN_DIE)" CHECK_LAYOUT_CORE="$(FROZEN_CORE)" \
		$(OPENROAD_EXE) -threads $(THREADS) -exit $(LAYOUT_CHECK)

# the sign-off's frozen check alone, for a quick look at a new mapping
metal-eco-frozen: metal-eco-layout
	signoff run $(METAL_ECO_CONFIG) --only frozen --out $(METAL_ECO)/signoff_frozen

# the routed layout in grey with the spare cells that the mend uses marked
metal-eco-image: metal-eco-layout
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(METAL_ECO_RESULTS)/6_final.def LAYOUT_IMAGE=$(METAL_ECO_FLOW)/layout.png \
		LAYOUT_MARKS=$(METAL_ECO_FLOW)/layout_marks.txt LAYOUT_HIGHLIGHT=$(METAL_ECO_WORK)/taken.txt \
		openroad -exit -no_splash scripts/layout_image.tcl > $(METAL_ECO_FLOW)/layout_image.log 2>&1
	convert $(METAL_ECO_FLOW)/layout.png -colorspace Gray -colorspace sRGB -draw "$$(cat $(METAL_ECO_FLOW)/layout_marks.txt)" \
		-resize 800x -colors 64 runs/layout_release_3_2_1.png

metal-eco-signoff: metal-eco-layout
	$(MAKE) --no-print-directory metal-eco-synth
	$(MAKE) --no-print-directory metal-eco-views
	$(MAKE) --no-print-directory metal-eco-equivalence
	status=0; $(whole_signoff) $(METAL_ECO_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) --no-print-directory metal-eco-own-checks || status=1; \
		$(MAKE) --no-print-directory metal-eco-layout-check || status=1; exit $$status

# what CI runs of release 3.2.1: the patched copy's bench, with the mend's tests
metal-eco-ci:
	$(MAKE) --no-print-directory metal-eco-bench

endif
