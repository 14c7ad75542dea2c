# Release 3.0: the 1,228.80 MHz grade of release 1.1, in release 1.1's footprint, through the targets of
# release 1.0. Its sources are release 1.1's patched copy with fast/release_3_0.patch applied on top.
# Nothing of releases 1.0 to 2.0 is rebuilt by these targets but release 1.1's patched copy.
FAST := build/fast
FAST_SRC := $(FAST)/src
FAST_PATCH := fast/release_3_0.patch
FAST_SDC := constraints/fast/func.sdc
FAST_CONFIG := signoff/csi_engine_fast.toml
FAST_RTL := $(addprefix $(FAST_SRC)/,$(ECO_BASE_RTL))
FAST_NETLIST := $(FAST)/synth/csi_engine.v
FAST_FLOW := $(CURDIR)/$(FAST)/flow
FAST_RESULTS := $(FAST_FLOW)/results/asap7/csi_engine/base
FAST_SETTINGS := $(CURDIR)/flow/config_fast.mk

# the variables under which the release 1.0 targets build and check release 3.0
FAST_OVERRIDES = ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) CONFIG=$(FAST_CONFIG) RTL="$(FAST_RTL)" \
	NETLIST=$(FAST_NETLIST) SYNTH_DIR=$(FAST)/synth FUNC_SDC=$(FAST_SDC) CORE_PERIOD_PS=813.80 CORE_PERIOD_NS=0.81380 \
	FLOW_CONFIG=$(FAST_SETTINGS) FLOW_SETTINGS=flow/config.mk FLOW_WORK=$(FAST_FLOW) VIEWS=$(FAST)/views \
	OWN=$(FAST)/own EQ=$(FAST)/eq BENCH_LIST=$(FAST)/bench.f BENCH_FILE=$(FAST_SRC)/tb/csi_engine_tb.sv \
	BENCH_ARGS="+cases=$(FAST_SRC)/tests/cases +period_ns=0.81380" COMMITTED_VIEWS=views/fast \
	RESET_X_ARGS=+id=43534903 HANDOFF_SDC_CORNERS="SS TT FF" HANDOFF_SDC_TIMER=openroad HANDOFF_CORNERS="SS TT FF" \
	LAYOUT_IMAGE=runs/layout_release_3_0.png CHIP_RELEASE=3.0

ifeq ($(NETLIST),$(ECO_BASE_NETLIST))

.PHONY: fast-tree fast-bench fast-unit fast-synth fast-place fast-grt fast-route fast-paths fast-maps fast-views \
	fast-equivalence fast-early fast-placed-check fast-layout-check fast-own-checks fast-image fast-signoff \
	fast-ci fast-ci-checks fast-ci-flow fast-trial fast-trial-grt fast-trial-route fast-trial-paths fast-trial-maps \
	fast-breakdown

fast = $(MAKE) --no-print-directory $(FAST_OVERRIDES)

# the patched copy: release 1.1's, then the grade's own patch
$(FAST)/tree.sha256: $(ECO_SRC)/applied FORCE
	$(call stamp,$@,$(FAST_PATCH) $(ECO)/tree.sha256,)

$(FAST_SRC)/applied: $(FAST)/tree.sha256
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_TREE)) $(FAST_SRC)/
	patch -d $(FAST_SRC) -p1 --quiet --no-backup-if-mismatch < $(FAST_PATCH)
	python3 eco/design_json.py $(FAST_SRC)/design.json $(FAST_SRC) > $(FAST)/design.json
	sed -E 's#^(rtl|sim|tb)/#$(FAST_SRC)/\1/#' tb/bench.f > $(FAST)/bench.f
	touch $@

fast-tree: $(FAST_SRC)/applied

fast-bench: fast-tree
	signoff run $(FAST_CONFIG) --only $(BENCH_CHECKS)

fast-unit: fast-tree
	$(MAKE) --no-print-directory unit UNIT_ROOT=$(FAST_SRC) UNIT_LOGS=$(FAST)/unit-logs

# synthesis of the patched sources at the grade's periods
fast-synth: fast-tree
	$(fast) synth

fast-place: fast-tree
	$(fast) place

fast-grt: fast-tree
	$(fast) grt

fast-route: fast-tree
	$(fast) route

# failing setup endpoints by unit and stage, at PATHS_STAGE (3_place or 5_1_grt)
fast-paths: fast-tree
	$(fast) paths

fast-maps: fast-tree
	$(fast) maps

fast-views: fast-route
	$(fast) views

fast-equivalence: fast-tree
	$(fast) equivalence

fast-early: fast-tree
	$(fast) early

# the layout check on the placed database, and on the routed one
fast-placed-check: fast-tree
	$(fast) layout-check

fast-layout-check: fast-route
	$(fast) layout-check CHECK_LAYOUT_DB=$(FAST_RESULTS)/6_final.odb

fast-own-checks: fast-route
	$(fast) own-checks

fast-breakdown: fast-route
	$(fast) breakdown

fast-image: fast-route
	$(fast) image

fast-signoff: fast-route
	$(MAKE) --no-print-directory fast-views
	$(MAKE) --no-print-directory fast-equivalence
	status=0; $(whole_signoff) $(FAST_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) --no-print-directory fast-own-checks || status=1; \
		$(MAKE) --no-print-directory fast-layout-check || status=1; exit $$status

# what CI runs of release 3.0: the bench with coverage and mutants and the unit benches, then the flow
# through placement with its checks
fast-ci:
	$(MAKE) --no-print-directory -j1 fast-ci-checks
	$(MAKE) --no-print-directory -j1 fast-ci-flow

fast-ci-checks:
	$(MAKE) --no-print-directory fast-bench
	$(MAKE) --no-print-directory fast-unit

fast-ci-flow:
	$(MAKE) --no-print-directory fast-place
	$(MAKE) --no-print-directory fast-equivalence
	$(MAKE) --no-print-directory fast-early
	$(MAKE) --no-print-directory fast-placed-check

# The trial: release 1.1's RTL synthesized and laid out at the grade's periods with release 1.1's settings.
FAST_TRIAL := $(FAST)/trial
FAST_TRIAL_OVERRIDES = ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) RTL="$(ECO_RTL)" FUNC_SDC=$(FAST_SDC) \
	NETLIST=$(FAST_TRIAL)/synth/csi_engine.v SYNTH_DIR=$(FAST_TRIAL)/synth FLOW_WORK=$(CURDIR)/$(FAST_TRIAL)/flow

fast-trial: eco-tree
	$(MAKE) --no-print-directory $(FAST_TRIAL_OVERRIDES) place

fast-trial-grt: eco-tree
	$(MAKE) --no-print-directory $(FAST_TRIAL_OVERRIDES) grt

fast-trial-route: eco-tree
	$(MAKE) --no-print-directory $(FAST_TRIAL_OVERRIDES) route

fast-trial-paths: eco-tree
	$(MAKE) --no-print-directory $(FAST_TRIAL_OVERRIDES) paths

fast-trial-maps: eco-tree
	$(MAKE) --no-print-directory $(FAST_TRIAL_OVERRIDES) maps

endif
