# Equivalence of the hand-off netlist with the RTL (eqcheck). Included by
# tools.mk.
#
# The reference is the RTL as gatesyn writes it for the check, with the design
# file's defines given as -D, as synthesis gets them. Scan is
# compared in the functional mode (scan_en held at 0), and the scan outputs,
# which the RTL ties low and the chains drive after layout, are taken off the
# reference and off a copy of the netlist. eqcheck refuses a path through a
# symbolic link (build/ is one) and inputs in its working folder, so it runs
# in the real folder with its inputs one folder below. Only exit 0 passes;
# 2 is no answer, which may hide a fault.

EQ_DIR = $(realpath $(BUILD_DIR))/eqcheck$(EQ_SUFFIX)
# The views' netlist, under the block's cell name (a functional ECO keeps its
# base block's). VIEW_DIR is set after this file is read, so its folder is
# named here. The RTL's top stays buyo_cfr.
EQ_CELL = $(VIEW_NAME)
EQ_NETLIST = $(FLOW_DIR)/views/$(EQ_CELL).v
EQ_REF_TOP = buyo_cfr
# The synthesis stages guide the check; a build with inferred clock gates
# gives its hints instead, and the check takes the gates as enables.
EQ_HINTS = $(if $(SYNTH_GATE_BITS),hints,stages)
EQ_THREADS ?= $(FLOW_THREADS)
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(EQ_LIB_DIR)/fakeram7_256x32.lib
EQ_LIST = $(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))
comma = ,

.PHONY: equivalence
equivalence: $(EQ_NETLIST) tools/eqcheck.job scripts/drop_ports.py
	test -n "$(realpath $(BUILD_DIR))"
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(EQ_REF_TOP) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQ_DIR)/ref.log; exit 1)
	$(PYTHON) scripts/drop_ports.py $(EQ_NETLIST) scan_out -o $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/$(EQ_HINTS) $(EQ_DIR)/in/$(EQ_HINTS)
	sed -e "/^#/d" -e "s|@LIBS@|$(EQ_LIST)|" -e "s|@REF_TOP@|$(EQ_REF_TOP)|" -e "s|@NETLIST_TOP@|$(EQ_CELL)|" \
	  $(if $(EQ_THREADS),-e "s/^threads: .*/threads: $(EQ_THREADS)/") \
	  $(if $(SYNTH_GATE_BITS),-e "s|^hints: .*|hints: ['in/$(EQ_HINTS)']\nclock_gates: as_enables|") \
	  tools/eqcheck.job > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -15 eqcheck.log; echo "eqcheck exit $$status"; test $$status -eq 0
