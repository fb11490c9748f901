# Scan shift of the final netlist in Icarus, and the same run on a copy with
# one chain cut, which must fail.
#
#   make scan-sim        every chain returns its pattern after exactly its length
#   make scan-sim-demo   the check fails on a netlist with chain 5 cut

SCAN_DIR = $(BUILD_DIR)/scan
SCAN_NETLIST = $(FLOW_RESULTS)/6_final.v
SCAN_MODELS = $(SCAN_DIR)/cells.v
SCAN_KIT_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v)
SCAN_CUT_CHAIN = 5
SCAN_CUT_POSITION = 500

.PHONY: scan-sim scan-sim-demo

# Zero-delay models of every threshold, from the kit's RVT models
$(SCAN_MODELS): scripts/scan_models.py $(SCAN_KIT_MODELS)
	mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_models.py $(SCAN_KIT_MODELS) -o $@

scan-sim: $(FLOW_RESULTS)/6_final.gds $(SCAN_MODELS)
	scripts/scan_sim.sh $(SCAN_NETLIST) $(SCAN_DIR)/final $(SCAN_MODELS)

# The cut is made from the chain order of the final netlist: one flop in
# the middle of a chain takes its scan input from a constant.
scan-sim-demo: $(FLOW_RESULTS)/6_final.gds $(SCAN_MODELS)
	mkdir -p $(SCAN_DIR)/demo
	$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) --order $(SCAN_DIR)/demo/final_order.txt > /dev/null
	$(PYTHON) scripts/scan_cut.py $(SCAN_NETLIST) $(SCAN_DIR)/demo/final_order.txt $(SCAN_DIR)/demo/cut.v \
	  --chain $(SCAN_CUT_CHAIN) --position $(SCAN_CUT_POSITION)
	@if scripts/scan_sim.sh $(SCAN_DIR)/demo/cut.v $(SCAN_DIR)/demo $(SCAN_MODELS); then \
	  echo "scan-sim-demo: the check passed a netlist with chain $(SCAN_CUT_CHAIN) cut"; exit 1; \
	fi; \
	grep -Eq '^chain +$(SCAN_CUT_CHAIN): .*FAIL$$' $(SCAN_DIR)/demo/shift.log \
	  && test $$(grep -Ec '^chain +[0-9]+: .*pass$$' $(SCAN_DIR)/demo/shift.log) -eq 15 \
	  || { echo "scan-sim-demo: the check failed, but not on chain $(SCAN_CUT_CHAIN) alone"; exit 1; }; \
	echo "scan-sim-demo: the check failed on the cut chain, as it must"
