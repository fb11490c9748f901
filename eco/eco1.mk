# Functional ECO 1 on buyo_cfr_i2: the patched copy, its cases, bench and demos

# Copy of rtl/, model/ and tb/ with eco/eco1_*.patch applied in sorted order,
# which designs/buyo_cfr_i2_eco1.json names. This file is included after
# tools/sim.mk, whose bench targets it extends for BLOCK=buyo_cfr_i2_eco1.
ECO1_BLOCK = buyo_cfr_i2_eco1
ECO1_DIR = build/$(ECO1_BLOCK)
ECO1_SRC = $(ECO1_DIR)/src
ECO1_STAMPS = $(ECO1_DIR)/patch
ECO1_CASES = $(ECO1_SRC)/tests/cases_i2
ECO1_FROZEN_CASES = tests/cases_i2
ECO1_PATCHES = $(sort $(wildcard eco/eco1_*.patch))
ECO1_SOURCES = $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.sv))
ECO1_COPIES = $(addprefix $(ECO1_SRC)/,$(ECO1_SOURCES))
ECO1_GENERATOR = $(addprefix $(ECO1_SRC)/,model/cfr_model.py model/gen_cases.py rtl/cfr_pkg.sv)
ECO1_ITERATIONS = 2
ECO1_SIM_JOBS = 4

.PHONY: eco1-force eco1-source eco1-cases eco1-cases-diff eco1-model-test eco1-mutant-demo
eco1-force:

ifeq ($(BLOCK),$(ECO1_BLOCK))

# Content of the sources and patches, rewritten only when it changes
$(ECO1_STAMPS)/inputs.sha: eco1-force
	@mkdir -p $(@D)
	@(echo "$(ECO1_SOURCES) $(ECO1_PATCHES)"; cat $(ECO1_SOURCES) $(ECO1_PATCHES) eco/eco1.mk) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(ECO1_BLOCK): sources or patches changed"; fi

# The copy is patched beside the old one and synchronized by content, so a
# file that the change leaves as it was keeps its date and nothing built
# from it is built again. A patch must apply exactly, with no fuzz.
$(ECO1_STAMPS)/source.done: $(ECO1_STAMPS)/inputs.sha
	@rm -rf $(ECO1_STAMPS)/next
	@mkdir -p $(ECO1_STAMPS)/next $(ECO1_SRC)
	@tar -cf - $(ECO1_SOURCES) | tar -xf - -C $(ECO1_STAMPS)/next
	@for patch in $(ECO1_PATCHES); do \
	  echo "$(ECO1_SRC): patch -p1 < $$patch"; \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO1_STAMPS)/next < $$patch || exit 1; \
	done
	@rsync -rci --delete --exclude=/tests/ --exclude=__pycache__ $(ECO1_STAMPS)/next/ $(ECO1_SRC)/ \
	  | sed -n 's/^[>*][^ ]* /$(subst /,\/,$(ECO1_SRC)): wrote /p'
	@rm -rf $(ECO1_STAMPS)/next
	@touch $@

$(ECO1_COPIES): $(ECO1_STAMPS)/source.done ;

# The patched copy
eco1-source: $(ECO1_STAMPS)/source.done

# The cases are written again when the generator, or the folder's content,
# differs from the last time they were written, so cases that another target
# wrote over are replaced.
$(ECO1_STAMPS)/cases.sha: $(ECO1_STAMPS)/source.done eco1-force
	@generator=$$(cat $(ECO1_GENERATOR) | sha256sum | cut -c1-64); \
	cases=$$(cd $(ECO1_CASES) 2>/dev/null && find . -type f | sort | xargs sha256sum | sha256sum | cut -c1-64); \
	test "$$generator $$cases" = "$$(cat $@ 2>/dev/null)" && exit 0; \
	echo "$(ECO1_CASES): written by the patched model"; \
	rm -rf $(ECO1_CASES).next; \
	$(PYTHON) $(ECO1_SRC)/model/gen_cases.py --iterations $(ECO1_ITERATIONS) --out $(ECO1_CASES).next \
	  > $(ECO1_STAMPS)/cases.log 2>&1; status=$$?; \
	cat $(ECO1_STAMPS)/cases.log; \
	test $$status -eq 0 || { echo "$(ECO1_BLOCK): the generator's checks failed"; exit 1; }; \
	rm -rf $(ECO1_CASES); mv $(ECO1_CASES).next $(ECO1_CASES); \
	cases=$$(cd $(ECO1_CASES) && find . -type f | sort | xargs sha256sum | sha256sum | cut -c1-64); \
	echo "$$generator $$cases" > $@

# Its cases, checked by the generator, and a summary of what they changed
# against the frozen tests/cases_i2
eco1-cases: $(ECO1_STAMPS)/cases.sha

eco1-cases-diff: $(ECO1_STAMPS)/cases.sha
	@$(PYTHON) $(ECO1_SRC)/model/gen_cases.py --compare $(ECO1_FROZEN_CASES) --out $(ECO1_CASES)

# The patched model's own tests
eco1-model-test: $(ECO1_STAMPS)/source.done
	cd $(ECO1_SRC) && $(PYTHON) model/test_model.py

# The bench of the copy, on the copy's cases, with at most four threads
# beside the layout runs unless SIM_JOBS is given
BENCH_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
TOP_FILE := $(ECO1_SRC)/rtl/buyo_cfr.sv
ifeq ($(origin SIM_JOBS),file)
SIM_JOBS = $(ECO1_SIM_JOBS)
endif

$(VERILATOR_DIR)/bench: $(BENCH_FILES)
$(addprefix $(VERILATOR_DIR)/,$(addsuffix .run,$(BENCH_RUNS))) bench-loop-demo: $(ECO1_STAMPS)/cases.sha
$(addprefix $(FOUR_STATE_DIR)/,$(addsuffix .run,$(BENCH_RUNS))): $(BENCH_FILES) $(ECO1_STAMPS)/cases.sha
xprop xprop-demo $(FLOW_STAMPS)/synth.sha equivalence: $(ECO1_STAMPS)/source.done
function: $(ECO1_STAMPS)/cases.sha

# The bench on the patched RTL with one part of the change taken out again:
# the flag's term for a result of -32768, or the clip of that result to
# -32767. Each must fail some run. The lines that each takes out are counted,
# so a reworded RTL patch stops the demo rather than passing it.
ECO1_MUTANT_DIR = $(ECO1_DIR)/mutants
ECO1_COMBINER = $(ECO1_SRC)/rtl/cfr_combiner.sv
ECO1_MUTANT_FILES = $(patsubst $(ECO1_COMBINER),$(ECO1_MUTANT_DIR)/@mutant@/cfr_combiner.sv,$(RTL_FILES))

ECO1_FLAG_MUTANT = s/^(\s*y_sat <= clipped != .0)\s*\|\|[^;]*;/\1;/
ECO1_CLIP_MUTANT = s/^(\s*y_[iq] <= )symmetric(\[[01]\]);/\1limited\2;/

eco1-mutant-demo: $(ECO1_STAMPS)/cases.sha $(ECO1_COMBINER)
	@mkdir -p $(ECO1_MUTANT_DIR)/flag $(ECO1_MUTANT_DIR)/clip
	@sed -E '$(ECO1_FLAG_MUTANT)' $(ECO1_COMBINER) > $(ECO1_MUTANT_DIR)/flag/next.sv
	@sed -E '$(ECO1_CLIP_MUTANT)' $(ECO1_COMBINER) > $(ECO1_MUTANT_DIR)/clip/next.sv
	@for mutant in flag clip; do \
	  cmp -s $(ECO1_MUTANT_DIR)/$$mutant/next.sv $(ECO1_MUTANT_DIR)/$$mutant/cfr_combiner.sv \
	    || cp $(ECO1_MUTANT_DIR)/$$mutant/next.sv $(ECO1_MUTANT_DIR)/$$mutant/cfr_combiner.sv; \
	done
	@status=0; \
	for entry in flag:1 clip:2; do \
	  mutant=$${entry%%:*}; lines=$${entry##*:}; folder=$(ECO1_MUTANT_DIR)/$$mutant; \
	  changed=$$(diff $(ECO1_COMBINER) $$folder/cfr_combiner.sv | grep -c '^>'); \
	  if [ "$$changed" != "$$lines" ]; then \
	    echo "eco1-mutant-demo: $$mutant changes $$changed lines of the combiner, not $$lines"; status=1; continue; \
	  fi; \
	  diff $(ECO1_COMBINER) $$folder/cfr_combiner.sv | sed -n "s/^[<>]/$$mutant: &/p"; \
	  rm -f $$folder/bench/verilator/*.time; \
	  files=$$(echo "$(ECO1_MUTANT_FILES)" | sed "s/@mutant@/$$mutant/"); \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory BLOCK=$(ECO1_BLOCK) SIM_JOBS=$(SIM_JOBS) SIM_BUILD=$$folder/bench \
	    RTL_FILES="$$files" bench > $$folder/bench.log 2>&1; \
	  echo "$$mutant: $$(grep -E '^[0-9]+ runs,' $$folder/bench.log) ($$(( $$(date +%s) - start )) s in all)"; \
	  failed=$$(grep -l 'BENCH FAIL' $$folder/bench/verilator/*.time 2>/dev/null); \
	  if [ -z "$$failed" ]; then \
	    echo "eco1-mutant-demo: $$mutant: no run failed"; status=1; continue; \
	  fi; \
	  for time in $$failed; do \
	    run=$$(basename $$time .time); \
	    echo "$$mutant: $$run failed: $$(grep -m 1 -E '^(MISMATCH|CASE ERROR)' $$folder/bench/verilator/$$run.log)"; \
	  done; \
	done; \
	test $$status -eq 0 && echo "eco1-mutant-demo: the bench failed on both mutants, as it must"

else

eco1-source eco1-cases eco1-cases-diff eco1-model-test eco1-mutant-demo:
	$(MAKE) --no-print-directory BLOCK=$(ECO1_BLOCK) $@

endif
