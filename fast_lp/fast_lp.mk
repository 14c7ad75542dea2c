# Release 3.1: release 3.0's sources and constraints, synthesized and laid out afresh for power and area in
# the same footprint, through the targets of release 1.0. Nothing of releases 1.0 to 3.0 is rebuilt by these
# targets but release 3.0's patched copy.
FAST_LP := build/fast_lp
FAST_LP_CONFIG := signoff/csi_engine_fast_lp.toml
FAST_LP_NETLIST := $(FAST_LP)/synth/csi_engine.v
FAST_LP_FLOW := $(CURDIR)/$(FAST_LP)/flow
FAST_LP_RESULTS := $(FAST_LP_FLOW)/results/asap7/csi_engine/base
FAST_LP_SETTINGS := $(CURDIR)/flow/config_fast_lp.mk

# the variables under which the release 1.0 targets build and check release 3.1
FAST_LP_OVERRIDES = ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) CONFIG=$(FAST_LP_CONFIG) RTL="$(FAST_RTL)" \
	NETLIST=$(FAST_LP_NETLIST) SYNTH_DIR=$(FAST_LP)/synth SYNTH_PROFILE=recovery FUNC_SDC=$(FAST_SDC) \
	CORE_PERIOD_PS=813.80 CORE_PERIOD_NS=0.81380 FLOW_CONFIG=$(FAST_LP_SETTINGS) \
	FLOW_SETTINGS="flow/config.mk flow/config_fast.mk $(RELEASE_3_0_PORTS)" FLOW_WORK=$(FAST_LP_FLOW) VIEWS=$(FAST_LP)/views \
	OWN=$(FAST_LP)/own EQ=$(FAST_LP)/eq BENCH_LIST=$(FAST)/bench.f BENCH_FILE=$(FAST_SRC)/tb/csi_engine_tb.sv \
	BENCH_ARGS="+cases=$(FAST_SRC)/tests/cases +period_ns=0.81380" COMMITTED_VIEWS=views/fast_lp \
	RESET_X_ARGS=+id=43534903 HANDOFF_SDC_CORNERS="SS TT FF" HANDOFF_SDC_TIMER=openroad HANDOFF_CORNERS="SS TT FF" \
	LAYOUT_IMAGE=runs/layout_release_3_1.png PORT_REFERENCE=$(RELEASE_3_0_PORTS) CHIP_RELEASE=3.1

ifeq ($(NETLIST),$(ECO_BASE_NETLIST))

.PHONY: fast-lp-bench fast-lp-synth fast-lp-place fast-lp-grt fast-lp-route fast-lp-paths fast-lp-maps fast-lp-views \
	fast-lp-equivalence fast-lp-early fast-lp-placed-check fast-lp-layout-check fast-lp-own-checks fast-lp-image \
	fast-lp-breakdown fast-lp-signoff fast-lp-ci fast-lp-ci-flow

fast_lp = $(MAKE) --no-print-directory $(FAST_LP_OVERRIDES)

fast-lp-bench: fast-tree
	signoff run $(FAST_LP_CONFIG) --only lock,design,bench

fast-lp-synth: fast-tree
	$(fast_lp) synth

fast-lp-place: fast-tree
	$(fast_lp) place

fast-lp-grt: fast-tree
	$(fast_lp) grt

fast-lp-route: fast-tree
	$(fast_lp) route

# failing setup endpoints by unit and stage, at PATHS_STAGE (3_place or 5_1_grt)
fast-lp-paths: fast-tree
	$(fast_lp) paths

fast-lp-maps: fast-tree
	$(fast_lp) maps

fast-lp-views: fast-lp-route
	$(fast_lp) views

fast-lp-equivalence: fast-tree
	$(fast_lp) equivalence

fast-lp-early: fast-tree
	$(fast_lp) early

# the layout check on the placed database, and on the routed one
fast-lp-placed-check: fast-tree
	$(fast_lp) layout-check

fast-lp-layout-check: fast-lp-route
	$(fast_lp) layout-check CHECK_LAYOUT_DB=$(FAST_LP_RESULTS)/6_final.odb

fast-lp-own-checks: fast-lp-route
	$(fast_lp) own-checks

fast-lp-image: fast-lp-route
	$(fast_lp) image

fast-lp-breakdown: fast-lp-route
	$(fast_lp) breakdown

fast-lp-signoff: fast-lp-route
	$(MAKE) --no-print-directory fast-lp-views
	$(MAKE) --no-print-directory fast-lp-equivalence
	status=0; $(whole_signoff) $(FAST_LP_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) --no-print-directory fast-lp-own-checks || status=1; \
		$(MAKE) --no-print-directory fast-lp-layout-check || status=1; exit $$status

# what CI runs of release 3.1: the bench of its configuration and the flow through placement with its checks
fast-lp-ci:
	$(MAKE) --no-print-directory -j1 fast-lp-bench
	$(MAKE) --no-print-directory -j1 fast-lp-ci-flow

fast-lp-ci-flow:
	$(MAKE) --no-print-directory fast-lp-place
	$(MAKE) --no-print-directory fast-lp-equivalence
	$(MAKE) --no-print-directory fast-lp-early
	$(MAKE) --no-print-directory fast-lp-placed-check

endif
