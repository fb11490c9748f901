# Stages of the layout flow. Each stage keeps a stamp of its inputs' content
# and runs again only when that stamp changes, so touching a file, or a new
# synthesis that writes the same netlist, redoes nothing.
#
#   make synth        netlist and cells by module         build/synth/
#   make floorplan    outline, scan swap, macros, fence, grid   build/flow/
#   make place        placement with stitched chains
#   make place-report setup paths at SS by module      build/flow/place_paths.txt
#   make checks       floorplan and scan, SLVT share, cell count
#   make check-cases  each check fails on its bad case in tests/cases/checks/
#   make place-picture   picture of the placed design in runs/

BUILD_DIR ?= build
SYNTH_DIR = $(BUILD_DIR)/synth
FLOW_DIR = $(BUILD_DIR)/flow
FLOW_STAMPS = $(FLOW_DIR)/stamps
FLOW_RESULTS = $(FLOW_DIR)/results/asap7/buyo_cfr/base
FLOW_REPORTS = $(FLOW_DIR)/reports/asap7/buyo_cfr/base
PYTHON ?= python3

include tools/tools.mk

DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# Inputs of each stage; a stage's stamp also covers the stamp before it.
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_TOOL_FILES)
FLOORPLAN_INPUTS = $(SYNTH_DIR)/buyo_cfr.v constraints/flow.sdc flow/config.mk scripts/outline.py \
  flow/tracks.tcl flow/fastroute.tcl flow/pre_floorplan.tcl flow/floorplan.tcl flow/scan.tcl flow/plan.tcl \
  flow/macros.tcl flow/pdn.tcl flow/post_pdn.tcl flow/reserve.tcl
PLACE_INPUTS = $(FLOW_STAMPS)/floorplan.sha flow/stitch.tcl flow/pins.tcl flow/region.tcl \
  flow/pre_detail_place.tcl flow/post_detail_place.tcl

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

# Synthesis (the command is in tools/tools.mk), then the per-module count
.PHONY: synth
synth: $(SYNTH_DIR)/cells_by_module.txt

$(SYNTH_DIR)/cells_by_module.txt: $(SYNTH_DIR)/buyo_cfr.v scripts/cell_count.py
	$(PYTHON) scripts/cell_count.py $< | tee $@.new
	mv $@.new $@

# Floorplan: the outline comes from the netlist, then the flow's floorplan
# steps run from the imported netlist.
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

# Setup paths of the placed design at SS, grouped by module
.PHONY: place-report
place-report: $(FLOW_DIR)/place_paths.txt

$(FLOW_DIR)/place_paths.txt: $(FLOW_RESULTS)/3_place.def flow/report_paths.tcl
	LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb LAYOUT_SDC=$(FLOW_RESULTS)/3_place.sdc REPORT_FILE=$@ \
	  $(PNR_SCRIPT) flow/report_paths.tcl > $(FLOW_DIR)/place_paths.log 2>&1
	head -30 $@

# Project checks on the placed design and the flow's settings
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

.PHONY: checks check-floorplan check-slvt check-cells
checks: check-floorplan check-slvt check-cells

check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --outline $(FLOW_DIR)/outline.json \
	  --config flow/config.mk --netlist $(SYNTH_DIR)/buyo_cfr.v

check-slvt: $(PLACED_DEF)
	$(PYTHON) scripts/check_slvt.py $(SYNTH_DIR)/buyo_cfr.v $(PLACED_DEF)

check-cells: $(SYNTH_DIR)/buyo_cfr.v
	$(PYTHON) scripts/cell_count.py $(SYNTH_DIR)/buyo_cfr.v > /dev/null

# Each check must fail on its bad case, and on an input it can't read.
.PHONY: check-cases
check-cases:
	$(PYTHON) scripts/check_cases.py

# Picture of the placed design
.PHONY: place-picture
place-picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED_DEF) LAYOUT_PNG=runs/placed.png \
	  openroad -no_init -threads $(SIDE_THREADS) -exit scripts/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
