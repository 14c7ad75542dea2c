# The metal-only trial on release 3.2: STATUS bit 2 PAIR_DISCARDED with IRQ_ENABLE bit 2 and the ID 0x43534904,
# in a copy of release 3.0's sources, mapped onto the spare and tie cells of release 3.2's routed database
# with every other net's wiring held. It is a scratch build and no release: none of its views is committed.
TRIAL := build/trial
TRIAL_SRC := $(TRIAL)/src
TRIAL_PATCH := fast_spare/trial/pair_discarded.patch
TRIAL_CHANGE := fast_spare/trial/pair_discarded.change
TRIAL_RTL := $(addprefix $(TRIAL_SRC)/,$(ECO_BASE_RTL))
TRIAL_NETLIST := $(TRIAL)/synth/csi_engine.v
TRIAL_CONFIG := signoff/csi_engine_fast_spare_trial.toml
TRIAL_FLOW := $(CURDIR)/$(TRIAL)/flow
TRIAL_RESULTS := $(TRIAL_FLOW)/results/asap7/csi_engine/base
TRIAL_REPORTS := $(TRIAL_FLOW)/reports/asap7/csi_engine/base
TRIAL_WORK := $(TRIAL)/change
TRIAL_BASE_ORDER := $(FAST_SPARE_FLOW)/reports/asap7/csi_engine/base/scan_chains.txt
TRIAL_LIBERTY := $(filter-out %SRAM% %FAKE%,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_*.lib*))

# the variables under which the release 1.0 targets synthesize the copy and check the trial's layout
TRIAL_OVERRIDES = ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) CONFIG=$(TRIAL_CONFIG) RTL="$(TRIAL_RTL)" \
	NETLIST=$(TRIAL_NETLIST) SYNTH_DIR=$(TRIAL)/synth SYNTH_PROFILE=recovery FUNC_SDC=$(FAST_SDC) \
	CORE_PERIOD_PS=813.80 CORE_PERIOD_NS=0.81380 FLOW_CONFIG=$(FAST_SPARE_SETTINGS) FLOW_WORK=$(TRIAL_FLOW) \
	OWN=$(TRIAL)/own EQ=$(TRIAL)/eq PORT_REFERENCE=$(RELEASE_3_0_PORTS)

ifeq ($(NETLIST),$(ECO_BASE_NETLIST))

.PHONY: trial-tree trial-synth trial-layout trial-frozen trial-equivalence trial-timing trial-electrical trial-base-timing trial-scan \
	trial-port-arrival trial-checks trial-map-selftest

trial = $(MAKE) --no-print-directory $(TRIAL_OVERRIDES)
trial_settings = $$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FAST_SPARE_SETTINGS) \
	WORK_HOME=$(TRIAL_FLOW) $(addprefix print-,$(1)) | sed 's/^[A-Z_]*: //')

# the patched copy of release 3.0's sources
$(TRIAL)/tree.sha256: $(FAST_SRC)/applied FORCE
	$(call stamp,$@,$(TRIAL_PATCH) $(FAST)/tree.sha256,)

$(TRIAL_SRC)/applied: $(TRIAL)/tree.sha256
	rm -rf $(TRIAL_SRC)
	mkdir -p $(TRIAL_SRC)
	cp -r $(addprefix $(FAST_SRC)/,$(ECO_TREE)) $(TRIAL_SRC)/
	patch -d $(TRIAL_SRC) -p1 --quiet --no-backup-if-mismatch < $(TRIAL_PATCH)
	python3 eco/design_json.py $(TRIAL_SRC)/design.json $(TRIAL_SRC) > $(TRIAL)/design.json
	sed -E 's#^(rtl|sim|tb)/#$(TRIAL_SRC)/\1/#' tb/bench.f > $(TRIAL)/bench.f
	touch $@

trial-tree: $(TRIAL_SRC)/applied

# The copy synthesized as release 3.1 was, for the sign-off's equivalence only: the layout takes none of it.
trial-synth: trial-tree
	$(trial) synth

# 1. the change mapped onto the spares of the routed database, as edits of its connections
$(TRIAL_WORK)/edits.txt: $(TRIAL_CHANGE) fast_spare/trial/map_change.py $(FAST_SPARE_RESULTS)/6_final.def $(TRIAL_BASE_ORDER)
	mkdir -p $(TRIAL_WORK) $(TRIAL_REPORTS)
	python3 fast_spare/trial/map_change.py $(TRIAL_CHANGE) $(FAST_SPARE_RESULTS)/6_final.def $(TRIAL_BASE_ORDER) \
		$(TRIAL_WORK) $(TRIAL_LIBERTY) | tee $(TRIAL_WORK)/map.log
	cp $(TRIAL_WORK)/scan_chains.txt $(TRIAL_REPORTS)/scan_chains.txt

# 2. the edits on the routed database
$(TRIAL_WORK)/edited.def: $(TRIAL_WORK)/edits.txt fast_spare/trial/apply_edits.tcl $(FAST_SPARE_RESULTS)/6_final.odb
	TRIAL_BASE_ODB=$(FAST_SPARE_RESULTS)/6_final.odb TRIAL_EDITS=$(TRIAL_WORK)/edits.txt \
		TRIAL_PATCHED_ODB=$(TRIAL_WORK)/edited.odb TRIAL_PATCHED_DEF=$@ \
		$(OPENROAD_EXE) -threads $(THREADS) -exit fast_spare/trial/apply_edits.tcl > $(TRIAL_WORK)/edits.log 2>&1 || \
		{ tail -20 $(TRIAL_WORK)/edits.log; exit 1; }
	grep '^Trial:' $(TRIAL_WORK)/edits.log

# 3. the changed nets routed in a scratch design in which every other net is held
$(TRIAL_WORK)/routed.def: $(TRIAL_WORK)/edited.def fast_spare/trial/route_changed.tcl
	TRIAL_LEFS="$(call trial_settings,TECH_LEF SC_LEF ADDITIONAL_LEFS)" TRIAL_PATCHED_DEF=$< \
		TRIAL_NETS=$(TRIAL_WORK)/nets.txt TRIAL_ROUTE_DRC=$(TRIAL_REPORTS)/route_drc.rpt TRIAL_ROUTED_DEF=$@ \
		MIN_ROUTING_LAYER=$(call trial_settings,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call trial_settings,MAX_ROUTING_LAYER) \
		MIN_CLK_ROUTING_LAYER=$(call trial_settings,MIN_CLK_ROUTING_LAYER) \
		$(OPENROAD_EXE) -threads $(THREADS) -exit fast_spare/trial/route_changed.tcl > $(TRIAL_WORK)/route.log 2>&1 || \
		{ tail -20 $(TRIAL_WORK)/route.log; exit 1; }
	grep -E '^Trial:|DRT-9910' $(TRIAL_WORK)/route.log || true

# 4. their wiring in the edited DEF, and the database and netlist of the result
$(TRIAL_RESULTS)/6_final.def: $(TRIAL_WORK)/routed.def fast_spare/trial/splice_nets.py
	mkdir -p $(TRIAL_RESULTS)
	python3 fast_spare/trial/splice_nets.py $(TRIAL_WORK)/edited.def $< $(TRIAL_WORK)/nets.txt \
		$(FAST_SPARE_RESULTS)/6_final.def $@ > $(TRIAL_REPORTS)/splice.txt
	tail -1 $(TRIAL_REPORTS)/splice.txt
	TRIAL_LEFS="$(call trial_settings,TECH_LEF SC_LEF ADDITIONAL_LEFS)" TRIAL_DEF=$@ TRIAL_ODB=$(TRIAL_RESULTS)/6_final.odb \
		TRIAL_NETLIST=$(TRIAL_RESULTS)/6_final.v TRIAL_DRC=$(TRIAL_REPORTS)/final_drc.rpt \
		$(OPENROAD_EXE) -threads $(THREADS) -exit fast_spare/trial/final.tcl > $(TRIAL_WORK)/final.log 2>&1 || \
		{ tail -20 $(TRIAL_WORK)/final.log; exit 1; }
	echo "Trial: $$(grep -c '^violation type' $(TRIAL_REPORTS)/final_drc.rpt || true) markers of the router's rule check"

trial-layout: fast-spare-route
	$(MAKE) --no-print-directory $(TRIAL_RESULTS)/6_final.def

# the sign-off's checks of the trial, one run each
trial-frozen: trial-tree
	signoff run $(TRIAL_CONFIG) --only frozen --out $(TRIAL)/signoff_frozen

trial-equivalence: trial-synth
	signoff run $(TRIAL_CONFIG) --only equiv,rtl --out $(TRIAL)/signoff_equivalence

trial-timing: trial-tree
	signoff run $(TRIAL_CONFIG) --only slack --out $(TRIAL)/signoff_timing

trial-electrical: trial-tree
	signoff run $(TRIAL_CONFIG) --only electrical,routing,structure --out $(TRIAL)/signoff_electrical

# release 3.2's slack, for the before-and-after table
trial-base-timing:
	signoff run $(FAST_SPARE_CONFIG) --only slack --out $(TRIAL)/signoff_base_timing

# the own checks of the chains and of the port registers' clock arrival on the trial's layout
trial-scan:
	$(trial) own-scan

trial-port-arrival:
	$(trial) own-port-arrival

trial-checks: trial-layout
	status=0; for check in frozen equivalence timing electrical scan port-arrival; do \
		$(MAKE) --no-print-directory trial-$$check || status=1; done; exit $$status

# The mapping's own checks must fail on a gate that reads the wrong polarity and on a register input that the
# change moves without saying so.
TRIAL_SELFTEST := $(TRIAL)/selftest

trial-map-selftest:
	rm -rf $(TRIAL_SELFTEST) && mkdir -p $(TRIAL_SELFTEST)
	sed 's/^gate oai21 discard_keep_n = status_write_n data2_n /gate oai21 discard_keep_n = status_write_n data2_kept /' \
		$(TRIAL_CHANGE) > $(TRIAL_SELFTEST)/polarity.change
	sed 's/^connect u_regs.irq_q D = irq_d$$/&\nconnect u_regs.error_q D = irq_d/' $(TRIAL_CHANGE) > $(TRIAL_SELFTEST)/unsaid.change
	@for case in polarity unsaid; do \
		if python3 fast_spare/trial/map_change.py $(TRIAL_SELFTEST)/$$case.change $(FAST_SPARE_RESULTS)/6_final.def \
			$(TRIAL_BASE_ORDER) $(TRIAL_SELFTEST)/$$case $(TRIAL_LIBERTY) > $(TRIAL_SELFTEST)/$$case.log; then \
			echo "FAIL trial_map_selftest: the $$case change passed"; exit 1; fi; \
		grep '^FAIL' $(TRIAL_SELFTEST)/$$case.log; \
	done
	@echo "PASS trial_map_selftest: the mapping fails on both bad changes"

endif
