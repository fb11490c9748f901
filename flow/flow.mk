# Stages of the layout flow. Each stage keeps a stamp of its inputs' content
# and runs again only when that stamp changes, so touching a file, or a new
# synthesis that writes the same netlist, redoes nothing.
#
#   make synth        netlist and cells by module         build/synth/
#   make floorplan    outline, scan swap, macros, fence, grid   build/flow/
#   make place        placement with stitched chains
#   make place-report setup paths at SS by module      build/flow/place_paths.txt
#   make cts          clock tree, scan_en tree, repair at SS and FF
#   make grt          global route with repair at SS and FF
#   make route        then detailed route and fill cells
#   make final        final DEF, netlist, parasitics and the merged GDS
#   make views        abstract, netlist, sign-off's parasitics, timing models and
#                     hand-off constraints by mode and corner   build/flow/views/
#   make check-abstract-demo   the abstract check fails on a model with a pin turned round
#   make views-timing the views' setup and hold at SS and FF against the last
#                     whole sign-off run | views-timing-demo: on the layout tool's own SPEF
#   make checks       floorplan and scan (placed and routed), clock tree, SLVT share,
#                     cell count, the routed design's DRC, slack, placement, supply
#                     and routing (check-flow)
#   make check-cases  each check fails on its bad case in tests/cases/checks/
#   make check-floorplan-demo   the lane check fails on a lane moved away from the fence
#   make place-picture, route-picture, module-picture   pictures of the layout in runs/

BUILD_DIR ?= build
SYNTH_DIR = $(BUILD_DIR)/synth
FLOW_DIR = $(BUILD_DIR)/flow
FLOW_STAMPS = $(FLOW_DIR)/stamps
FLOW_RESULTS = $(FLOW_DIR)/results/asap7/buyo_cfr/base
FLOW_REPORTS = $(FLOW_DIR)/reports/asap7/buyo_cfr/base
PYTHON ?= python3

include tools/tools.mk

# The kit's platform, which scripts run outside the flow take from the environment
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# Inputs of each stage; a stage's stamp also covers the stamp before it.
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_TOOL_FILES)
# The outline and settings of the block: release 1.0's, or a derivative's own
BLOCK_FLOW_FILE = $(if $(filter-out buyo_cfr,$(BLOCK)),flow/$(BLOCK).mk,flow/outline.mk)
FLOORPLAN_INPUTS = $(SYNTH_DIR)/buyo_cfr.v constraints/flow.sdc flow/config.mk $(BLOCK_FLOW_FILE) scripts/outline.py \
  flow/tracks.tcl flow/fastroute.tcl flow/pre_floorplan.tcl flow/floorplan.tcl flow/scan.tcl flow/plan.tcl \
  flow/macros.tcl flow/pdn.tcl flow/post_pdn.tcl flow/reserve.tcl
# The released pins that a block's layouts keep (flow/kept_pins.tcl): release
# 1.0's for buyo_cfr, release 1.1's for the derivative and its low-power layout
PIN_FILE_KEPT = flow/$(if $(filter buyo_cfr,$(BLOCK)),buyo_cfr,buyo_cfr_i2)_pins.txt
PLACE_INPUTS = $(FLOW_STAMPS)/floorplan.sha flow/stitch.tcl flow/pins.tcl flow/kept_pins.tcl $(PIN_FILE_KEPT) \
  flow/region.tcl flow/pre_detail_place.tcl flow/post_detail_place.tcl
CTS_INPUTS = $(FLOW_STAMPS)/place.sha flow/parasitics.tcl flow/clock_gates.tcl flow/scan_enable.tcl flow/sram_branches.tcl \
  flow/pre_cts.tcl flow/post_cts.tcl $(LATE_TOOL_FILES)
ROUTE_INPUTS = $(FLOW_STAMPS)/cts.sha flow/fastroute.tcl flow/pre_global_route.tcl \
  flow/post_global_route.tcl flow/post_detail_route.tcl flow/eco_hold.tcl $(LATE_TOOL_FILES)
FINAL_INPUTS = $(FLOW_STAMPS)/route.sha flow/pre_final_report.tcl

# A stamp is rewritten only when the content of its inputs, or the settings
# given as the second argument, change.
define content_stamp
	@mkdir -p $(FLOW_STAMPS)
	@for file in $(1); do test -f $$file || { echo "missing input $$file"; exit 1; }; done
	@(echo "$(1) $(2)"; cat $(1)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: stamps-force
stamps-force:

$(FLOW_STAMPS)/synth.sha: stamps-force
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(FLOW_STAMPS)/floorplan.sha: stamps-force $(SYNTH_DIR)/buyo_cfr.v
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(FLOW_SETTINGS))

$(FLOW_STAMPS)/place.sha: stamps-force $(FLOW_STAMPS)/floorplan.sha
	$(call content_stamp,$(PLACE_INPUTS),$(FLOW_SETTINGS))

$(FLOW_STAMPS)/cts.sha: stamps-force $(FLOW_STAMPS)/place.sha
	$(call content_stamp,$(CTS_INPUTS),$(FLOW_SETTINGS) $(CTS_TOOL_ARGS))

$(FLOW_STAMPS)/route.sha: stamps-force $(FLOW_STAMPS)/cts.sha
	$(call content_stamp,$(ROUTE_INPUTS),$(FLOW_SETTINGS) $(LATE_TOOL_ARGS))

$(FLOW_STAMPS)/final.sha: stamps-force $(FLOW_STAMPS)/route.sha
	$(call content_stamp,$(FINAL_INPUTS),$(FLOW_SETTINGS))

# Synthesis (the command is in tools/tools.mk), then the per-module count
.PHONY: synth
synth: $(SYNTH_DIR)/cells_by_module.txt

$(SYNTH_DIR)/cells_by_module.txt: $(SYNTH_DIR)/buyo_cfr.v scripts/cell_count.py
	$(PYTHON) scripts/cell_count.py $< | tee $@.new
	mv $@.new $@

# Floorplan: the outline is frozen in flow/outline.mk; outline.py still
# writes the netlist's figures for the floorplan check. Then the flow's
# floorplan steps run from the imported netlist.
.PHONY: floorplan
floorplan: $(FLOW_RESULTS)/2_floorplan.def

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_STAMPS)/floorplan.sha
	$(PYTHON) scripts/outline.py $(SYNTH_DIR)/buyo_cfr.v --make $(FLOW_DIR)/outline.mk \
	  --json $(FLOW_DIR)/outline.json
	rm -f $(FLOW_RESULTS)/2_*.odb $(FLOW_RESULTS)/2_floorplan.def
	$(ORFS_MAKE) do-yosys do-1_synth do-floorplan
	test -f $@

# Placement through global and detailed placement
.PHONY: place
place: $(FLOW_RESULTS)/3_place.def

$(FLOW_RESULTS)/3_place.def: $(FLOW_STAMPS)/place.sha | $(FLOW_RESULTS)/2_floorplan.def
	rm -f $(FLOW_RESULTS)/3_*.odb $(FLOW_RESULTS)/3_place.def
	$(ORFS_MAKE) do-place
	test -f $@

# Pin file: the signal pin shapes of the placed layout (scripts/pin_file.tcl).
# Release 1.0's is kept as flow/buyo_cfr_pins.txt and release 1.1's as
# flow/buyo_cfr_i2_pins.txt (PIN_FILE_KEPT), from which each layout places and
# fixes its pins; pin-file-check compares the placed pins' layers and boxes
# with the kept file, and pin-file-demo shows that check failing on a copy
# with one pin moved by one track (48 nm, clk's pin along the south edge).
PIN_FILE = $(FLOW_DIR)/pins.txt
.PHONY: pin-file pin-file-check pin-file-demo
pin-file: $(PIN_FILE)

$(PIN_FILE): $(FLOW_RESULTS)/3_place.def scripts/pin_file.tcl
	LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb PIN_FILE=$@.new PIN_SOURCE="the placed layout of $(BLOCK)" \
	  $(PNR_SCRIPT) scripts/pin_file.tcl > $(FLOW_DIR)/pin_file.log 2>&1 || { tail -5 $(FLOW_DIR)/pin_file.log; exit 1; }
	mv $@.new $@
	tail -1 $(FLOW_DIR)/pin_file.log

# Units, die and every shape's port, layer and box; the placement status
# (PLACED from the pin placer, FIRM where the pins were fixed) is left out.
pin_shapes = grep -v '^\#' $(1) | awk '$$1 == "pin" { $$4 = "-" } { print }' > $(2)
pin_compare = $(call pin_shapes,$(PIN_FILE_KEPT),$(1).kept_shapes) && $(call pin_shapes,$(1),$(1).shapes) && \
  if cmp -s $(1).kept_shapes $(1).shapes; then echo "pin-file-check: $(1) has the pins of $(PIN_FILE_KEPT)"; \
  else diff $(1).kept_shapes $(1).shapes | head -10; echo "pin-file-check: the placed pins differ from $(PIN_FILE_KEPT)"; exit 1; fi

pin-file-check: $(PIN_FILE)
	@case "$(BLOCK)" in buyo_cfr|buyo_cfr_i2|buyo_cfr_i2_lp) ;; \
	  *) echo "pin-file-check: $(BLOCK) is not placed by the flow"; exit 1;; esac
	@$(call pin_compare,$(PIN_FILE))

pin-file-demo: $(PIN_FILE)
	mkdir -p $(FLOW_DIR)/pin_file_demo
	awk '$$1 == "pin" && !moved { $$5 += 48; $$7 += 48; moved = 1 } { print }' $(PIN_FILE) > $(FLOW_DIR)/pin_file_demo/pins.txt
	@if ( $(call pin_compare,$(FLOW_DIR)/pin_file_demo/pins.txt) ) > $(FLOW_DIR)/pin_file_demo/check.log 2>&1; then \
	  echo "pin-file-demo: the check passed a pin moved by one track"; exit 1; fi; \
	grep "pin-file-check: the placed pins differ" $(FLOW_DIR)/pin_file_demo/check.log \
	  || { cat $(FLOW_DIR)/pin_file_demo/check.log; echo "pin-file-demo: the check failed, but not on the pins"; exit 1; }; \
	echo "pin-file-demo: the check failed on the moved pin, as it must"

# Clock tree and the scan_en tree, with repair at both corners after them
.PHONY: cts
cts: $(FLOW_RESULTS)/4_cts.def

$(FLOW_RESULTS)/4_cts.def: $(FLOW_STAMPS)/cts.sha | $(FLOW_RESULTS)/3_place.def
	rm -f $(FLOW_RESULTS)/4_*.odb $(FLOW_RESULTS)/4_cts.def
	$(ORFS_MAKE) $(CTS_TOOL_ARGS) do-cts
	test -f $@

# Global route with repair, then detailed route and fill cells
.PHONY: grt route
grt: $(FLOW_RESULTS)/5_1_grt.def
route: $(FLOW_RESULTS)/5_2_route.def

$(FLOW_RESULTS)/5_1_grt.def: $(FLOW_STAMPS)/route.sha | $(FLOW_RESULTS)/4_cts.def
	rm -f $(FLOW_RESULTS)/5_*.odb $(FLOW_RESULTS)/5_*.def
	$(ORFS_MAKE) $(LATE_TOOL_ARGS) do-5_1_grt
	test -f $@

$(FLOW_RESULTS)/5_2_route.def: $(FLOW_RESULTS)/5_1_grt.def
	rm -f $(FLOW_RESULTS)/5_2_*.odb $(FLOW_RESULTS)/5_3_*.odb $(FLOW_RESULTS)/5_route.*
	$(ORFS_MAKE) $(LATE_TOOL_ARGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	test -f $@

# Final DEF, netlist and parasitics, then the GDS with the cells' and the
# SRAMs' layouts merged in
.PHONY: final
final: $(FLOW_RESULTS)/6_final.gds

ifeq ($(ECO_BASE),)
$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/final.sha | $(FLOW_RESULTS)/5_2_route.def
	rm -f $(FLOW_RESULTS)/6_*
	$(ORFS_MAKE) do-finish
	$(ORFS_MAKE) do-gds
	test -f $(FLOW_RESULTS)/6_final.def
	test -f $@
endif

# Hand-off views, under the block's own cell name. A derivative's layout keeps
# the top module's name (buyo_cfr), so its views are renamed as they are
# written. The parasitics are those that sign-off extracts from the final
# layout, from a run of its parasitics check alone. The abstract and netlist
# come from one session, and each corner's timing model from a session of its
# own, from the functional constraints without their port drivers, which a
# timing model would count into every arc.
VIEW_DIR = $(FLOW_DIR)/views
VIEW_CELL = $(VIEW_NAME)
LAYOUT_TOP = buyo_cfr
VIEW_CORNERS = slow fast
corner_tag = $(if $(filter slow,$(1)),SS,FF)
VIEW_RUN = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_ODB=$(FLOW_RESULTS)/6_final.odb VIEW_SDC=$(VIEW_DIR)/layout/model.sdc \
  VIEW_DIR=$(VIEW_DIR) VIEW_CELL=$(VIEW_CELL)

# Renaming a view file; the GDS needs KLayout's Python module.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
rename_view = $(1) scripts/rename_views.py $(2) $(3) --old $(LAYOUT_TOP) --new $(VIEW_CELL)

VIEW_MODES = func shift
HANDOFF_SDC = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(VIEW_CELL)_$(mode)_$(corner).sdc))

.PHONY: views check-abstract-demo check-handoff-demo views-timing views-timing-demo
views: $(VIEW_DIR)/abstract_check.txt $(HANDOFF_SDC) $(VIEW_DIR)/$(VIEW_CELL).gds \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(VIEW_CELL)_$(corner).spef)
	ls -l $(VIEW_DIR)

# Sign-off's extraction. The run empties its folder first, so the stamp is
# written only once it has passed. Sessions on the routed database read the
# SPEF as the run wrote it, since the database keeps the layout's name.
PARASITICS_RUN = $(SIGNOFF_OUT)/parasitics
layout_spef = $(PARASITICS_RUN)/parasitics/$(call corner_tag,$(1)).spef
$(PARASITICS_RUN)/extracted: $(FLOW_RESULTS)/6_final.gds $(CONFIG)
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_JOBS) --only parasitics --out $(PARASITICS_RUN)
	test -s $(call layout_spef,slow) && test -s $(call layout_spef,fast)
	touch $@

$(VIEW_DIR)/$(VIEW_CELL)_%.spef: $(PARASITICS_RUN)/extracted scripts/rename_views.py
	mkdir -p $(VIEW_DIR)
	$(call rename_view,$(PYTHON),$(call layout_spef,$*),$@)

$(VIEW_DIR)/layout/model.sdc: constraints/func.sdc
	mkdir -p $(VIEW_DIR)/layout
	grep -v "^ *set_driving_cell" $< > $@

$(VIEW_DIR)/layout/$(LAYOUT_TOP).lef: $(FLOW_RESULTS)/6_final.gds flow/views.tcl
	mkdir -p $(VIEW_DIR)/layout
	$(VIEW_RUN) VIEW_KIND=abstract VIEW_CORNER=slow $(PNR_SCRIPT) flow/views.tcl > $(VIEW_DIR)/abstract.log 2>&1

$(VIEW_DIR)/layout/$(LAYOUT_TOP).v: $(VIEW_DIR)/layout/$(LAYOUT_TOP).lef
	test -s $@

$(VIEW_DIR)/$(VIEW_CELL).lef: $(VIEW_DIR)/layout/$(LAYOUT_TOP).lef scripts/rename_views.py
	$(call rename_view,$(PYTHON),$<,$@)

$(VIEW_DIR)/$(VIEW_CELL).v: $(VIEW_DIR)/layout/$(LAYOUT_TOP).v scripts/rename_views.py
	$(call rename_view,$(PYTHON),$<,$@)

$(VIEW_DIR)/$(VIEW_CELL).gds: $(FLOW_RESULTS)/6_final.gds scripts/rename_views.py
	mkdir -p $(VIEW_DIR)
	$(call rename_view,$(KLAYOUT_PYTHON),$<,$@)

$(VIEW_DIR)/$(VIEW_CELL)_%.lib: $(PARASITICS_RUN)/extracted $(FLOW_RESULTS)/6_final.gds flow/views.tcl \
  $(VIEW_DIR)/layout/model.sdc
	$(VIEW_RUN) VIEW_KIND=timing VIEW_CORNER=$* VIEW_SPEF=$(call layout_spef,$*) $(PNR_SCRIPT) flow/views.tcl \
	  > $(VIEW_DIR)/timing_$*.log 2>&1
	grep -A1 "worst slack" $(VIEW_DIR)/timing_$*.log
	test -f $@

# Abstract check: the reserved M7 tracks, the M9 power pins, the cell's name,
# and the pins of the abstract and of both timing models against the
# netlist's ports. The report is kept only when the check passes.
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(VIEW_CELL)_$(corner).lib)
abstract_check = $(PYTHON) scripts/check_abstract.py $(VIEW_DIR)/$(VIEW_CELL).lef --cell $(VIEW_CELL) \
  --netlist $(VIEW_DIR)/$(VIEW_CELL).v $(addprefix --liberty ,$(1)) > $(2)

$(VIEW_DIR)/abstract_check.txt: $(VIEW_DIR)/$(VIEW_CELL).lef $(VIEW_DIR)/$(VIEW_CELL).v $(VIEW_LIBS) scripts/check_abstract.py
	@$(call abstract_check,$(VIEW_LIBS),$@.new); status=$$?; cat $@.new; test $$status -eq 0
	mv $@.new $@

# The same check with the FF model's out_valid turned to an input; passes
# only when the check fails on that pin.
ABSTRACT_DEMO_LIB = $(VIEW_DIR)/demo/$(VIEW_CELL)_fast.lib
check-abstract-demo: $(VIEW_DIR)/abstract_check.txt
	mkdir -p $(VIEW_DIR)/demo
	sed '/pin("out_valid")/,/direction/ s/direction : output;/direction : input;/' $(VIEW_DIR)/$(VIEW_CELL)_fast.lib \
	  > $(ABSTRACT_DEMO_LIB)
	@if $(call abstract_check,$(VIEW_DIR)/$(VIEW_CELL)_slow.lib $(ABSTRACT_DEMO_LIB),$(VIEW_DIR)/demo/abstract.log); then \
	  echo "check-abstract-demo: the check passed a model with out_valid turned to an input"; exit 1; \
	fi; \
	grep -E "^pins of $(VIEW_CELL)_fast.lib +FAIL .*out_valid" $(VIEW_DIR)/demo/abstract.log \
	  || { cat $(VIEW_DIR)/demo/abstract.log; echo "check-abstract-demo: the check failed, but not on out_valid"; exit 1; }; \
	echo "check-abstract-demo: the check failed on the bad file, as it must"

# Hand-off constraints by mode and corner: the sign-off constraints with the
# port budgets as plain delays against clk, from the clock arrival at the
# flip-flop nearest the mean arrival, as the layout tool picks it. Each is
# then read alone against the routed block, and its port paths must meet.
$(VIEW_DIR)/clock_arrival_%.txt: $(VIEW_DIR)/$(VIEW_CELL)_%.lib constraints/func.sdc flow/views.tcl
	$(VIEW_RUN) VIEW_SDC=constraints/func.sdc VIEW_KIND=arrival VIEW_CORNER=$* VIEW_SPEF=$(call layout_spef,$*) \
	  $(PNR_SCRIPT) flow/views.tcl > $(VIEW_DIR)/arrival_$*.log 2>&1 || (tail -5 $(VIEW_DIR)/arrival_$*.log; exit 1)
	test -s $@

handoff_check = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_SDC=$(1) \
  HANDOFF_SPEF=$(call layout_spef,$(2)) HANDOFF_CORNER=$(2) $(PNR_SCRIPT) scripts/check_handoff.tcl > $(3) 2>&1

define handoff_rule
$(VIEW_DIR)/$(VIEW_CELL)_$(1)_$(2).sdc: constraints/$(1).sdc $(VIEW_DIR)/clock_arrival_$(2).txt $(VIEW_DIR)/$(VIEW_CELL).v \
  scripts/handoff_sdc.tcl scripts/check_handoff.tcl
	mkdir -p $(VIEW_DIR)/draft
	tclsh scripts/handoff_sdc.tcl constraints/$(1).sdc $(1) $(call corner_tag,$(2)) \
	  $(VIEW_DIR)/clock_arrival_$(2).txt $(VIEW_DIR)/$(VIEW_CELL).v $(VIEW_DIR)/draft/$$(notdir $$@)
	@$$(call handoff_check,$(VIEW_DIR)/draft/$$(notdir $$@),$(2),$(VIEW_DIR)/handoff_$(1)_$(2).log); status=$$$$?; \
	  grep HANDOFF $(VIEW_DIR)/handoff_$(1)_$(2).log; test $$$$status -eq 0
	mv $(VIEW_DIR)/draft/$$(notdir $$@) $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_rule,$(mode),$(corner)))))

# The same check on a hand-off file that still sources a helper; passes only
# when the check fails.
check-handoff-demo: $(VIEW_DIR)/$(VIEW_CELL)_func_slow.sdc
	mkdir -p $(VIEW_DIR)/demo
	{ echo "source constraints_helper.tcl"; cat $<; } > $(VIEW_DIR)/demo/$(VIEW_CELL)_func_slow.sdc
	@if $(call handoff_check,$(VIEW_DIR)/demo/$(VIEW_CELL)_func_slow.sdc,slow,$(VIEW_DIR)/demo/handoff.log); then \
	  echo "check-handoff-demo: the check passed a file that sources a helper"; exit 1; \
	fi; \
	grep HANDOFF $(VIEW_DIR)/demo/handoff.log; echo "check-handoff-demo: the check failed on the bad file, as it must"

# Views timing: setup and hold of the hand-off netlist with the views'
# parasitics under the sign-off constraints, at SS and FF in both modes,
# against the figures of the last whole sign-off run. The sessions run in
# OpenROAD, whose timer gave sign-off's figures to 0.01 ps on the same files;
# the layout tool's read 0.8 ps less setup slack at SS.
VIEW_TIMING_DIR = $(VIEW_DIR)/timing
VIEW_TIMING_REPORT ?= $(SIGNOFF_OUT)/full/report.json
VIEW_TIMING_RESULTS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_TIMING_DIR)/$(mode)_$(corner).txt))
TIMER_SCRIPT = openroad -no_init -threads $(SIDE_THREADS) -exit

# Mode, corner, SPEF, result file
views_timing = PLATFORM_DIR=$(PLATFORM_DIR) VIEW_NETLIST=$(VIEW_DIR)/$(VIEW_CELL).v VIEW_CELL=$(VIEW_CELL) VIEW_SPEF=$(3) \
  VIEW_MODE=$(1) VIEW_CORNER=$(2) RESULT_FILE=$(4) $(TIMER_SCRIPT) scripts/views_timing.tcl > $(4:.txt=.log) 2>&1 \
  || { tail -5 $(4:.txt=.log); exit 1; }
check_views_timing = $(PYTHON) scripts/check_views_timing.py --report $(VIEW_TIMING_REPORT) \
  --parasitics-report $(PARASITICS_RUN)/report.json --def $(FLOW_RESULTS)/6_final.def

define views_timing_rule
$(VIEW_TIMING_DIR)/$(1)_$(2).txt: $(VIEW_DIR)/$(VIEW_CELL).v $(VIEW_DIR)/$(VIEW_CELL)_$(2).spef constraints/$(1).sdc \
  scripts/views_timing.tcl
	mkdir -p $(VIEW_TIMING_DIR)
	rm -f $$@
	$$(call views_timing,$(1),$(2),$(VIEW_DIR)/$(VIEW_CELL)_$(2).spef,$$@)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_timing_rule,$(mode),$(corner)))))

# The four sessions run side by side.
views-timing:
	$(MAKE) --no-print-directory -j 4 $(VIEW_TIMING_RESULTS)
	$(check_views_timing) --table $(VIEW_TIMING_DIR)/table.txt $(VIEW_TIMING_RESULTS)

# The same check in the functional mode at SS on the layout tool's own
# extraction (the flow's final SPEF); passes only when the check fails on
# that setup figure.
VIEW_TIMING_DEMO_DIR = $(VIEW_DIR)/demo
views-timing-demo: $(VIEW_DIR)/$(VIEW_CELL).v $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(VIEW_TIMING_DEMO_DIR)
	$(call rename_view,$(PYTHON),$(FLOW_RESULTS)/6_final.spef,$(VIEW_TIMING_DEMO_DIR)/layout_tool.spef)
	$(call views_timing,func,slow,$(VIEW_TIMING_DEMO_DIR)/layout_tool.spef,$(VIEW_TIMING_DEMO_DIR)/func_slow.txt)
	@if $(check_views_timing) $(VIEW_TIMING_DEMO_DIR)/func_slow.txt --modes func --corners SS \
	    > $(VIEW_TIMING_DEMO_DIR)/views_timing.log; then \
	  cat $(VIEW_TIMING_DEMO_DIR)/views_timing.log; \
	  echo "views-timing-demo: the check passed the layout tool's own parasitics"; exit 1; \
	fi; \
	cat $(VIEW_TIMING_DEMO_DIR)/views_timing.log; \
	grep -q -E "^func +SS +setup .* FAIL$$" $(VIEW_TIMING_DEMO_DIR)/views_timing.log \
	  || { echo "views-timing-demo: the check failed, but not on setup at SS"; exit 1; }; \
	echo "views-timing-demo: the check failed on the layout tool's own parasitics, as it must"

# Setup paths of the placed design at SS, grouped by module
.PHONY: place-report
place-report: $(FLOW_DIR)/place_paths.txt

$(FLOW_DIR)/place_paths.txt: $(FLOW_RESULTS)/3_place.def flow/report_paths.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb LAYOUT_SDC=$(FLOW_RESULTS)/3_place.sdc REPORT_FILE=$@ \
	  $(PNR_SCRIPT) flow/report_paths.tcl > $(FLOW_DIR)/place_paths.log 2>&1
	head -30 $@

# Project checks on the placed and routed design and the flow's settings
PLACED_DEF = $(FLOW_RESULTS)/3_place.def
ROUTED_DEF = $(FLOW_RESULTS)/6_final.def
CLOCK_CORNERS = typical slow fast
CLOCK_TABLES = $(foreach corner,$(CLOCK_CORNERS),$(FLOW_DIR)/clock_$(corner).tsv)

.PHONY: checks check-floorplan check-routed check-clock check-slvt check-cells check-flow
checks: check-floorplan check-routed check-clock check-slvt check-cells check-flow

check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --outline $(FLOW_DIR)/outline.json \
	  --config flow/config.mk --netlist $(SYNTH_DIR)/buyo_cfr.v

# The lane check must fail on a copy of the placed DEF whose lane 0 is
# squeezed into the north-west corner (clear of the pulse SRAMs, 60 um from
# the fence), and every other verdict must stay as it is on the placed DEF,
# but for the lane fence's, which the moved cells leave.
FLOORPLAN_DEMO_DIR = $(BUILD_DIR)/floorplan_demo
FLOORPLAN_DEMO_LANE = 0
FLOORPLAN_DEMO_BOX = 6 100 40 126
FLOORPLAN_DEMO_LINE = lane g_iter\[0\]\.g_lane\[$(FLOORPLAN_DEMO_LANE)\]
floorplan_verdicts = grep -E '^.{28} (PASS|FAIL) ' $(1) | grep -v -E '^($(FLOORPLAN_DEMO_LINE) |lane_fence_)' | cut -c1-34

.PHONY: check-floorplan-demo
check-floorplan-demo: $(PLACED_DEF)
	mkdir -p $(FLOORPLAN_DEMO_DIR)
	$(PYTHON) scripts/move_lane.py $(PLACED_DEF) $(FLOORPLAN_DEMO_DIR)/moved_lane.def \
	  --lane 'g_iter[0].u_iteration.g_lane[$(FLOORPLAN_DEMO_LANE)]' --box $(FLOORPLAN_DEMO_BOX)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --netlist $(SYNTH_DIR)/buyo_cfr.v > $(FLOORPLAN_DEMO_DIR)/placed.log || true
	@if $(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_DEMO_DIR)/moved_lane.def --config flow/config.mk \
	    --netlist $(SYNTH_DIR)/buyo_cfr.v > $(FLOORPLAN_DEMO_DIR)/moved.log; then \
	  echo "check-floorplan-demo: the check passed a placement with lane $(FLOORPLAN_DEMO_LANE) moved away"; exit 1; \
	fi; \
	grep -E '^$(FLOORPLAN_DEMO_LINE) +PASS' $(FLOORPLAN_DEMO_DIR)/placed.log \
	  || { echo "check-floorplan-demo: lane $(FLOORPLAN_DEMO_LANE) does not pass on the placed DEF"; exit 1; }; \
	grep -E '^$(FLOORPLAN_DEMO_LINE) +FAIL' $(FLOORPLAN_DEMO_DIR)/moved.log \
	  || { echo "check-floorplan-demo: the check failed, but not on lane $(FLOORPLAN_DEMO_LANE)"; exit 1; }; \
	$(call floorplan_verdicts,$(FLOORPLAN_DEMO_DIR)/placed.log) > $(FLOORPLAN_DEMO_DIR)/placed.verdicts; \
	$(call floorplan_verdicts,$(FLOORPLAN_DEMO_DIR)/moved.log) > $(FLOORPLAN_DEMO_DIR)/moved.verdicts; \
	diff $(FLOORPLAN_DEMO_DIR)/placed.verdicts $(FLOORPLAN_DEMO_DIR)/moved.verdicts \
	  || { echo "check-floorplan-demo: the move changed other verdicts too"; exit 1; }; \
	echo "check-floorplan-demo: the check failed on the moved lane, as it must"

# The same plan on the routed design, where the reserved M7 tracks must also
# be free of every wire and via of the block
check-routed: $(FLOW_RESULTS)/6_final.gds
	$(PYTHON) scripts/check_floorplan.py --def $(ROUTED_DEF) --outline $(FLOW_DIR)/outline.json \
	  --config flow/config.mk --netlist $(SYNTH_DIR)/buyo_cfr.v

# Clock arrival and slew at the registers of the post-tree design, by corner
$(FLOW_DIR)/clock_%.tsv: $(FLOW_RESULTS)/4_cts.def scripts/clock_report.tcl flow/parasitics.tcl constraints/flow.sdc
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_ODB=$(FLOW_RESULTS)/4_cts.odb CLOCK_CORNER=$* REPORT_FILE=$@ \
	  $(PNR_SCRIPT) scripts/clock_report.tcl > $(FLOW_DIR)/clock_$*.log 2>&1

check-clock: $(CLOCK_TABLES)
	$(PYTHON) scripts/check_clock.py $(CLOCK_TABLES)

check-slvt: $(PLACED_DEF) $(FLOW_RESULTS)/6_final.gds
	$(PYTHON) scripts/check_slvt.py $(SYNTH_DIR)/buyo_cfr.v $(PLACED_DEF) $(ROUTED_DEF)

check-cells: $(SYNTH_DIR)/buyo_cfr.v
	$(PYTHON) scripts/cell_count.py $(SYNTH_DIR)/buyo_cfr.v > /dev/null

# Router violations, final slack, and the placement, supply and routing
# checks that flow/pre_final_report.tcl writes, less the items listed in
# signoff/pending
check-flow: $(FLOW_RESULTS)/6_final.gds
	$(PYTHON) scripts/check_flow.py --logs $(FLOW_DIR)/logs/asap7/buyo_cfr/base --reports $(FLOW_REPORTS) \
	  --pending signoff/pending --key $(BLOCK)-flow

# Each check must fail on its bad case, and on an input it can't read.
.PHONY: check-cases
check-cases:
	$(PYTHON) scripts/check_cases.py

# Pictures go to runs/, a derivative's with its name in front
PICTURE_TAG = $(if $(filter-out buyo_cfr,$(BLOCK)),$(BLOCK)_)

# Picture of the placed design
.PHONY: place-picture
place-picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(PLACED_DEF) LAYOUT_PNG=runs/$(PICTURE_TAG)placed.png \
	  openroad -no_init -threads $(SIDE_THREADS) -exit scripts/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# Picture of the placed design with the datapath's modules coloured. Only the
# GUI draws highlights, so it runs with -gui, offscreen, and -exit ends it.
.PHONY: module-picture
module-picture: $(PLACED_DEF)
	rm -f runs/$(PICTURE_TAG)placed_modules.png
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(PLACED_DEF) LAYOUT_PNG=$(abspath runs/$(PICTURE_TAG)placed_modules.png) \
	  openroad -no_init -gui -threads $(SIDE_THREADS) -exit scripts/module_picture.tcl \
	  > $(FLOW_DIR)/module_picture.log 2>&1
	test -s runs/$(PICTURE_TAG)placed_modules.png

# Congestion map of the design after the tree, from a global route of its DEF
.PHONY: congestion-picture
congestion-picture: $(FLOW_RESULTS)/4_cts.def
	rm -f runs/$(PICTURE_TAG)congestion.png
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(FLOW_RESULTS)/4_cts.def \
	  LAYOUT_PNG=$(abspath runs/$(PICTURE_TAG)congestion.png) \
	  openroad -no_init -gui -threads $(SIDE_THREADS) -exit scripts/congestion_picture.tcl \
	  > $(FLOW_DIR)/congestion_picture.log 2>&1
	test -s runs/$(PICTURE_TAG)congestion.png

# Picture of the routed design
.PHONY: route-picture
route-picture: $(FLOW_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(ROUTED_DEF) LAYOUT_PNG=runs/$(PICTURE_TAG)routed.png \
	  openroad -no_init -threads $(SIDE_THREADS) -exit scripts/picture.tcl > $(FLOW_DIR)/route_picture.log 2>&1

# A functional ECO's final stage and checks, read last because they name the
# views and checks above
ifneq ($(ECO_BASE),)
include eco/layout.mk
endif
