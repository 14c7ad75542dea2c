# synthesis: OUT, SDC, RTL files; SYNTH_PROFILE=recovery gives release 3.1's settings
SYNTHESIS_VERSION := $(shell gatesyn --version)
SYNTH_PROFILE :=
synthesize = $(if $(SYNTH_PROFILE),SYNTH_PROFILE=$(SYNTH_PROFILE) )gatesyn tools/synth.tcl $(1) $(THREADS) $(2) $(3)

# place and route, through the ORFS flow
OPENROAD_EXE := $(shell command -v laypnr)
ROUTER_VERSION := $(shell laypnr -version)

# OpenROAD can't read the router's database, so layouts leave it as DEF and Verilog: ODB, DEF, NETLIST
export_layout = printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $(1) $(2) $(3) > $(2).tcl && \
	laypnr -threads $(THREADS) -exit $(2).tcl > $(2).log 2>&1

# simulation: plusargs
SIMULATOR_VERSION := $(shell poppy --version)
simulate = poppy sim -f $(BENCH_LIST) --top csi_engine_tb --seed $(SEED) $(1)

# unit benches, as a command to which run.sh appends the top, the sources and the plusargs
simulate_unit = poppy sim --timescale 1ns/1ps --seed $(SEED) --top

# equivalence: WORK, NETLIST, HINTS, RTL files
EQUIVALENCE_VERSION := $(shell eqcheck --version)
EQUIVALENCE_SCRIPT := tools/eqcheck.sh
check_equivalence = tools/eqcheck.sh $(1) $(2) $(3) $(THREADS) $(4)

# netlist simulation in four states, with the kit's cell models and no specify paths: TOP, FILES, plusargs
simulate_netlist = poppy sim -nospecify --top $(1) --seed $(SEED) $(2) $(3)

# hand-off views of the routed block, one corner a session: settings come from the environment, and
# tools/views.tcl reads VIEW_SEPARATE_INPUTS before it runs flow/views.tcl
VIEW_WRITER := tools/views.tcl
write_view = laypnr -threads $(THREADS) -exit $(VIEW_WRITER)

# hand-off constraints of one mode, resolved on the routed block: settings come from the environment
write_constraints = laypnr -threads $(THREADS) -exit flow/handoff_sdc.tcl

# the chip-level read's top, routed around a release's abstract: settings come from the environment
route_top = laypnr -threads $(THREADS) -exit
