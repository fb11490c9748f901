# Low-power layout of the derivative, buyo_cfr_i2_lp: release 1.2's function
# with clock gates inferred from register enables, on the derivative's
# floorplan (outline, pins, macros, fences, grid and reserved tracks). Only the
# settings below differ from buyo_cfr_i2's.
include $(FLOW_SCRIPTS)/buyo_cfr_i2.mk

# Inferred clock gates take scan_en on their test pins after the scan swap.
override export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/lp_floorplan.tcl

# After the tree, each scan chain is stitched again in the order of its clock
# leaves before the repair (flow/lp_post_cts.tcl).
override export POST_CTS_TCL = $(FLOW_SCRIPTS)/lp_post_cts.tcl

# Four clock gates to a scan enable leaf buffer (flow/lp_pre_cts.tcl)
override export PRE_CTS_TCL = $(FLOW_SCRIPTS)/lp_pre_cts.tcl

# The flow's constraints with 100 ps less on scan_en (constraints/flow_lp.sdc)
override export SDC_FILE = $(PROJECT_ROOT)/constraints/flow_lp.sdc
override export FLOW_SDC_FILE = $(PROJECT_ROOT)/constraints/flow_lp.sdc

# A setup ECO on the routed wires ahead of the hold ECO
# (flow/lp_post_detail_route.tcl)
override export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/lp_post_detail_route.tcl
