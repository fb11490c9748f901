# Gate-window check of buyo_cfr_i2_lp and its demo. Included from lp/lp.mk.

# The design file's bench with lp/gate_windows.sv added, in a build folder of
# its own. The sums of the GATE lines over the runs follow the bench summary.
LP_WINDOW_FILE = lp/gate_windows.sv
LP_WINDOW_BENCH_FILES = $(filter-out $(LP_WINDOW_FILE),$(BENCH_FILES)) $(LP_WINDOW_FILE)
LP_WINDOW_CHECK_DIR = $(LP_DIR)/window_check

# The bench on a copy of the lp RTL with one gate's enable tied to 1, for
# each gate in turn, where the enable's assign may span lines. Every copy
# must fail a run on that gate's window. The changed lines are counted, so a
# reworded RTL patch stops the demo rather than passing it. A gate that the
# lp patches declare but this list lacks stops it too, since
# lp/gate_windows.sv would not check it.
LP_WINDOW_DIR = $(LP_DIR)/window_demo
LP_WINDOW_GATES = pipeline:cfr_builder update:cfr_adapter collect:cfr_adapter event:cfr_adapter \
  command:cfr_packet_if counters:cfr_packet_if queue:cfr_packet_if request:cfr_pulse_store
LP_WINDOW_RUNS = workload reset_mid

.PHONY: lp-window-check lp-window-demo

ifeq ($(BLOCK),$(LP_BLOCK))

lp-window-check: $(LP_STAMPS)/source.done lp-cases
	@rm -f $(LP_WINDOW_CHECK_DIR)/verilator/*.time
	@$(MAKE) --no-print-directory BLOCK=$(LP_BLOCK) SIM_JOBS=$(SIM_JOBS) SIM_BUILD=$(LP_WINDOW_CHECK_DIR) \
	  BENCH_FILES="$(LP_WINDOW_BENCH_FILES)" bench
	@cat $(addprefix $(LP_WINDOW_CHECK_DIR)/verilator/,$(addsuffix .log,$(BENCH_RUNS))) \
	  | awk '$$2 == "GATE" { if (!($$3 in runs)) order[++gates] = $$3; runs[$$3]++; open[$$3] += $$5; \
	         allowed[$$3] += $$7; cycles[$$3] += $$NF } \
	         END { for (g = 1; g <= gates; g++) printf "GATE %s open %d of %d allowed cycles in %d, %d runs\n", \
	               order[g], open[order[g]], allowed[order[g]], cycles[order[g]], runs[order[g]] }'

lp-window-demo: $(LP_STAMPS)/source.done lp-cases
	@declared=$$(sed -n -E 's/^\+\s*logic\s+(gate_\w+);.*/\1/p' $(sort $(wildcard lp/lp_*.patch)) | sort -u); \
	listed=$$(for entry in $(LP_WINDOW_GATES); do echo gate_$${entry%%:*}; done | sort -u); \
	test "$$declared" = "$$listed" || { \
	  echo "lp-window-demo: the lp patches declare" $$declared; echo "lp-window-demo: the demo ties" $$listed; exit 1; }
	@status=0; \
	for entry in $(LP_WINDOW_GATES); do \
	  gate=gate_$${entry%%:*}; module=$${entry##*:}; folder=$(LP_WINDOW_DIR)/$$gate; \
	  original=$(LP_SRC)/rtl/$$module.sv; \
	  mkdir -p $$folder; \
	  sed -E "/^\s*assign $$gate = /{ :join; /;/! { N; b join }; s/^(\s*assign $$gate = )[^;]*;/\11'b1;/ }" \
	    $$original > $$folder/next.sv; \
	  cmp -s $$folder/next.sv $$folder/$$module.sv || cp $$folder/next.sv $$folder/$$module.sv; \
	  changed=$$(diff $$original $$folder/$$module.sv | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then \
	    echo "lp-window-demo: $$gate changes $$changed lines of $$module, not 1"; status=1; continue; \
	  fi; \
	  diff $$original $$folder/$$module.sv | sed -n -E "s/^([<>])\s*/$$gate: \1 /p"; \
	  files=$$(echo "$(RTL_FILES)" | sed "s|$$original|$$folder/$$module.sv|"); \
	  runs=$$(for run in $(LP_WINDOW_RUNS); do printf '%s ' $$folder/bench/verilator/$$run.run; done); \
	  $(MAKE) --no-print-directory BLOCK=$(LP_BLOCK) SIM_JOBS=$(SIM_JOBS) SIM_BUILD=$$folder/bench \
	    RTL_FILES="$$files" BENCH_FILES="$(LP_WINDOW_BENCH_FILES)" $$runs > $$folder/bench.log 2>&1 \
	    || { tail -n 5 $$folder/bench.log; echo "lp-window-demo: $$gate: the bench did not build"; status=1; continue; }; \
	  for run in $(LP_WINDOW_RUNS); do \
	    log=$$folder/bench/verilator/$$run.log; \
	    verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	    first=$$(grep -m 1 -E '%(Error|Fatal)|MISMATCH|BENCH' $$log); \
	    case "$$first" in \
	      *"GATE cfr_"*".$$gate open outside its window"*) echo "$$gate: $$run: $$first" ;; \
	      *) echo "lp-window-demo: $$gate: $$run ended with '$$verdict', not first on the gate's window"; status=1 ;; \
	    esac; \
	  done; \
	done; \
	test $$status -eq 0 && echo "lp-window-demo: the check failed on every gate tied open, as it must"

else

lp-window-check lp-window-demo:
	$(MAKE) --no-print-directory BLOCK=$(LP_BLOCK) $@

endif
