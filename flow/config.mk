# Buyo-CFR, flat, in ASAP7, for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
FLOW_BUILD ?= $(PROJECT_ROOT)/build

export DESIGN_NAME = buyo_cfr
export DESIGN_NICKNAME = buyo_cfr
export PLATFORM = asap7

# Synthesis is run apart; the flow takes its netlist.
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/buyo_cfr.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc

# Libraries: LVT first, so flops, clock buffers and fill are LVT, and SLVT
# where a path needs it. RVT is read
# only for the port driver of the constraints, and DONT_USE_CELLS bars it.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# The platform sets DONT_USE_CELLS after this file, so the list overrides it:
# its weak cells, clock gates (placed by the design), the flops without a
# scan twin, and RVT. Scan flops stay free, so that repair can size them.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R

# Floorplan: the frozen outline, tracks without the reserved M7
# tracks, scan swap, macros and the register-file fence, power grid.
# A derivative block (FLOW_BLOCK) takes its outline and settings from a file
# of its own.
ifeq ($(FLOW_BLOCK),)
include $(FLOW_SCRIPTS)/outline.mk
else
include $(FLOW_SCRIPTS)/$(FLOW_BLOCK).mk
endif
override export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/post_pdn.tcl

# Placement: chains stitched after the first global placement, pins by side,
# fence drivers joined before legalization. A block whose file sets
# SCAN_STITCH_AFTER = global_place has its chains stitched after the final
# global placement instead, so that chains drawn on the placement without
# pins do not hold modules where that placement left them.
export PLACE_DENSITY = 0.62
ifeq ($(SCAN_STITCH_AFTER),global_place)
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/stitch.tcl
else
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/stitch.tcl
endif
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl

# Wire values for estimates, clock wires at M5's
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl

# Clock tree: built from clk through the design's clock gates, with the SRAM
# gates as sinks of the register tree. The flow's own repair after the tree is
# skipped, because the constraints must be read again once the tree stands;
# post_cts.tcl does that, under a name of our own, and repairs. Hold is
# repaired to 10 ps, since sign-off's extracted wires read hold at FF about
# 8 ps below the flow's figure (run 19).
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export FLOW_SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export HOLD_SLACK_MARGIN = 10

# Global route on M2 to M7 (fastroute.tcl), with repair at both corners and
# the fence's drivers kept in the fence. ASAP7 has no antenna rules, so the
# antenna steps find nothing to repair. Then detailed routing, and the
# platform's fill and decap cells; the platform has no metal fill rules.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_detail_route.tcl

# Final report and GDS
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pre_final_report.tcl
