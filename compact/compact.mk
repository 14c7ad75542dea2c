# Release 2.0: the RTL of release 1.1 (the patched copy of eco/) laid out afresh in the compact outline of
# flow/config_compact.mk, through the targets of release 1.0. Nothing of releases 1.0 and 1.1 is rebuilt
# by these targets but the patched copy and its synthesis, which release 1.1 shares.
COMPACT := build/compact
COMPACT_CONFIG := signoff/csi_engine_compact.toml
COMPACT_FLOW := $(CURDIR)/$(COMPACT)/flow
COMPACT_RESULTS := $(COMPACT_FLOW)/results/asap7/csi_engine/base
COMPACT_SETTINGS := $(CURDIR)/flow/config_compact.mk
COMPACT_DIE := $(shell sed -n 's/^export DIE_AREA = //p' flow/config_compact.mk)
COMPACT_CORE := $(shell sed -n 's/^export CORE_AREA = //p' flow/config_compact.mk)

# the variables under which the release 1.0 targets build and check release 2.0
COMPACT_OVERRIDES = ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) CONFIG=$(COMPACT_CONFIG) RTL="$(ECO_RTL)" \
	NETLIST=$(ECO_NETLIST) SYNTH_DIR=$(ECO)/synth FLOW_CONFIG=$(COMPACT_SETTINGS) FLOW_SETTINGS=flow/config.mk \
	FLOW_WORK=$(COMPACT_FLOW) VIEWS=$(COMPACT)/views OWN=$(COMPACT)/own EQ=$(COMPACT)/eq \
	BENCH_LIST=$(ECO)/bench.f BENCH_FILE=$(ECO_SRC)/tb/csi_engine_tb.sv BENCH_ARGS=+cases=$(ECO_SRC)/tests/cases \
	COMMITTED_VIEWS=views/compact RESET_X_ARGS=+id=43534902 FROZEN_DIE="$(COMPACT_DIE)" FROZEN_CORE="$(COMPACT_CORE)" \
	LAYOUT_IMAGE=runs/layout_release_2_0.png CHIP_RELEASE=2.0

ifeq ($(NETLIST),$(ECO_BASE_NETLIST))

.PHONY: compact-ci-flow compact-outline compact-bench compact-place compact-grt compact-route compact-views compact-equivalence \
	compact-early compact-layout-check compact-placed-check compact-own-checks compact-image compact-maps compact-signoff compact-ci

compact = $(MAKE) --no-print-directory $(COMPACT_OVERRIDES)

# the sizing of flow/floorplan.tcl at the derivative's utilization, against its outline
compact-outline: eco-synth
	$(compact) outline

compact-bench: eco-tree
	signoff run $(COMPACT_CONFIG) --only lock,design,bench

compact-place: eco-synth
	$(compact) place

# the trial layout through the tree and global routing
compact-grt: eco-synth
	$(compact) grt

compact-route: eco-synth
	$(compact) route

compact-views: compact-route
	$(compact) views

compact-equivalence: eco-synth
	$(compact) equivalence

compact-early: eco-synth
	$(compact) early

# the layout check on the placed database, and on the routed one
compact-placed-check: eco-synth
	$(compact) layout-check

compact-layout-check: compact-route
	$(compact) layout-check CHECK_LAYOUT_DB=$(COMPACT_RESULTS)/6_final.odb

compact-own-checks: compact-route
	$(compact) own-checks

compact-image: compact-route
	$(compact) image

# the congestion map of the global route and the utilization and pin density by region of the placement,
# for the run records: in $(COMPACT)/maps, with the map as a picture
compact-maps:
	$(compact) maps

compact-signoff: compact-route
	$(MAKE) --no-print-directory compact-views
	$(MAKE) --no-print-directory compact-equivalence
	status=0; $(whole_signoff) $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) --no-print-directory compact-own-checks || status=1; \
		$(MAKE) --no-print-directory compact-layout-check || status=1; exit $$status

# what CI runs of release 2.0: the bench, and the flow through placement with its checks
compact-ci:
	$(MAKE) --no-print-directory compact-bench
	$(MAKE) --no-print-directory compact-ci-flow

compact-ci-flow:
	$(MAKE) --no-print-directory compact-place
	$(MAKE) --no-print-directory compact-equivalence
	$(MAKE) --no-print-directory compact-early
	$(MAKE) --no-print-directory compact-placed-check

endif
