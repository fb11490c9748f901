# Functional ECO 1 on the derivative: its layout is buyo_cfr_i2's routed
# database with the ECO's cells (eco/), so it has the derivative's outline
# and settings. Only the GDS merge runs on it here.
include $(FLOW_SCRIPTS)/buyo_cfr_i2.mk
