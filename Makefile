# Buyo-CFR: model, bench, layout and sign-off, run from the repository root.
# `make test` is what CI runs. Tool command lines are in tools/.

.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/buyo_cfr.toml
SIGNOFF_OUT = build/signoff

include flow/flow.mk
include model/model.mk
include tools/sim.mk
include flow/scan.mk

.PHONY: help test function early signoff

help:
	@echo "make test        what CI runs: model tests, bench, function sign-off, flow, checks, early sign-off"
	@echo "make bench-iterations2   the testbench at two iterations on the model's cases for that size"
	@echo "make function    sign-off of lock, design, bench, coverage and mutants"
	@echo "make synth | floorplan | place | cts | grt | route | final | views   flow stages"
	@echo "make checks      floorplan, lane, scan, routed-track, clock, SLVT and cell-count checks"
	@echo "make check-floorplan-demo   the floorplan check on a placement with a lane moved away"
	@echo "make module-picture   placed picture with the datapath modules coloured"
	@echo "make equivalence the flow's last netlist proved equal to the RTL"
	@echo "make scan-sim    scan shift of the final netlist | scan-sim-demo: the same on a cut chain"
	@echo "make place-picture | route-picture"
	@echo "make early       sign-off's early checks on the placed design"
	@echo "make signoff     the whole sign-off from a clean checkout (outside CI)"

# Sign-off of the function. A miss listed in signoff/pending leaves the
# verdict open, which passes here; anything else fails.
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

test: model-test check-cases bench bench-iterations2 xprop xprop-demo function checks check-floorplan-demo early equivalence

signoff: checks equivalence views check-handoff-demo scan-sim scan-sim-demo
	$(SIGNOFF) run $(CONFIG) --record --out $(SIGNOFF_OUT)/full
