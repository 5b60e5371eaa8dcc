export DESIGN_NAME = jinhua_corr
export DESIGN_NICKNAME = jinhua_corr
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
HOOKS := $(FLOW_DIR)/hooks
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# rtl list and flow sdc
RTL_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
# evaluated once, since the flow's makefile expands it in every recipe (12 s a call otherwise)
RTL_FILES := $(RTL_FILES)
export VERILOG_FILES = $(RTL_FILES)
FLOW_SDC ?= $(PROJECT_DIR)/flow/constraints/flow.sdc
export SDC_FILE = $(FLOW_SDC)

# macros and corners
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# wire estimates fitted to the extraction of a routed run (scripts/fit_rc.py); the
# platform's Metal5 value was 2.4 times too low, so long nets on it went unrepaired
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(HOOKS)/synth_keep.tcl
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS += sg13g2_IOPad*

# floorplan
FLOORPLAN_MK ?= $(FLOW_DIR)/floorplan.mk
include $(FLOORPLAN_MK)
export FOOTPRINT_TCL = $(HOOKS)/footprint.tcl
export PAD_PLACEMENT_TCL = $(FLOW_DIR)/pads/pad_placement.tcl
export PRE_FLOORPLAN_TCL = $(HOOKS)/spare_keep.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/macro_place.tcl
export TAPCELL_TCL = $(HOOKS)/rows.tcl
export POST_TAPCELL_TCL = $(HOOKS)/spare_place.tcl
export PDN_TCL = $(HOOKS)/pdn.tcl
export POST_PDN_TCL = $(HOOKS)/pad_straps.tcl
export MAKE_TRACKS = $(HOOKS)/make_tracks.tcl
export FASTROUTE_TCL = $(HOOKS)/fastroute.tcl
export DONT_BUFFER_PORTS = 1

# placement: the lane channels start at 65 % and cannot spill into their neighbours, so
# at a target density of 0.62 global placement pushed lane logic over the bank rows into
# the hub, the notch and the other channel, 250 to 800 um from its bank (runs 22 to 35)
export PLACE_DENSITY = 0.72
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/readout_place.tcl
export RD_CLK_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 \
  sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(HOOKS)/readout_fence.tcl
export POST_RESIZE_TCL = $(HOOKS)/long_wires.tcl
export SCAN_CHAINS = 2
export POST_DETAIL_PLACE_TCL = $(HOOKS)/connect_supplies.tcl

# clock tree: the Liberty fanout limit of 8 binds the tree too
export PRE_CTS_TCL = $(HOOKS)/pre_cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# the clock gates join the SRAMs on the tree that the builder makes for macros. with
# 32 gates its 51 sinks in clusters of 4 took one more level than release 1.1's 27
# (0.25 ns later at every SRAM and gate, run 52); clusters of 8, the fanout limit,
# keep the levels. CTS_ARGS replaces the flags of the settings above, so they repeat.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -macro_clustering_size 8

# repair after the tree, with the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/cts_repair.tcl
export FLOW_SDC_FILE = $(FLOW_SDC)
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05

# repair margins: the fitted wire estimates still miss the extraction by about 13 %
# on a median net, so repair keeps 10 % from the slew and capacitance limits
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/macro_antenna.tcl

# repair after detailed routing, in the router's session, on the extraction scaled as sign-off
# scales it for each corner. the route step erases the flow's own margin variables, so the
# repair has its own.
export POST_DETAIL_ROUTE_TCL = $(HOOKS)/route_eco.tcl
export ROUTE_ECO ?= 1
export ROUTE_ECO_SLEW_MARGIN = 10
export ROUTE_ECO_CAP_MARGIN = 10
export ROUTE_ECO_SETUP_MARGIN = 0.1
export ROUTE_ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# rounds at most: each later round takes what the extraction of the rerouted chip still shows
export ROUTE_ECO_ROUNDS = 3

# finishing: fill goes in after routing, where decap cells would break spacing to the wires
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
