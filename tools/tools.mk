# Command lines of the synthesis and layout tools. flow/flow.mk holds the
# stages and runs these through the variables below.

FLOW_HOME ?= /opt/orfs/flow
PNR_EXE = /usr/local/bin/laypnr

# Thread counts are fixed so that runs repeat: 8 for placement and routing
# of release 1.0 and 7 for the derivative, so that the two run side by side
# on 15 cores, and 4 for side runs.
FLOW_THREADS = $(if $(filter-out buyo_cfr,$(BLOCK)),7,8)
SIDE_THREADS = 4

# Synthesis at SS with LVT alone; the layout's repairs take SLVT where a path
# needs it (runs/placement_thresholds.rst).
SYNTH_VT ?= LVT
SYNTH_SDC = constraints/flow.sdc

# The low-power build infers clock gates from the RTL's enables, for sets of
# eight bits or more and at most 32 bits behind a gate (synth_lp.tcl); every
# other block keeps synth.tcl.
ifeq ($(BLOCK),buyo_cfr_i2_lp)
SYNTH_SCRIPT = tools/synth_lp.tcl
SYNTH_GATE_BITS = 8:32
else
SYNTH_SCRIPT = tools/synth.tcl
endif

$(SYNTH_DIR)/buyo_cfr.v: $(FLOW_STAMPS)/synth.sha
	mkdir -p $(SYNTH_DIR)
	RTL_DEFINES="$(RTL_DEFINES)" SYNTH_GATE_BITS=$(SYNTH_GATE_BITS) \
	  gatesyn $(SYNTH_SCRIPT) $(SYNTH_DIR) buyo_cfr $(SYNTH_SDC) "$(SYNTH_VT)" $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-04[0-6]" $(SYNTH_DIR)/synth.log | cut -c1-300

# OpenROAD-flow-scripts with the layout tool in place of openroad
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  FLOW_BUILD=$(abspath $(BUILD_DIR)) WORK_HOME=$(abspath $(FLOW_DIR)) OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(FLOW_THREADS) $(if $(filter-out buyo_cfr,$(BLOCK)),FLOW_BLOCK=$(BLOCK)) $(FLOW_ARGS)

# The layout tool on a script of its own, for reports on a saved stage
PNR_SCRIPT = $(PNR_EXE) -threads $(SIDE_THREADS) -exit

# What decides a stage's result beyond the flow's own files: the synthesis
# script, and the command lines themselves
SYNTH_TOOL_FILES = $(SYNTH_SCRIPT)
SYNTH_SETTINGS = gatesyn $(SYNTH_VT)$(if $(RTL_DEFINES), $(RTL_DEFINES))$(if $(SYNTH_GATE_BITS), gates $(SYNTH_GATE_BITS))
FLOW_SETTINGS = $(ORFS_MAKE)

# Repair settings of the stages after placement (tools/repair.tcl), which the
# flow's hooks source from TOOL_REPAIR_TCL
LATE_TOOL_FILES = tools/repair.tcl
LATE_TOOL_ARGS = TOOL_REPAIR_TCL=$(abspath tools/repair.tcl)

# The tree builder spends skew on timing unless a bound is given; the bound
# covers the reserve it keeps for routing.
CTS_TOOL_ARGS = CTS_ARGS="-max_skew 30" $(LATE_TOOL_ARGS)

include tools/eqcheck.mk
