# Simulation targets: the testbench in Verilator and in Poppy, and the
# four-state reset check. Included by the top-level Makefile, run from the root.

SIM_BUILD ?= $(BUILD_DIR)/bench
SIM_JOBS ?= 8
PYTHON ?= python3
design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[2])).get(sys.argv[1]) or []))' $(1) $(DESIGN_JSON) 2>/dev/null)
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(call design_field,files)
endif
ifeq ($(origin RTL_INCLUDES),undefined)
RTL_INCLUDES := $(call design_field,inc)
endif
TOP_FILE ?= rtl/buyo_cfr.sv

# Models of the kit's clock-gate cell and of the SRAM macro
FLOW_HOME ?= /opt/orfs/flow
SIM_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
              tb/models/fakeram7_256x32.sv

BENCH_TOP := buyo_cfr_tb
BENCH_FILES := tb/buyo_cfr_tb.sv
PERIOD_NS := 0.709

# Bench runs from the design file, one word for each plusargs entry
# (NAME|+ARG|+ARG) named after its +test= value. The cases are in the bench's
# first data folder.
BENCH_ENTRIES := $(shell $(PYTHON) -c 'import json, sys; \
  entries = (json.load(open(sys.argv[1])).get("bench") or {}).get("plusargs") or []; \
  names = [next(w[6:] for w in e.split() if w.startswith("+test=")) for e in entries]; \
  len(set(names)) == len(names) or sys.exit("bench runs share a test name"); \
  print(" ".join("|".join([n] + e.split()) for n, e in zip(names, entries)))' $(DESIGN_JSON))
BENCH_CASES := $(firstword $(shell $(PYTHON) -c 'import json, sys; \
  print(" ".join((json.load(open(sys.argv[1])).get("bench") or {}).get("data") or []))' $(DESIGN_JSON)))

# Runs beyond the design file's, on cases in the same folder. Sign-off takes
# at most twelve bench runs, and the design file lists twelve, so these run
# only in the targets below.
BENCH_DESIGN_RUNS := $(foreach entry,$(BENCH_ENTRIES),$(firstword $(subst |, ,$(entry))))
BENCH_MORE := $(filter-out $(BENCH_DESIGN_RUNS),gap_worst reset_cut)
BENCH_ENTRIES += $(foreach name,$(BENCH_MORE),$(name)|+test=$(name)|+cases=$(BENCH_CASES))
BENCH_RUNS := $(BENCH_DESIGN_RUNS) $(BENCH_MORE)
bench_plusargs = $(filter-out $(1),$(subst |, ,$(filter $(1)|%,$(BENCH_ENTRIES))))

# Iteration count of the build, for the cases and the loop demo
BENCH_ITERATIONS := $(or $(patsubst CFR_ITERATIONS=%,%,$(filter CFR_ITERATIONS=%,$(RTL_DEFINES))),1)

VERILATOR_DIR := $(SIM_BUILD)/verilator
FOUR_STATE_DIR := $(SIM_BUILD)/poppy
XPROP_DIR := $(SIM_BUILD)/xprop

.PHONY: bench bench-cases bench-four-state bench-loop-demo bench-loop-count-demo xprop xprop-demo sim-force
sim-force:

# One run into $(1).log, with its verdict and wall time in $(1).time. The
# verdict is the last line that the simulator did not print itself.
define bench_run
	@start=$$(date +%s%N); $(2) > $(1).log 2>&1; end=$$(date +%s%N); \
	verdict=$$(grep -v '^- ' $(1).log | tail -n 1); \
	printf '%-14s %-12s %8d ms\n' $(notdir $(1)) "$$verdict" $$(( (end - start) / 1000000 )) | tee $(1).time
endef

# Summary of the runs $(2) in $(1), by default the bench's runs, failing
# unless every one passed
define bench_summary
	@test -n "$(or $(2),$(BENCH_RUNS))" || { echo "$(DESIGN_JSON) lists no bench runs"; exit 1; }
	@cat $(addprefix $(1)/,$(addsuffix .time,$(or $(2),$(BENCH_RUNS)))) \
	  | awk '{ total += $$(NF - 1) } $$2 != "BENCH" || $$3 != "PASS" { failed++ } \
	         END { printf "%d runs, %d failed, %.1f s\n", NR, failed, total / 1000; exit failed > 0 }'
endef

# Verilator into $(1), with the options that sign-off builds the bench with
# and the extra options $(2)
define verilator_bench
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal \
	  -j $(SIM_JOBS) $(addprefix -I,$(RTL_INCLUDES)) $(addprefix -D,$(RTL_DEFINES)) $(2) \
	  --top-module $(BENCH_TOP) -Mdir $(1) -o bench $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	  > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
endef

$(VERILATOR_DIR)/bench: $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES)
	$(call verilator_bench,$(VERILATOR_DIR))

$(VERILATOR_DIR)/%.run: $(VERILATOR_DIR)/bench sim-force
	$(call bench_run,$(VERILATOR_DIR)/$*,$(VERILATOR_DIR)/bench $(call bench_plusargs,$*) +period_ns=$(PERIOD_NS))

bench: $(addprefix $(VERILATOR_DIR)/,$(addsuffix .run,$(BENCH_RUNS)))
	$(call bench_summary,$(VERILATOR_DIR))

# The bench's cases written again by the model, into the design file's folder
bench-cases:
	@test -n "$(BENCH_CASES)" || { echo "$(DESIGN_JSON) names no case folder"; exit 1; }
	$(PYTHON) model/gen_cases.py --iterations $(BENCH_ITERATIONS) --out $(BENCH_CASES) $(BENCH_RUNS)

# The workload with the loop bound lowered below its measured loop, about
# 216 cycles at one iteration and 442 at two. The target passes only when the
# first mismatch is the live loop check's.
LOOP_DEMO_DIR := $(SIM_BUILD)/loop_demo
LOOP_DEMO_LIMIT := $(if $(filter 1,$(BENCH_ITERATIONS)),200,420)

bench-loop-demo: $(VERILATOR_DIR)/bench
	@mkdir -p $(LOOP_DEMO_DIR)
	$(VERILATOR_DIR)/bench $(call bench_plusargs,workload) +period_ns=$(PERIOD_NS) +loop_limit=$(LOOP_DEMO_LIMIT) \
	  > $(LOOP_DEMO_DIR)/workload.log 2>&1 || true
	@verdict=$$(grep -v '^- ' $(LOOP_DEMO_DIR)/workload.log | tail -n 1); \
	first=$$(grep -m 1 '^MISMATCH' $(LOOP_DEMO_DIR)/workload.log); \
	echo "$$first"; \
	if [ "$$verdict" != "BENCH FAIL" ]; then \
	  echo "bench-loop-demo: the workload gave '$$verdict' with the loop bound at $(LOOP_DEMO_LIMIT) cycles"; exit 1; \
	fi; \
	case "$$first" in \
	  *"loop bound of $(LOOP_DEMO_LIMIT)"*) ;; \
	  *) echo "bench-loop-demo: the workload failed, but not first on the loop bound"; exit 1 ;; \
	esac; \
	echo "bench-loop-demo: the check failed on a loop bound of $(LOOP_DEMO_LIMIT) cycles, as it must"

# A case whose stream ends one frame before a weight change reaches the
# output, with no reset to cut the change off. The model writes it only for
# this target, which passes only when the loop's count at the end of the run
# fails.
LOOP_COUNT_DEMO_DIR := $(SIM_BUILD)/loop_count_demo

bench-loop-count-demo: $(VERILATOR_DIR)/bench
	@mkdir -p $(LOOP_COUNT_DEMO_DIR)
	$(PYTHON) model/gen_cases.py --iterations $(BENCH_ITERATIONS) --out $(LOOP_COUNT_DEMO_DIR)/cases stream_end \
	  > $(LOOP_COUNT_DEMO_DIR)/cases.log
	$(VERILATOR_DIR)/bench +test=stream_end +cases=$(LOOP_COUNT_DEMO_DIR)/cases +period_ns=$(PERIOD_NS) \
	  > $(LOOP_COUNT_DEMO_DIR)/stream_end.log 2>&1 || true
	@verdict=$$(grep -v '^- ' $(LOOP_COUNT_DEMO_DIR)/stream_end.log | tail -n 1); \
	count=$$(grep -m 1 '^MISMATCH.*weight changes were seen to take effect' $(LOOP_COUNT_DEMO_DIR)/stream_end.log); \
	grep '^LOOP' $(LOOP_COUNT_DEMO_DIR)/stream_end.log; \
	if [ "$$verdict" != "BENCH FAIL" ]; then \
	  echo "bench-loop-count-demo: stream_end gave '$$verdict'"; exit 1; \
	fi; \
	if [ -z "$$count" ]; then \
	  echo "bench-loop-count-demo: stream_end failed, but not on the count of weight changes"; exit 1; \
	fi; \
	echo "$$count"; \
	echo "bench-loop-count-demo: the count failed on a change that never reached the output, as it must"

# Poppy, in four states
$(FOUR_STATE_DIR)/%.run: $(RTL_FILES) $(BENCH_FILES) sim-force
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@mkdir -p $(FOUR_STATE_DIR)
	$(call bench_run,$(FOUR_STATE_DIR)/$*,poppy sim -nospecify $(addprefix -I,$(RTL_INCLUDES)) $(addprefix -D,$(RTL_DEFINES)) \
	  $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --cache $(FOUR_STATE_DIR)/cache \
	  $(call bench_plusargs,$*) +period_ns=$(PERIOD_NS))

bench-four-state: $(addprefix $(FOUR_STATE_DIR)/,$(addsuffix .run,$(BENCH_RUNS)))
	$(call bench_summary,$(FOUR_STATE_DIR))

# Four-state reset check. Poppy exits 1 on the check's errors.
xprop_run = poppy sim -nospecify $(addprefix -I,$(RTL_INCLUDES)) $(addprefix -D,$(RTL_DEFINES)) $(SIM_MODELS) $(1) tb/xprop_tb.sv \
  --top xprop_tb > $(2) 2>&1

xprop:
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@mkdir -p $(XPROP_DIR)
	@$(call xprop_run,$(RTL_FILES),$(XPROP_DIR)/xprop.log); status=$$?; tail -n 3 $(XPROP_DIR)/xprop.log; \
	  test $$status -eq 0 && tail -n 1 $(XPROP_DIR)/xprop.log | grep -qx 'XPROP PASS'

# The same check on a copy of the top whose out_valid is left undriven. The
# copy is renamed and wrapped, so this works whatever the top's code. The
# target passes only when the check fails.
define XPROP_BROKEN_TOP
module buyo_cfr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  input  logic [63:0] pkt_in_data,
  input  logic        pkt_in_last,
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,
  output logic [63:0] pkt_out_data,
  output logic        pkt_out_last,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);
  buyo_cfr_copy copy (.*, .out_valid());
endmodule
endef
export XPROP_BROKEN_TOP

xprop-demo:
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@mkdir -p $(XPROP_DIR)/demo
	sed -E 's/\bmodule(\s+)buyo_cfr\b/module\1buyo_cfr_copy/' $(TOP_FILE) > $(XPROP_DIR)/demo/buyo_cfr_copy.sv
	printf '%s\n' "$$XPROP_BROKEN_TOP" > $(XPROP_DIR)/demo/buyo_cfr.sv
	@if $(call xprop_run,$(filter-out $(TOP_FILE),$(RTL_FILES)) $(XPROP_DIR)/demo/buyo_cfr_copy.sv \
	      $(XPROP_DIR)/demo/buyo_cfr.sv,$(XPROP_DIR)/demo.log); then \
	  echo "xprop-demo: the check passed a top with out_valid undriven"; exit 1; \
	fi; \
	grep -m 2 -A 1 'ERROR' $(XPROP_DIR)/demo.log; \
	grep -q 'XPROP FAIL' $(XPROP_DIR)/demo.log && echo "xprop-demo: the check failed on the broken top, as it must"
