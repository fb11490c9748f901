# Layout of a functional ECO: the base block's final database, as its own
# flow rebuilds it, changed by the ECO's script. Included at the end of
# flow/flow.mk, which then has no final stage of its own, when ECO_BASE is set.
#
#   make eco-plan     the cells, sites, removed fillers and rerouted nets, before the change
#   make final        the changed database, DEF, netlist and merged GDS   build/BLOCK/flow/

ECO_NAME = $(patsubst $(ECO_BASE)_%,%,$(BLOCK))
ECO_SCRIPT = eco/$(ECO_NAME)_layout.tcl
ECO_START_RESULTS = build/$(ECO_BASE)/flow/results/asap7/buyo_cfr/base
ECO_INPUTS = $(ECO_START_RESULTS)/6_final.def $(ECO_START_RESULTS)/6_final.sdc $(ECO_SCRIPT) flow/fastroute.tcl
ECO_RUN = ECO_START=$(ECO_START_RESULTS)/6_final.odb ECO_RESULTS=$(FLOW_RESULTS) ECO_REPORTS=$(FLOW_REPORTS) \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(PNR_SCRIPT) $(ECO_SCRIPT)

.PHONY: eco-base eco-plan eco-abstract eco-paths
eco-base:
	$(MAKE) --no-print-directory BLOCK=$(ECO_BASE) final

$(FLOW_STAMPS)/eco.sha: stamps-force eco-base
	$(call content_stamp,$(ECO_INPUTS),$(ECO_RUN))

eco-plan: $(FLOW_STAMPS)/eco.sha
	mkdir -p $(FLOW_REPORTS)
	ECO_STAGE=plan $(ECO_RUN) > $(FLOW_DIR)/eco_plan.log 2>&1 || { tail -20 $(FLOW_DIR)/eco_plan.log; exit 1; }
	grep -E "^(cells|fillers|nets) " $(FLOW_REPORTS)/plan.txt

# The merged GDS comes from the changed DEF, as the base flow makes its own.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/eco.sha
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS)
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_DIR)/logs/asap7/buyo_cfr/base
	ECO_STAGE=layout $(ECO_RUN) > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }
	grep -E "ECO-00(10|11|12)" $(FLOW_DIR)/eco.log
	cp $(ECO_START_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.sdc
	$(ORFS_MAKE) do-gds
	test -f $@

$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v: $(FLOW_RESULTS)/6_final.gds
	test -f $@

# Synthesis of the patched RTL, which sign-off and the equivalence check
# compare the changed netlist with, needs the patched copy first. The base
# block's flow synthesizes its own netlist, but nothing of the ECO's runs it.
$(FLOW_STAMPS)/synth.sha: $(RTL_FILES)
equivalence: $(SYNTH_DIR)/buyo_cfr.v
# Slack at the register inputs that the ECO changed, and at the other result
# bits, whose total registers now drive the detect too: before (the base
# block) and after, each with its own sign-off's parasitics, at SS and FF
ECO_ENDPOINTS = $(foreach iteration,0 1,$(foreach register,y_i\[0\] y_q\[0\] y_sat y_i\[*\] y_q\[*\],\
  g_iter\[$(iteration)\].u_iteration.u_combiner.$(register)*/D)) u_packet.store_word\[4\]*/D
ECO_PATHS_DIR = $(FLOW_DIR)/eco_paths
.PHONY: eco-paths
eco-paths: $(FLOW_RESULTS)/6_final.gds scripts/endpoint_slack.tcl
	mkdir -p $(ECO_PATHS_DIR)
	@status=0; \
	for corner in SS FF; do \
	  for side in before after; do \
	    if [ $$side = before ]; then results=$(ECO_START_RESULTS); spef=build/$(ECO_BASE)/signoff/full/parasitics/$$corner.spef; \
	    else results=$(FLOW_RESULTS); spef=$(SIGNOFF_OUT)/full/parasitics/$$corner.spef; fi; \
	    test -f $$spef || { echo "eco-paths: no $$spef"; status=1; continue; }; \
	    PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_NETLIST=$$results/6_final.v LAYOUT_SPEF=$$spef PATHS_CORNER=$$corner \
	      ENDPOINTS='$(ECO_ENDPOINTS)' REPORT_FILE=$(ECO_PATHS_DIR)/$${side}_$$corner.txt \
	      openroad -no_init -threads $(SIDE_THREADS) -exit scripts/endpoint_slack.tcl \
	      > $(ECO_PATHS_DIR)/$${side}_$$corner.log 2>&1 || status=1; \
	    echo "== $$side"; cat $(ECO_PATHS_DIR)/$${side}_$$corner.txt || status=1; \
	  done; \
	done; test $$status -eq 0

# The abstract must be the base block's, byte for byte: the ECO keeps the
# outline, pins and obstructions.
ECO_BASE_LEF = build/$(ECO_BASE)/flow/views/$(VIEW_CELL).lef
eco-abstract: $(VIEW_DIR)/$(VIEW_CELL).lef
	$(MAKE) --no-print-directory BLOCK=$(ECO_BASE) $(ECO_BASE_LEF)
	@if cmp $(ECO_BASE_LEF) $(VIEW_DIR)/$(VIEW_CELL).lef; then \
	  echo "eco-abstract: $(VIEW_DIR)/$(VIEW_CELL).lef equals $(ECO_BASE_LEF) ($$(sha256sum < $(ECO_BASE_LEF) | cut -c1-16))"; \
	else \
	  diff $(ECO_BASE_LEF) $(VIEW_DIR)/$(VIEW_CELL).lef | head -20; echo "eco-abstract: the abstracts differ"; exit 1; \
	fi

include eco/picture.mk
