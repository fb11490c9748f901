# Buyo-CFR: model, bench, layout and sign-off, run from the repository root.
# `make test` is what CI runs. Tool command lines are in tools/.

.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF ?= signoff

# The block: release 1.0's buyo_cfr (one iteration), or the two-iteration
# derivative buyo_cfr_i2, the same RTL built with CFR_ITERATIONS = 2 from a
# design file of its own, in a build folder of its own. `make i2-TARGET`
# makes TARGET for the derivative.
BLOCK ?= buyo_cfr
ifeq ($(BLOCK),buyo_cfr)
DESIGN_JSON = design.json
BUILD_DIR = build
else
DESIGN_JSON = designs/$(BLOCK).json
BUILD_DIR = build/$(BLOCK)
endif
CONFIG = signoff/$(BLOCK).toml
# A functional ECO changes a released block's layout, whose cell name its
# views keep: buyo_cfr_i2_eco1 is ECO 1 on the derivative.
ECO_BASE = $(if $(filter buyo_cfr_i2_eco1,$(BLOCK)),buyo_cfr_i2)
# The cell name of the views: a functional ECO keeps its base block's, and
# the low-power layout buyo_cfr_i2_lp stands in for buyo_cfr_i2 at the top.
VIEW_NAME = $(or $(ECO_BASE),$(if $(filter buyo_cfr_i2_lp,$(BLOCK)),buyo_cfr_i2),$(BLOCK))
SIGNOFF_OUT = $(BUILD_DIR)/signoff
# NAME=VALUE for each of the design file's defines
RTL_DEFINES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' $(DESIGN_JSON))
export BLOCK

i2-%:
	$(MAKE) --no-print-directory BLOCK=buyo_cfr_i2 $*

# `make i2lp-TARGET` makes TARGET for the derivative's low-power layout
# buyo_cfr_i2_lp (release 1.3), in build/buyo_cfr_i2_lp.
i2lp-%:
	$(MAKE) --no-print-directory BLOCK=buyo_cfr_i2_lp $*

include flow/flow.mk
include model/model.mk
include tools/sim.mk
include flow/scan.mk
include flow/top.mk
include eco/eco1.mk
include lp/lp.mk

.PHONY: help test test-release test-derivative release-test derivative-test eco-test function early signoff

help:
	@echo "make test        what CI runs: the three blocks side by side (release-test, derivative-test, lp-test)"
	@echo "make i2-TARGET   TARGET for the two-iteration derivative buyo_cfr_i2, in build/buyo_cfr_i2"
	@echo "make i2lp-TARGET TARGET for the derivative's low-power layout buyo_cfr_i2_lp, in build/buyo_cfr_i2_lp"
	@echo "make power-census   power by module and cell class, flip-flops by clocking, cells that layout added"
	@echo "make frozen-netlist  the synthesized netlist against its release's sum | frozen-netlist-demo"
	@echo "make function    sign-off of lock, design, bench, coverage and mutants"
	@echo "make synth | floorplan | place | cts | grt | route | final | views   flow stages"
	@echo "make checks      floorplan, lane, scan, routed-track, clock, SLVT and cell-count checks"
	@echo "make check-floorplan-demo   the floorplan check on a placement with a lane moved away"
	@echo "make module-picture | congestion-picture   placed picture by module | congestion map after the tree"
	@echo "make equivalence the flow's last netlist proved equal to the RTL"
	@echo "make scan-sim    scan shift of the final netlist | scan-sim-demo: the same on a cut chain"
	@echo "make place-picture | route-picture"
	@echo "make place-report   placed setup paths by module, read ports and iteration boundary"
	@echo "make early       sign-off's early checks on the placed design"
	@echo "make exceptions  timing exceptions of the constraints | exceptions-demo: the same on a multicycle path"
	@echo "make rf-read-paths   register-file read paths at SS with the last sign-off's parasitics"
	@echo "make bench-loop-demo   the testbench's loop check on a bound below the measured loop"
	@echo "make bench-loop-count-demo   the loop's count on a case whose stream ends before a change shows"
	@echo "make check-abstract-demo   the abstract check on a Liberty model with a pin turned round"
	@echo "make views-timing   the views' setup and hold against the last whole sign-off run | views-timing-demo"
	@echo "make top-read    the views read at a small top, boundary timed at SS and FF | top-read-demo"
	@echo "make worst-paths the worst ten setup ends at SS and hold ends at FF, and the worst into the SRAMs' pins with their 55 ps requirement | worst-paths-demo"
	@echo "make signoff     the whole sign-off from a clean checkout (outside CI); i2-signoff for the derivative and ECO 1"
	@echo "make i2-eco1     ECO 1 on the derivative's routed database, in build/buyo_cfr_i2_eco1 | i2-eco1-views: its views"
	@echo "make BLOCK=buyo_cfr_i2_eco1 TARGET   TARGET for ECO 1 (eco-plan, bench, function, equivalence, eco-picture)"

# Sign-off's own runs take the block's thread share.
SIGNOFF_JOBS = -j $(FLOW_THREADS)

# Sign-off of the function. A miss listed in signoff/pending leaves the
# verdict open, which passes here; anything else fails.
function:
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed design, or on an ECO's routed one
EARLY_DEF = $(if $(ECO_BASE),$(ROUTED_DEF),$(PLACED_DEF))
early: $(EARLY_DEF)
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_JOBS) --early $(EARLY_DEF) --out $(SIGNOFF_OUT)/early

# CI: the three blocks side by side, each on its own thread share with its
# steps in order, and each block's output kept together
test:
	$(MAKE) --no-print-directory -j 3 --output-sync=recurse test-release test-derivative test-lp

test-release:
	$(MAKE) --no-print-directory -j 1 BLOCK=buyo_cfr release-test

test-derivative:
	$(MAKE) --no-print-directory -j 1 BLOCK=buyo_cfr_i2 derivative-test

test-lp:
	$(MAKE) --no-print-directory -j 1 BLOCK=buyo_cfr_i2_lp lp-test

# Release 1.0: the model, the bench and its demos, the four-state checks, the
# function's sign-off, the flow through detailed routing and its checks,
# sign-off's early checks, the placed pins against release 1.0's kept pin file
# (flow/buyo_cfr_pins.txt), the equivalence check of the hand-off netlist, the
# views' abstract check's demo, and the frozen netlist with its demo
release-test: model-test check-cases bench bench-loop-demo bench-loop-count-demo xprop xprop-demo function checks \
  check-floorplan-demo exceptions exceptions-demo early pin-file-check equivalence check-abstract-demo frozen-netlist \
  frozen-netlist-demo

# The derivative through detailed routing and its checks, its placed pins
# against the kept pin file (flow/buyo_cfr_i2_pins.txt) with its demo, its
# views' abstract check with its demo, and the equivalence check of its hand-off
# netlist; then ECO 1 on it.
derivative-test: bench bench-loop-demo bench-loop-count-demo xprop function checks exceptions early \
  pin-file-check pin-file-demo check-abstract-demo equivalence frozen-netlist
	$(MAKE) --no-print-directory BLOCK=buyo_cfr_i2_eco1 eco-test

# ECO 1: the patched model's tests and cases, the function's sign-off and the
# mutant demo on the patched RTL, the ECO on the routed database, sign-off's
# early checks on its DEF, and the equivalence check of its hand-off netlist
eco-test: eco1-model-test eco1-cases-diff function eco1-mutant-demo final early equivalence frozen-netlist

# The low-power layout: release 1.2's bench, the gate-window, register-select
# and limit-operand checks with their demos, the four-state reset check, the function's sign-off, the flow
# through detailed routing and its checks, sign-off's early checks, the
# placed pins against release 1.1's kept pin file, the views' abstract check
# with its demo, and the equivalence check of the hand-off netlist against the
# new RTL
lp-test: bench lp-window-check lp-window-demo lp-operand-check lp-operand-demo xprop function checks exceptions early \
  pin-file-check check-abstract-demo equivalence equivalence-routed

# The whole sign-off, then the hand-off views from sign-off's own extraction
# and their checks, which compare the views' timing with that run's. The
# derivative's run takes four cores, which its size needs in memory.
# The derivative's run then goes on to ECO 1, whose own checks replace the
# flow's: the layout script's plan and route reports, the frozen check in
# sign-off, and the abstract compared with the derivative's.
ifeq ($(BLOCK),buyo_cfr)
SIGNOFF_CHECKS = checks scan-sim scan-sim-demo exceptions
SIGNOFF_RUN_JOBS =
else ifeq ($(BLOCK),buyo_cfr_i2_lp)
SIGNOFF_CHECKS = checks scan-sim scan-sim-demo exceptions xprop lp-window-check lp-window-demo lp-operand-check \
  lp-operand-demo
SIGNOFF_RUN_JOBS = -j 4
else ifeq ($(ECO_BASE),)
SIGNOFF_CHECKS = checks scan-sim scan-sim-demo exceptions xprop
SIGNOFF_RUN_JOBS = -j 4
else
SIGNOFF_CHECKS = eco1-cases-diff eco1-mutant-demo final synth scan-sim scan-sim-demo exceptions xprop
SIGNOFF_RUN_JOBS = -j 4
endif
HANDOFF_CHECKS = views check-abstract-demo check-handoff-demo views-timing views-timing-demo top-read top-read-demo \
  $(if $(ECO_BASE),eco-abstract eco-paths) $(if $(filter buyo_cfr_i2_lp,$(BLOCK)),lp-abstract power-census lp-gate-paths)

signoff: $(SIGNOFF_CHECKS)
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_RUN_JOBS) --record --out $(SIGNOFF_OUT)/full
	$(MAKE) --no-print-directory $(HANDOFF_CHECKS) rf-read-paths worst-paths worst-paths-demo equivalence \
	  $(if $(filter buyo_cfr_i2_lp,$(BLOCK)),equivalence-routed)
	$(if $(filter buyo_cfr_i2,$(BLOCK)),$(MAKE) --no-print-directory BLOCK=buyo_cfr_i2_eco1 signoff)

# ECO 1 on the derivative: its layout (make i2-eco1) and its views
.PHONY: eco1 eco1-views
eco1:
	$(MAKE) --no-print-directory BLOCK=buyo_cfr_i2_eco1 final
eco1-views:
	$(MAKE) --no-print-directory BLOCK=buyo_cfr_i2_eco1 views eco-abstract

# Timing exceptions of the sign-off constraints: only the reset bound
# The routed netlist, under the layout's module name, proved against the RTL
# as the hand-off netlist is, in a folder of its own
.PHONY: equivalence-routed
equivalence-routed: $(FLOW_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory EQ_NETLIST=$(FLOW_RESULTS)/6_final.v EQ_CELL=$(LAYOUT_TOP) EQ_SUFFIX=_routed equivalence

# Power by module and cell class, flip-flops by clocking, the clock tree by
# the module it clocks, and the cells that layout added, from the last whole
# sign-off run's power table
.PHONY: power-census
POWER_CENSUS = $(FLOW_DIR)/power_census.txt
power-census: $(SIGNOFF_OUT)/full/power/instances.tsv $(ROUTED_DEF) scripts/power_census.py
	$(PYTHON) scripts/power_census.py --power $(SIGNOFF_OUT)/full/power/instances.tsv --def $(ROUTED_DEF) \
	  --netlist $(SYNTH_DIR)/buyo_cfr.v > $(POWER_CENSUS).new
	mv $(POWER_CENSUS).new $(POWER_CENSUS)
	head -16 $(POWER_CENSUS)

# Synthesized netlists of the frozen releases (1.0, 1.1 and ECO 1's patched
# reference) against the sums recorded at their release
.PHONY: frozen-netlist frozen-netlist-demo
FROZEN_SUMS = tests/frozen_netlists.sha256
FROZEN_DEMO_DIR = $(BUILD_DIR)/frozen_demo

frozen-netlist: $(SYNTH_DIR)/buyo_cfr.v
	@grep -q "  $(SYNTH_DIR)/buyo_cfr.v$$" $(FROZEN_SUMS) || { echo "$(FROZEN_SUMS) holds no sum for $(SYNTH_DIR)/buyo_cfr.v"; exit 1; }
	grep "  $(SYNTH_DIR)/buyo_cfr.v$$" $(FROZEN_SUMS) | sha256sum --check --strict -

# The same check on a copy of the netlist with one cell's drive changed;
# passes only when the check fails.
frozen-netlist-demo: $(SYNTH_DIR)/buyo_cfr.v
	mkdir -p $(FROZEN_DEMO_DIR)
	sed '0,/BUFx2_ASAP7_75t_L/s//BUFx3_ASAP7_75t_L/' $< > $(FROZEN_DEMO_DIR)/buyo_cfr.v
	@cmp -s $< $(FROZEN_DEMO_DIR)/buyo_cfr.v && { echo "frozen-netlist-demo: the copy was not changed"; exit 1; }; \
	grep "  $(SYNTH_DIR)/buyo_cfr.v$$" $(FROZEN_SUMS) | sed 's|  .*|  $(FROZEN_DEMO_DIR)/buyo_cfr.v|' > $(FROZEN_DEMO_DIR)/sums; \
	if sha256sum --check --strict $(FROZEN_DEMO_DIR)/sums; then \
	  echo "frozen-netlist-demo: the check passed a changed netlist"; exit 1; \
	fi; \
	echo "frozen-netlist-demo: the check failed on the changed netlist, as it must"

.PHONY: exceptions exceptions-demo rf-read-paths worst-paths
exceptions:
	$(PYTHON) scripts/check_exceptions.py constraints/func.sdc constraints/shift.sdc

# The same check on constraints with a multicycle path on the register
# file's read; passes only when the check fails.
exceptions-demo:
	mkdir -p $(BUILD_DIR)/exceptions_demo
	{ cat constraints/func.sdc; echo "set_multicycle_path 2 -setup -from [get_cells u_rf.*]"; } \
	  > $(BUILD_DIR)/exceptions_demo/func.sdc
	@if $(PYTHON) scripts/check_exceptions.py $(BUILD_DIR)/exceptions_demo/func.sdc > $(BUILD_DIR)/exceptions_demo/check.log; then \
	  echo "exceptions-demo: the check passed a multicycle path"; exit 1; \
	fi; \
	grep -E "NOT ALLOWED|FAIL" $(BUILD_DIR)/exceptions_demo/check.log; \
	echo "exceptions-demo: the check failed on the bad constraints, as it must"

# Register-file read paths at SS on the routed block, with the parasitics
# that the last whole sign-off run extracted
RF_REPORT = $(FLOW_DIR)/rf_read_paths.txt
rf-read-paths: $(FLOW_RESULTS)/6_final.gds scripts/rf_read_paths.tcl
	test -f $(SIGNOFF_OUT)/full/parasitics/SS.spef
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_ODB=$(FLOW_RESULTS)/6_final.odb LAYOUT_SPEF=$(SIGNOFF_OUT)/full/parasitics/SS.spef \
	  REPORT_FILE=$(RF_REPORT) $(PNR_SCRIPT) scripts/rf_read_paths.tcl > $(FLOW_DIR)/rf_read_paths.log 2>&1; \
	  status=$$?; head -4 $(RF_REPORT); tail -1 $(FLOW_DIR)/rf_read_paths.log; test $$status -eq 0

# The worst ten endpoints of the functional mode with the last whole
# sign-off's parasitics: setup at SS and hold at FF, in an OpenROAD session on
# the final netlist (scripts/worst_paths.tcl says why not the layout tool).
# Each report ends with the worst path into the SRAMs' input pins, whose
# setup and hold requirement must read 55 ps: the view's flat 50 ps with the
# typical-only view's 10% (constraints, the SRAM's derates).
WORST_PATHS = $(FLOW_DIR)/worst_setup_SS.txt $(FLOW_DIR)/worst_hold_FF.txt
SRAM_CHECK_PS = 55
worst_paths_run = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_NETLIST=$(FLOW_RESULTS)/6_final.v \
  LAYOUT_SPEF=$(SIGNOFF_OUT)/full/parasitics/$(1).spef PATHS_CORNER=$(1) PATHS_CHECK=$(2) PATHS_SDC=$(3) \
  PATHS_COUNT=10 SRAM_CHECK_PS=$(SRAM_CHECK_PS) REPORT_FILE=$(4) \
  openroad -no_init -threads $(SIDE_THREADS) -exit scripts/worst_paths.tcl
worst-paths: $(FLOW_RESULTS)/6_final.gds scripts/worst_paths.tcl constraints/func.sdc
	test -f $(SIGNOFF_OUT)/full/parasitics/SS.spef
	test -f $(SIGNOFF_OUT)/full/parasitics/FF.spef
	@status=0; \
	for entry in SS:setup FF:hold; do \
	  corner=$${entry%%:*}; check=$${entry##*:}; \
	  $(call worst_paths_run,$$corner,$$check,constraints/func.sdc,$(FLOW_DIR)/worst_$${check}_$$corner.txt) \
	    > $(FLOW_DIR)/worst_$${check}_$$corner.log 2>&1 || status=1; \
	  cat $(FLOW_DIR)/worst_$${check}_$$corner.txt || status=1; \
	  tail -1 $(FLOW_DIR)/worst_$${check}_$$corner.log; \
	done; test $$status -eq 0

# The same hold report at FF from a copy of the constraints without the
# SRAM's check derates: passes only when the report fails on the 50 ps
# requirement that the copy leaves.
WORST_PATHS_DEMO_DIR = $(FLOW_DIR)/worst_paths_demo
.PHONY: worst-paths-demo
worst-paths-demo: $(FLOW_RESULTS)/6_final.gds scripts/worst_paths.tcl constraints/func.sdc
	test -f $(SIGNOFF_OUT)/full/parasitics/FF.spef
	mkdir -p $(WORST_PATHS_DEMO_DIR)
	grep -v -- '-cell_check \[get_lib_cells \*/fakeram7_256x32\]' constraints/func.sdc > $(WORST_PATHS_DEMO_DIR)/func.sdc
	@cmp -s constraints/func.sdc $(WORST_PATHS_DEMO_DIR)/func.sdc && { echo "worst-paths-demo: the copy was not changed"; exit 1; }; \
	if $(call worst_paths_run,FF,hold,$(WORST_PATHS_DEMO_DIR)/func.sdc,$(WORST_PATHS_DEMO_DIR)/worst_hold_FF.txt) \
	    > $(WORST_PATHS_DEMO_DIR)/worst_hold_FF.log 2>&1; then \
	  echo "worst-paths-demo: the report passed on constraints without the SRAM's check derates"; exit 1; \
	fi; \
	grep -q "hold requirement 50.00 ps" $(WORST_PATHS_DEMO_DIR)/worst_hold_FF.log || { \
	  echo "worst-paths-demo: the report failed, but not on the 50 ps requirement"; tail -3 $(WORST_PATHS_DEMO_DIR)/worst_hold_FF.log; exit 1; }; \
	grep "hold requirement 50.00 ps" $(WORST_PATHS_DEMO_DIR)/worst_hold_FF.log; \
	echo "worst-paths-demo: the report fails on the underived requirement, as it should"
