export CSI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# design
export DESIGN_NAME = csi_engine
export DESIGN_NICKNAME = csi_engine
export PLATFORM = asap7
export WORK_HOME ?= $(CSI_ROOT)/build/flow
export FLOW_VARIANT ?= base
export NUM_CORES ?= 6

# netlist and constraints from synthesis
export SYNTH_NETLIST_FILES ?= $(CSI_ROOT)/build/synth/csi_engine.v
export SDC_FILE ?= $(CSI_ROOT)/constraints/func.sdc
export CHECK_SDC_FILE = $(SDC_FILE)
export SYNTH_HIERARCHICAL = 0

# Libraries: LVT first, so that taps, fill and the flow's own buffers are LVT. DONT_USE_CELLS must come
# from make's command line, since the platform sets it after this file.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The SRAMs have a typical view only, so the same view serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The outline is frozen, so a netlist change moves neither it nor the macros. make outline runs the sizing
# that gave it, from the utilization target and aspect ratio below.
export PLACE_SITE = asap7sc7p5t
export DIE_AREA = 0 0 165.888 112.320
export CORE_AREA = 2.160 2.160 163.728 110.160
export CORE_UTILIZATION_TARGET = 0.54
export UTILIZATION_TOLERANCE = 0.01
export DIE_ASPECT_RATIO = 1.5
export KEEPOUT_SIZE = 25
export POST_FLOORPLAN_TCL = $(CSI_ROOT)/flow/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0
export SETUP_SLACK_MARGIN = 0
export SKIP_REPAIR_TIE_FANOUT = 0
export TIE_SEPARATION = 0
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros
export MACRO_PLACEMENT_TCL = $(CSI_ROOT)/flow/floorplan.tcl
export MACRO_HALO = 1.08 0.54
export MACRO_PLACE_HALO = $(MACRO_HALO)
export MACRO_ROWS_HALO_X = $(word 1,$(MACRO_HALO))
export MACRO_ROWS_HALO_Y = $(word 2,$(MACRO_HALO))
export MACRO_PIN_BUFFERS = 5

# taps and grid
export TAPCELL_TCL = $(PLATFORM_DIR)/openRoad/tapcell.tcl
export PDN_TCL = $(CSI_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(CSI_ROOT)/flow/checks.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(PLATFORM_DIR)/fastroute.tcl
export POWER_ONLY_LAYERS = M8 M9

# pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(CSI_ROOT)/flow/pins.tcl

# scan
export SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CSI_ROOT)/flow/scan_stitch.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export MIN_PLACE_STEP_COEF = 0.95
export MAX_PLACE_STEP_COEF = 1.05
export CLUSTER_FLOPS = 0
export ENABLE_DPO = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export DONT_BUFFER_PORTS = 0
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(CSI_ROOT)/flow/place.tcl
export SKIP_REPORT_METRICS = 1
export WRITE_ODB_AND_SDC_EACH_STAGE = 1

# clock tree, routing and the final views
include $(CSI_ROOT)/flow/cts.mk
include $(CSI_ROOT)/flow/route.mk
