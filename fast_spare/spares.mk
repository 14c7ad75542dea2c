# Release 3.2's spare cells: their own check, its bad layouts and the spare map of the hand-off. The kinds
# and counts of a group are the spare step's, as make reads them from the flow's settings.
SPARE_SETTINGS := SPARE_GROUP SPARE_GROUP_EXTRA SPARE_EXTRA_EVERY SPARE_TIE_HIGH SPARE_TIE_LOW
spare_setting = $(shell MAKEFLAGS= $(MAKE) -s -f $(FLOW_CONFIG) --eval 'spare-setting: ; @echo $$($(1))' spare-setting)
spare_settings = $(foreach name,$(SPARE_SETTINGS),$(name)="$(call spare_setting,$(name))")
SPARE_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: own-spares spare-check-selftest

# SPARES_TAKEN lists the spares that a metal-only change uses, one a line
SPARES_TAKEN :=

own-spares: $(OWN_SEQUENTIAL_LIBS)
	$(call own_run,$(spare_settings) OWN_DESIGN=$(OWN_DEF) OWN_FUNC_SDC=$(FUNC_SDC) OWN_SPARES_USED=$(SPARES_TAKEN) \
		$(OWN_TCL) scripts/spare_check.tcl,$(OWN)/spares_$(OWN_LAYOUT).log)

# each group's place and cells, from the routed layout
$(VIEWS)/csi_engine_spares.txt: $(FINAL_DEF) scripts/spare_map.py $(SPARES_TAKEN)
	@mkdir -p $(dir $@)
	SPARES_TAKEN=$(SPARES_TAKEN) python3 scripts/spare_map.py $(FINAL_DEF) $(SPARE_LEFS) > $@

# The spare check must fail for its own reason on a group without its XOR2, on a spare NAND2 whose output
# drives a net, and on a group moved 30 um so that a logic cell lies over 20 um from every group, and pass
# on the layout. The scan check and the clock-gating share must pass on the layout and fail on a spare
# flip-flop renamed out of the spares, which lies on no chain and is clocked from a tie cell.
SPARE_SELFTEST := build/spare_selftest
SPARE_SELFTEST_RUNS := spares_good spares_missing_kind spares_connected_output spares_far_group spares_taken_unused \
	scan_good scan_renamed_flop clock_gating_good clock_gating_renamed_flop

# one run into its log, ending with the exit status: LOG, COMMAND
define spare_selftest_run
	status=0; $(2) > $(1) 2>&1 || status=$$?; echo "exit $$status" >> $(1)
endef

$(SPARE_SELFTEST)/spares_%.log:
	$(call spare_selftest_run,$@,$(spare_settings) OWN_DESIGN=$(SPARE_SELFTEST)/$*.def OWN_FUNC_SDC=$(FUNC_SDC) \
		OWN_SPARES_USED=$(wildcard $(SPARE_SELFTEST)/$*.taken) openroad -no_init -no_splash -threads 1 -exit scripts/spare_check.tcl)

$(SPARE_SELFTEST)/scan_%.log:
	$(call spare_selftest_run,$@,OWN_DESIGN=$(SPARE_SELFTEST)/$*.def OWN_CHAIN_ORDER=$(SCAN_ORDER) \
		OWN_CHAIN_TABLE=$(SPARE_SELFTEST)/$*.hex openroad -no_init -no_splash -threads 1 -exit scripts/scan_chains.tcl)

$(SPARE_SELFTEST)/clock_gating_%.log:
	$(call spare_selftest_run,$@,OWN_DESIGN=$(SPARE_SELFTEST)/$*.def openroad -no_init -no_splash -threads 1 -exit \
		scripts/clock_gating.tcl)

# RUN, the FAIL lines allowed, the line required
define spare_expect_failure
	@grep -q '^exit 1$$' $(SPARE_SELFTEST)/$(1).log || { tail -3 $(SPARE_SELFTEST)/$(1).log; \
		echo "FAIL spare_check_selftest: $(1) did not fail"; exit 1; }
	@grep -m4 -E '^FAIL|$(3)' $(SPARE_SELFTEST)/$(1).log
	@if grep -E '^FAIL' $(SPARE_SELFTEST)/$(1).log | grep -v -E '$(2)' > /dev/null; then \
		echo "FAIL spare_check_selftest: $(1) failed for another reason too"; exit 1; fi
	@grep -q -E '$(3)' $(SPARE_SELFTEST)/$(1).log || { echo "FAIL spare_check_selftest: $(1) lacks '$(3)'"; exit 1; }
	@echo "spare_check_selftest: $(1) failed, as it must"

endef

define spare_expect_pass
	@grep -q '^exit 0$$' $(SPARE_SELFTEST)/$(1).log && grep -q -E '^PASS' $(SPARE_SELFTEST)/$(1).log || \
		{ grep -m5 -E '^FAIL' $(SPARE_SELFTEST)/$(1).log; echo "FAIL spare_check_selftest: $(1) did not pass"; exit 1; }
	@grep -h -E '^(PASS|largest_distance|spares |full scan|spare flip-flops)' $(SPARE_SELFTEST)/$(1).log
	@echo "spare_check_selftest: $(1) passed"

endef

spare-check-selftest: $(OWN_SEQUENTIAL_LIBS)
	@test -f $(OWN_DEF) || { echo "FAIL spare_check_selftest: $(OWN_DEF) does not exist"; exit 1; }
	rm -rf $(SPARE_SELFTEST) && mkdir -p $(SPARE_SELFTEST)
	python3 scripts/spare_bad_inputs.py $(OWN_DEF) $(SPARE_SELFTEST) $(SPARE_LEFS)
	ln -s $(abspath $(OWN_DEF)) $(SPARE_SELFTEST)/good.def
	ln -s $(abspath $(OWN_DEF)) $(SPARE_SELFTEST)/taken_unused.def
	echo spare_g03_nand2_0 > $(SPARE_SELFTEST)/taken_unused.taken
	$(MAKE) --no-print-directory -j$(THREADS) $(SPARE_SELFTEST_RUNS:%=$(SPARE_SELFTEST)/%.log)
	$(call spare_expect_pass,spares_good)
	$(call spare_expect_failure,spares_missing_kind,^FAIL (missing kind: spare_g01 has 0 of 1 xor2 |spares$$),^FAIL missing kind: spare_g01 has 0 of 1 xor2 )
	$(call spare_expect_failure,spares_connected_output,^FAIL (connected output: spare_g02_nand2_0 Y |spares$$),^FAIL connected output: spare_g02_nand2_0 Y )
	$(call spare_expect_failure,spares_taken_unused,^FAIL (taken spare: spare_g03_nand2_0 drives no net|spares$$),^FAIL taken spare: spare_g03_nand2_0 drives no net)
	$(call spare_expect_failure,spares_far_group,^FAIL (distance: |spares$$),^FAIL distance: )
	$(call spare_expect_pass,scan_good)
	$(call spare_expect_failure,scan_renamed_flop,^FAIL (full scan: |off chain: |scan_chains$$),^FAIL off chain: renamed_g00_dff_0 )
	$(call spare_expect_pass,clock_gating_good)
	$(call spare_expect_failure,clock_gating_renamed_flop,^FAIL clock_gated_flops$$,^not traced to a port: clock passes through TIELO[^ ]* spare_g00_tielo )
	@echo "PASS spare_check_selftest: each bad layout failed for its own reason and $(OWN_DEF) passes"

ifeq ($(NETLIST),$(ECO_BASE_NETLIST))

.PHONY: fast-spare-spares fast-spare-spare-selftest

fast-spare-spares:
	$(fast_spare) own-spares

fast-spare-spare-selftest:
	$(fast_spare) spare-check-selftest

endif
