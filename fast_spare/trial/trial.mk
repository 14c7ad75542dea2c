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

# the variables under which the release 1.0 targets synthesize the copy and check the trial's layout
TRIAL_OVERRIDES = ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) CONFIG=$(TRIAL_CONFIG) RTL="$(TRIAL_RTL)" \
	NETLIST=$(TRIAL_NETLIST) SYNTH_DIR=$(TRIAL)/synth SYNTH_PROFILE=recovery FUNC_SDC=$(FAST_SDC) \
	CORE_PERIOD_PS=813.80 CORE_PERIOD_NS=0.81380 FLOW_CONFIG=$(FAST_SPARE_SETTINGS) FLOW_WORK=$(TRIAL_FLOW) \
	OWN=$(TRIAL)/own EQ=$(TRIAL)/eq PORT_REFERENCE=$(RELEASE_3_0_PORTS)

ifeq ($(NETLIST),$(ECO_BASE_NETLIST))

.PHONY: trial-tree trial-synth trial-layout trial-frozen trial-equivalence trial-timing trial-electrical trial-base-timing trial-scan \
	trial-port-arrival trial-checks trial-map-selftest

trial = $(MAKE) --no-print-directory $(TRIAL_OVERRIDES)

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

# the change on the spares of release 3.2's routed database, and the database and netlist of the result
$(eval $(call metal_change,$(TRIAL_WORK),$(TRIAL_REPORTS),$(TRIAL_CHANGE)))

$(TRIAL_RESULTS)/6_final.def: $(TRIAL_WORK)/spliced.def fast_spare/metal/final.tcl
	mkdir -p $(TRIAL_RESULTS)
	cp $< $@
	$(call metal_database,$@,$(TRIAL_RESULTS)/6_final.odb,$(TRIAL_RESULTS)/6_final.v,$(TRIAL_REPORTS)/final_drc.rpt,$(TRIAL_WORK)/final.log)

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
		if python3 fast_spare/metal/map_change.py $(TRIAL_SELFTEST)/$$case.change $(FAST_SPARE_RESULTS)/6_final.def \
			$(METAL_BASE_ORDER) $(TRIAL_SELFTEST)/$$case $(METAL_LIBERTY) > $(TRIAL_SELFTEST)/$$case.log; then \
			echo "FAIL trial_map_selftest: the $$case change passed"; exit 1; fi; \
		grep '^FAIL' $(TRIAL_SELFTEST)/$$case.log; \
	done
	@echo "PASS trial_map_selftest: the mapping fails on both bad changes"

endif
