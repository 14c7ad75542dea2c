# Release 3.2: release 3.1's netlist laid out again with spare cells, through the targets of release 1.0.
# It shares release 3.1's synthesis folder, since the netlist is the same. Nothing of releases 1.0 to 3.1 is
# rebuilt by these targets but release 3.0's patched copy and release 3.1's netlist.
FAST_SPARE := build/fast_spare
FAST_SPARE_CONFIG := signoff/csi_engine_fast_spare.toml
FAST_SPARE_NETLIST := $(FAST_LP_NETLIST)
FAST_SPARE_FLOW := $(CURDIR)/$(FAST_SPARE)/flow
FAST_SPARE_RESULTS := $(FAST_SPARE_FLOW)/results/asap7/csi_engine/base
FAST_SPARE_SETTINGS := $(CURDIR)/flow/config_fast_spare.mk
FAST_SPARE_STEP := flow/spare_cells.tcl flow/spare_grid.py flow/spare_levels.py

# the variables under which the release 1.0 targets build and check release 3.2
FAST_SPARE_OVERRIDES = ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) CONFIG=$(FAST_SPARE_CONFIG) RTL="$(FAST_RTL)" \
	NETLIST=$(FAST_SPARE_NETLIST) SYNTH_DIR=$(FAST_LP)/synth SYNTH_PROFILE=recovery FUNC_SDC=$(FAST_SDC) \
	CORE_PERIOD_PS=813.80 CORE_PERIOD_NS=0.81380 FLOW_CONFIG=$(FAST_SPARE_SETTINGS) \
	FLOW_SETTINGS="flow/config.mk flow/config_fast.mk flow/config_fast_lp.mk $(FAST_SPARE_STEP) $(RELEASE_3_0_PORTS)" FLOW_WORK=$(FAST_SPARE_FLOW) VIEWS=$(FAST_SPARE)/views \
	OWN=$(FAST_SPARE)/own EQ=$(FAST_SPARE)/eq BENCH_LIST=$(FAST)/bench.f BENCH_FILE=$(FAST_SRC)/tb/csi_engine_tb.sv \
	BENCH_ARGS="+cases=$(FAST_SRC)/tests/cases +period_ns=0.81380" COMMITTED_VIEWS=views/fast_spare \
	RESET_X_ARGS=+id=43534903 HANDOFF_SDC_CORNERS="SS TT FF" HANDOFF_SDC_TIMER=openroad HANDOFF_CORNERS="SS TT FF" HANDOFF_ARRIVAL=mean \
	LAYOUT_IMAGE=runs/layout_release_3_2.png PORT_REFERENCE=$(RELEASE_3_0_PORTS) CHIP_RELEASE=3.2 \
	OWN_EXTRA_CHECKS="spares"

ifeq ($(NETLIST),$(ECO_BASE_NETLIST))

.PHONY: fast-spare-bench fast-spare-place fast-spare-grt fast-spare-route fast-spare-paths fast-spare-maps fast-spare-views \
	fast-spare-equivalence fast-spare-early fast-spare-placed-check fast-spare-layout-check fast-spare-own-checks fast-spare-image \
	fast-spare-breakdown fast-spare-signoff fast-spare-ci fast-spare-control-endpoints \
	fast-spare-budget-selftest

fast_spare = $(MAKE) --no-print-directory $(FAST_SPARE_OVERRIDES)

fast-spare-bench: fast-tree
	signoff run $(FAST_SPARE_CONFIG) --only lock,design,bench

fast-spare-place: fast-tree
	$(fast_spare) place

fast-spare-grt: fast-tree
	$(fast_spare) grt

fast-spare-route: fast-tree
	$(fast_spare) route

# failing setup endpoints by unit and stage, at PATHS_STAGE (3_place or 5_1_grt)
fast-spare-paths: fast-tree
	$(fast_spare) paths

fast-spare-maps: fast-tree
	$(fast_spare) maps

fast-spare-views: fast-spare-route
	$(fast_spare) views
	$(fast_spare) $(FAST_SPARE)/views/csi_engine_spares.txt

fast-spare-equivalence: fast-tree
	$(fast_spare) equivalence

fast-spare-early: fast-tree
	$(fast_spare) early

# the layout check on the placed database, and on the routed one
fast-spare-placed-check: fast-tree
	$(fast_spare) layout-check

fast-spare-layout-check: fast-spare-route
	$(fast_spare) layout-check CHECK_LAYOUT_DB=$(FAST_SPARE_RESULTS)/6_final.odb

fast-spare-own-checks: fast-spare-route
	$(fast_spare) own-checks

# the budget check seen to fail on hand-off constraints that count from the reference register
fast-spare-budget-selftest: fast-spare-route
	$(fast_spare) budget-arrival-selftest

# the routed layout in grey with every spare cell marked
fast-spare-image: fast-spare-route
	awk '/^COMPONENTS/ {on = 1} /^END COMPONENTS/ {on = 0} on && $$1 == "-" && $$2 ~ /^spare_g/ {print $$2}' $(FAST_SPARE_RESULTS)/6_final.def > $(FAST_SPARE_FLOW)/spares.txt
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FAST_SPARE_RESULTS)/6_final.def LAYOUT_IMAGE=$(FAST_SPARE_FLOW)/layout.png \
		LAYOUT_MARKS=$(FAST_SPARE_FLOW)/layout_marks.txt LAYOUT_HIGHLIGHT=$(FAST_SPARE_FLOW)/spares.txt \
		openroad -exit -no_splash scripts/layout_image.tcl > $(FAST_SPARE_FLOW)/layout_image.log 2>&1
	convert $(FAST_SPARE_FLOW)/layout.png -colorspace Gray -colorspace sRGB -draw "$$(cat $(FAST_SPARE_FLOW)/layout_marks.txt)" \
		-resize 800x -colors 64 runs/layout_release_3_2.png

fast-spare-breakdown: fast-spare-route
	$(fast_spare) breakdown

fast-spare-signoff: fast-spare-route
	$(MAKE) --no-print-directory fast-spare-views
	$(MAKE) --no-print-directory fast-spare-equivalence
	status=0; $(whole_signoff) $(FAST_SPARE_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) --no-print-directory fast-spare-own-checks || status=1; \
		$(MAKE) --no-print-directory fast-spare-layout-check || status=1; exit $$status

# the control units' registers in the core domain under CONTROL_LIMIT_PS of setup at SS, for the integration
# manual: a metal-only change there is not expected to close
CONTROL_UNITS := u_regs u_sequencer u_chan_store u_report_tx
CONTROL_LIMIT_PS := 50

fast-spare-control-endpoints: fast-spare-route $(OWN_SEQUENTIAL_LIBS)
	mkdir -p $(FAST_SPARE)/own
	OWN_DESIGN=$(FAST_SPARE_RESULTS)/6_final.def OWN_FUNC_SDC=$(FAST_SDC) OWN_WORK=$(FAST_SPARE)/own/control \
		OWN_CONTROL_UNITS="$(CONTROL_UNITS)" OWN_CONTROL_LIMIT_PS=$(CONTROL_LIMIT_PS) \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/control_endpoints.tcl 2>&1 | \
		grep -E '^(control_endpoint|FAIL)' | tee $(FAST_SPARE)/own/control_endpoints.txt

# what CI runs of release 3.2: the flow through the spare step, with the spare check and its bad inputs, and
# the placed netlist's equivalence and checks; the bench is release 3.1's
fast-spare-ci:
	$(MAKE) --no-print-directory fast-spare-place
	$(fast_spare) own-spares
	$(MAKE) --no-print-directory fast-spare-spare-selftest
	$(MAKE) --no-print-directory fast-spare-equivalence
	$(MAKE) --no-print-directory fast-spare-early
	$(MAKE) --no-print-directory fast-spare-placed-check

endif

# the spare check, its bad layouts and the spare map
include fast_spare/spares.mk

# metal-only changes on release 3.2, and the trial of that flow
include fast_spare/metal/metal_change.mk
include fast_spare/trial/trial.mk
