# Low-power layout of the derivative, buyo_cfr_i2_lp: release 1.2's function
# (the frozen sources with ECO 1's patches) with register enables added by the
# patches lp/lp_*.patch, applied after ECO 1's. The frozen sources and ECO 1's
# copy are not changed. Included after eco/eco1.mk.
LP_BLOCK = buyo_cfr_i2_lp
LP_DIR = build/$(LP_BLOCK)
LP_SRC = $(LP_DIR)/src
LP_STAMPS = $(LP_DIR)/patch
LP_PATCHES = $(sort $(wildcard eco/eco1_*.patch)) $(sort $(wildcard lp/lp_*.patch))
LP_SOURCES = $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.sv))
LP_COPIES = $(addprefix $(LP_SRC)/,$(LP_SOURCES))
# The cases are release 1.2's, as ECO 1's patched model writes them.
LP_CASES = build/buyo_cfr_i2_eco1/src/tests/cases_i2
LP_SIM_JOBS = 4

.PHONY: lp-force lp-source lp-cases lp-abstract lp-gate-paths
lp-force:

ifeq ($(BLOCK),$(LP_BLOCK))

$(LP_STAMPS)/inputs.sha: lp-force
	@mkdir -p $(@D)
	@(echo "$(LP_SOURCES) $(LP_PATCHES)"; cat $(LP_SOURCES) $(LP_PATCHES) lp/lp.mk) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LP_BLOCK): sources or patches changed"; fi

# Patched beside the old copy and synchronized by content, as ECO 1's copy is;
# every patch must apply exactly, with no fuzz.
$(LP_STAMPS)/source.done: $(LP_STAMPS)/inputs.sha
	@rm -rf $(LP_STAMPS)/next
	@mkdir -p $(LP_STAMPS)/next $(LP_SRC)
	@tar -cf - $(LP_SOURCES) | tar -xf - -C $(LP_STAMPS)/next
	@for patch in $(LP_PATCHES); do \
	  echo "$(LP_SRC): patch -p1 < $$patch"; \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(LP_STAMPS)/next < $$patch || exit 1; \
	done
	@rsync -rci --delete --exclude=__pycache__ $(LP_STAMPS)/next/ $(LP_SRC)/ \
	  | sed -n 's/^[>*][^ ]* /$(subst /,\/,$(LP_SRC)): wrote /p'
	@rm -rf $(LP_STAMPS)/next
	@touch $@

$(LP_COPIES): $(LP_STAMPS)/source.done ;

lp-source: $(LP_STAMPS)/source.done

# Release 1.2's cases, written by ECO 1's rules
lp-cases:
	$(MAKE) --no-print-directory BLOCK=buyo_cfr_i2_eco1 eco1-cases

ifeq ($(origin SIM_JOBS),file)
SIM_JOBS = $(LP_SIM_JOBS)
endif
BENCH_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
TOP_FILE := $(LP_SRC)/rtl/buyo_cfr.sv

$(VERILATOR_DIR)/bench: $(BENCH_FILES)
$(addprefix $(VERILATOR_DIR)/,$(addsuffix .run,$(BENCH_RUNS))) bench-loop-demo: lp-cases
$(addprefix $(FOUR_STATE_DIR)/,$(addsuffix .run,$(BENCH_RUNS))): $(BENCH_FILES) lp-cases
xprop xprop-demo $(FLOW_STAMPS)/synth.sha equivalence: $(LP_STAMPS)/source.done
function: lp-cases $(LP_STAMPS)/source.done

# The abstract against release 1.2's (ECO 1's views, which keep release
# 1.1's), byte for byte
LP_BASE_LEF = build/buyo_cfr_i2_eco1/flow/views/buyo_cfr_i2.lef
lp-abstract: $(VIEW_DIR)/$(VIEW_CELL).lef
	$(MAKE) --no-print-directory BLOCK=buyo_cfr_i2_eco1 $(LP_BASE_LEF)
	@if cmp $(LP_BASE_LEF) $(VIEW_DIR)/$(VIEW_CELL).lef; then \
	  echo "lp-abstract: $(VIEW_DIR)/$(VIEW_CELL).lef equals $(LP_BASE_LEF) ($$(sha256sum < $(LP_BASE_LEF) | cut -c1-16))"; \
	else \
	  diff $(LP_BASE_LEF) $(VIEW_DIR)/$(VIEW_CELL).lef | head -20; echo "lp-abstract: the abstracts differ"; exit 1; \
	fi

# Setup and hold behind the inferred gates and at their enables, in both
# modes at SS and FF, with the last whole sign-off run's parasitics
LP_GATE_PATHS_DIR = $(FLOW_DIR)/gate_paths
lp-gate-paths: $(FLOW_RESULTS)/6_final.gds scripts/gate_paths.tcl
	mkdir -p $(LP_GATE_PATHS_DIR)
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    spef=$(SIGNOFF_OUT)/full/parasitics/$$corner.spef; \
	    test -f $$spef || { echo "lp-gate-paths: no $$spef"; status=1; continue; }; \
	    PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_NETLIST=$(FLOW_RESULTS)/6_final.v LAYOUT_SPEF=$$spef PATHS_MODE=$$mode \
	      PATHS_CORNER=$$corner REPORT_FILE=$(LP_GATE_PATHS_DIR)/$${mode}_$$corner.txt \
	      openroad -no_init -threads $(SIDE_THREADS) -exit scripts/gate_paths.tcl \
	      > $(LP_GATE_PATHS_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	    cat $(LP_GATE_PATHS_DIR)/$${mode}_$$corner.txt || status=1; tail -n 1 $(LP_GATE_PATHS_DIR)/$${mode}_$$corner.log; \
	  done; \
	done; test $$status -eq 0

else

lp-source lp-cases lp-abstract lp-gate-paths:
	$(MAKE) --no-print-directory BLOCK=$(LP_BLOCK) $@

endif

# The low-power layout's own hooks, and the derivative's settings that its
# flow file includes
ifeq ($(BLOCK),$(LP_BLOCK))
FLOORPLAN_INPUTS += flow/buyo_cfr_i2.mk flow/lp_floorplan.tcl constraints/flow_lp.sdc
CTS_INPUTS += flow/lp_pre_cts.tcl flow/lp_post_cts.tcl
ROUTE_INPUTS += flow/lp_post_detail_route.tcl
endif

include lp/windows.mk
include lp/survivors.mk
