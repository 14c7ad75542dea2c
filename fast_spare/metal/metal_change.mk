# A change in the metal and via layers alone on release 3.2's routed database: the change mapped onto its
# spare cells as edits of connections, the edits applied, the changed nets routed with every other net held,
# and their new wiring spliced into the edited DEF, whose other nets keep theirs byte for byte.
METAL_BASE_ORDER := $(FAST_SPARE_FLOW)/reports/asap7/csi_engine/base/scan_chains.txt
METAL_LIBERTY := $(filter-out %SRAM% %FAKE%,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_*.lib*))
metal_settings = $$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FAST_SPARE_SETTINGS) \
	WORK_HOME=$(FAST_SPARE_FLOW) $(addprefix print-,$(1)) | sed 's/^[A-Z_]*: //')
METAL_LEFS = $(call metal_settings,TECH_LEF SC_LEF ADDITIONAL_LEFS)

# the rules of one change, ending in WORK/spliced.def: WORK, REPORTS, CHANGE
define metal_change

# 1. the change as edits of the routed database's connections, and the spares that it takes
$(1)/edits.txt: $(3) fast_spare/metal/map_change.py $(FAST_SPARE_RESULTS)/6_final.def $(METAL_BASE_ORDER)
	mkdir -p $(1) $(2)
	python3 fast_spare/metal/map_change.py $(3) $(FAST_SPARE_RESULTS)/6_final.def $(METAL_BASE_ORDER) \
		$(1) $(METAL_LIBERTY) | tee $(1)/map.log
	cp $(1)/scan_chains.txt $(2)/scan_chains.txt
	awk -F '\t' '$$$$1 ~ /^spare_g/ {print $$$$1}' $(1)/mapping.txt > $(1)/taken.txt

# 2. the edits on the routed database
$(1)/edited.def: $(1)/edits.txt fast_spare/metal/apply_edits.tcl $(FAST_SPARE_RESULTS)/6_final.odb
	CHANGE_BASE_ODB=$(FAST_SPARE_RESULTS)/6_final.odb CHANGE_EDITS=$(1)/edits.txt \
		CHANGE_PATCHED_ODB=$(1)/edited.odb CHANGE_PATCHED_DEF=$$@ \
		$(OPENROAD_EXE) -threads $(THREADS) -exit fast_spare/metal/apply_edits.tcl > $(1)/edits.log 2>&1 || \
		{ tail -20 $(1)/edits.log; exit 1; }
	grep '^Change:' $(1)/edits.log

# 3. the changed nets routed in a scratch design in which every other net is held
$(1)/routed.def: $(1)/edited.def fast_spare/metal/route_changed.tcl
	CHANGE_LEFS="$$(METAL_LEFS)" CHANGE_PATCHED_DEF=$$< CHANGE_NETS=$(1)/nets.txt \
		CHANGE_ROUTE_DRC=$(2)/route_drc.rpt CHANGE_ROUTED_DEF=$$@ \
		MIN_ROUTING_LAYER=$$(call metal_settings,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$$(call metal_settings,MAX_ROUTING_LAYER) \
		MIN_CLK_ROUTING_LAYER=$$(call metal_settings,MIN_CLK_ROUTING_LAYER) \
		$(OPENROAD_EXE) -threads $(THREADS) -exit fast_spare/metal/route_changed.tcl > $(1)/route.log 2>&1 || \
		{ tail -20 $(1)/route.log; exit 1; }
	grep -E '^Change:|DRT-9910' $(1)/route.log || true

# 4. their wiring in the edited DEF
$(1)/spliced.def: $(1)/routed.def fast_spare/metal/splice_nets.py
	python3 fast_spare/metal/splice_nets.py $(1)/edited.def $$< $(1)/nets.txt $(FAST_SPARE_RESULTS)/6_final.def $$@ \
		> $(2)/splice.txt
	tail -1 $(2)/splice.txt

endef

# the database and netlist of a spliced DEF, with the router's rule check: DEF, ODB, NETLIST, DRC REPORT, LOG
metal_database = CHANGE_LEFS="$(METAL_LEFS)" CHANGE_DEF=$(1) CHANGE_ODB=$(2) CHANGE_NETLIST=$(3) CHANGE_DRC=$(4) \
	$(OPENROAD_EXE) -threads $(THREADS) -exit fast_spare/metal/final.tcl > $(5) 2>&1 || { tail -20 $(5); exit 1; }; \
	echo "Change: $$(grep -c '^violation type' $(4) || true) markers of the router's rule check"
