# Top-level read of the hand-off views: the block as a macro in a small die,
# with a register stage for each neighbour beside the edge that carries its
# pins, timed against the block's model at SS and FF in both modes, and each
# hand-off file read on the model alone.
#
#   make top-read        both reads at SS and FF          build/top_read/
#   make top-read-demo   the read fails on a model whose out_valid is 500 ps slower
#
# The views are not prerequisites: a missing one fails the read, and nothing
# here rebuilds them.

TOP_VIEW ?= $(or $(VIEW_CELL),$(BLOCK))
TOP_VIEW_DIR = $(FLOW_DIR)/views
TOP_READ_DIR = $(BUILD_DIR)/top_read
TOP_CORNERS = slow fast
TOP_KINDS = neighbours through

top_wrapper = $(PYTHON) scripts/top_wrapper.py --view $(TOP_VIEW) --views $(TOP_VIEW_DIR) --out $(1)

# One session: kind, corner, wrapper folder, Liberty model (empty for the
# view's own), log
top_read = PLATFORM_DIR=$(PLATFORM_DIR) TOP_VIEW=$(TOP_VIEW) TOP_VIEW_DIR=$(TOP_VIEW_DIR) TOP_KIND=$(1) \
  TOP_CORNER=$(2) TOP_DIR=$(3) TOP_LIBERTY=$(4) $(PNR_SCRIPT) scripts/top_read.tcl > $(5) 2>&1

# The table of a session, or its failure when it ended before one
top_table = if grep -q -E "^(Top-level read|Hand-off constraints) " $(1); then \
    sed -n -E '/^(Top-level read|Hand-off constraints) /,$$p' $(1); \
  else grep "^TOP-READ" $(1) || tail -5 $(1); fi

.PHONY: top-read top-read-demo
top-read:
	$(call top_wrapper,$(TOP_READ_DIR))
	@status=0; \
	for corner in $(TOP_CORNERS); do \
	  for kind in $(TOP_KINDS); do \
	    log=$(TOP_READ_DIR)/$${kind}_$$corner.log; \
	    $(call top_read,$$kind,$$corner,$(TOP_READ_DIR),,$$log) || status=1; \
	    grep -q "^TOP-READ PASS" $$log || status=1; \
	    $(call top_table,$$log); \
	  done; \
	done; \
	test $$status -eq 0

# The read at SS with out_valid's arcs 500 ps slower in the block's model;
# passes only when the read fails on out_* in the functional mode alone.
TOP_DEMO_DIR = $(TOP_READ_DIR)/demo
TOP_DEMO_LIB = $(TOP_DEMO_DIR)/$(TOP_VIEW)_slow_late_out_valid.lib
top-read-demo:
	$(call top_wrapper,$(TOP_DEMO_DIR))
	$(PYTHON) scripts/slow_arc.py $(TOP_VIEW_DIR)/$(TOP_VIEW)_slow.lib out_valid 500 $(TOP_DEMO_LIB)
	@log=$(TOP_DEMO_DIR)/neighbours_slow.log; \
	if $(call top_read,neighbours,slow,$(TOP_DEMO_DIR),$(TOP_DEMO_LIB),$$log); then \
	  $(call top_table,$$log); echo "top-read-demo: the read passed a model whose out_valid is 500 ps slower"; exit 1; \
	fi; \
	$(call top_table,$$log); \
	grep -q -E "^func +out_\* .* missed$$" $$log \
	  || { echo "top-read-demo: the read failed, but not on out_*"; exit 1; }; \
	test $$(grep -c -E " missed$$" $$log) -eq 1 \
	  || { echo "top-read-demo: other port groups missed too"; exit 1; }; \
	echo "top-read-demo: the read failed on the slow out_valid, as it must"
