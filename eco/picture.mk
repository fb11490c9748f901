# Picture of the ECO on its routed layout: the new cells and the nets routed
# again, die-wide and zoomed on the largest groups of new cells.
#
#   make eco-picture   runs/BLOCK_routed.png and runs/BLOCK_routed_zoom*.png

ECO_PICTURE = runs/$(BLOCK)_routed

.PHONY: eco-picture
eco-picture: $(FLOW_RESULTS)/6_final.def
	rm -f $(ECO_PICTURE).png $(ECO_PICTURE)_zoom*.png
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def \
	  ECO_PLAN=$(FLOW_REPORTS)/plan.txt LAYOUT_PNG=$(abspath $(ECO_PICTURE).png) \
	  openroad -no_init -gui -threads $(SIDE_THREADS) -exit scripts/eco_picture.tcl \
	  > $(FLOW_DIR)/eco_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/eco_picture.log; exit 1; }
	grep -E "FLW-097[01]" $(FLOW_DIR)/eco_picture.log
	test -s $(ECO_PICTURE).png
