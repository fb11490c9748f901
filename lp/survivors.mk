# Register-select and limit-operand checks of buyo_cfr_i2_lp, the case
# limit_edge, and their demo. Included from lp/lp.mk after lp/windows.mk.

# The case, from the patched copy's model
LP_CASE_DIR = $(LP_DIR)/cases
LP_LIMIT_CASE = $(LP_CASE_DIR)/limit_edge/params.hex

# The design file's bench with both bound files, as in sign-off's extra
# benches, on its runs and on limit_edge
LP_OPERAND_FILE = lp/operand_checks.sv
LP_OPERAND_BENCH_FILES = $(filter-out $(LP_WINDOW_FILE) $(LP_OPERAND_FILE),$(BENCH_FILES)) \
  $(LP_WINDOW_FILE) $(LP_OPERAND_FILE)
LP_OPERAND_CHECK_DIR = $(LP_DIR)/operand_check

# Each entry is NAME:MODULE:BENCH:RUN. A copy of MODULE gets the sign-off
# mutant that the sed script LP_MUTANT_NAME makes. With BENCH "check" the
# bench has the bound files, and RUN must fail first on the check with
# LP_MUTANT_NAME_TEXT in its message. With "alone" it is the design file's
# bench, and RUN must fail on a mismatch. The script must take out one line
# and put in one, so a reworded RTL patch stops the demo.
LP_OPERAND_DIR = $(LP_DIR)/operand_demo
LP_OPERAND_DEMOS = evm2:cfr_adapter:check:workload evm2:cfr_adapter:alone:limit_edge \
  overrun:cfr_packet_if:check:backpressure

# Bit 1 of the fetched EVM2 operand stuck at 0
LP_MUTANT_evm2 = s/^(\s*fetched_evm2 <= )pick_evm2;/\1{pick_evm2[15:2], 1'b0, pick_evm2[0]};/
LP_MUTANT_evm2_TEXT = LIMIT of carrier

# The overrun select loaded when no word is accepted, and held when one is
LP_MUTANT_overrun = /^\s*select_overrun <= port_address == 16'h04D;/d; \
  /^\s*assign command_carrier = /i\  always_ff @(posedge clk) if (!gate_command) select_overrun <= port_address == 16'h04D;
LP_MUTANT_overrun_TEXT = SELECT OVERRUN

.PHONY: lp-limit-case lp-operand-check lp-operand-demo

ifeq ($(BLOCK),$(LP_BLOCK))

$(LP_LIMIT_CASE): lp/limit_case.py $(LP_STAMPS)/source.done
	$(PYTHON) lp/limit_case.py --model $(LP_SRC)/model --iterations $(BENCH_ITERATIONS) --out $(LP_CASE_DIR)

lp-limit-case: $(LP_LIMIT_CASE)

function: $(LP_LIMIT_CASE)

lp-operand-check: $(LP_STAMPS)/source.done lp-cases $(LP_LIMIT_CASE)
	@rm -f $(LP_OPERAND_CHECK_DIR)/verilator/*.time
	@$(MAKE) --no-print-directory BLOCK=$(LP_BLOCK) SIM_JOBS=$(SIM_JOBS) SIM_BUILD=$(LP_OPERAND_CHECK_DIR) \
	  BENCH_FILES="$(LP_OPERAND_BENCH_FILES)" bench
	$(call bench_run,$(LP_OPERAND_CHECK_DIR)/verilator/limit_edge,$(LP_OPERAND_CHECK_DIR)/verilator/bench \
	  +test=limit_edge +cases=$(LP_CASE_DIR) +period_ns=$(PERIOD_NS))
	$(call bench_summary,$(LP_OPERAND_CHECK_DIR)/verilator,$(BENCH_RUNS) limit_edge)
	@cat $(addprefix $(LP_OPERAND_CHECK_DIR)/verilator/,$(addsuffix .log,$(BENCH_RUNS) limit_edge)) \
	  | awk '$$2 == "SELECT" { words += $$5; runs++ } $$2 == "LIMIT" { limits += $$5 } \
	         END { printf "SELECT checked on %d register words, LIMIT on %d limits, in %d runs\n", words, limits, runs }'

lp-operand-demo: $(LP_STAMPS)/source.done lp-cases $(LP_LIMIT_CASE)
	@status=0; \
	for entry in $(LP_OPERAND_DEMOS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; module=$${rest%%:*}; rest=$${rest#*:}; bench=$${rest%%:*}; \
	  run=$${rest#*:}; folder=$(LP_OPERAND_DIR)/$$name; original=$(LP_SRC)/rtl/$$module.sv; \
	  case $$name in \
	    evm2) script="$(LP_MUTANT_evm2)"; text="$(LP_MUTANT_evm2_TEXT)" ;; \
	    overrun) script="$(LP_MUTANT_overrun)"; text="$(LP_MUTANT_overrun_TEXT)" ;; \
	  esac; \
	  mkdir -p $$folder; \
	  sed -E "$$script" $$original > $$folder/next.sv; \
	  cmp -s $$folder/next.sv $$folder/$$module.sv || cp $$folder/next.sv $$folder/$$module.sv; \
	  removed=$$(diff $$original $$folder/$$module.sv | grep -c '^<'); \
	  added=$$(diff $$original $$folder/$$module.sv | grep -c '^>'); \
	  if [ "$$removed $$added" != "1 1" ]; then \
	    echo "lp-operand-demo: $$name takes $$removed lines out of $$module and puts $$added in, not 1 and 1"; \
	    status=1; continue; \
	  fi; \
	  diff $$original $$folder/$$module.sv | sed -n -E "s/^([<>])\s*/$$name: \1 /p"; \
	  files=$$(echo "$(RTL_FILES)" | sed "s|$$original|$$folder/$$module.sv|"); \
	  if [ $$bench = check ]; then bench_files="$(LP_OPERAND_BENCH_FILES)"; else bench_files="$(BENCH_FILES)"; text=MISMATCH; fi; \
	  if [ $$run = limit_edge ]; then cases=$(LP_CASE_DIR); else cases=$(LP_CASES); fi; \
	  $(MAKE) --no-print-directory BLOCK=$(LP_BLOCK) SIM_JOBS=$(SIM_JOBS) SIM_BUILD=$$folder/$$bench \
	    RTL_FILES="$$files" BENCH_FILES="$$bench_files" $$folder/$$bench/verilator/bench > $$folder/$$bench.log 2>&1 \
	    || { tail -n 5 $$folder/$$bench.log; echo "lp-operand-demo: $$name: the bench did not build"; status=1; continue; }; \
	  log=$$folder/$$bench/verilator/$$run.log; \
	  $$folder/$$bench/verilator/bench +test=$$run +cases=$$cases +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  first=$$(grep -m 1 -E '%(Error|Fatal)|MISMATCH|BENCH' $$log); \
	  case "$$first" in \
	    *"$$text"*) echo "$$name: $$bench: $$run: $$first" ;; \
	    *) echo "lp-operand-demo: $$name: $$bench: $$run ended with '$$verdict', not first on '$$text'"; status=1 ;; \
	  esac; \
	done; \
	test $$status -eq 0 && echo "lp-operand-demo: every mutant failed its run, as it must"

else

lp-limit-case lp-operand-check lp-operand-demo:
	$(MAKE) --no-print-directory BLOCK=$(LP_BLOCK) $@

endif
