.PHONY: xcheck scan_check mux_netlist_check

# four-state reset check of the rtl, three release orders
xcheck:
	tests/xcheck/run.sh

# scan flush of a placed or routed database
SCAN_DB ?= $(BUILD)/place/$(DESIGN_NAME).odb
scan_check: $(SCAN_DB)
	tests/scan/run.sh $<

# clock mux simulation on the flat netlist of a placed or routed database
MUX_DB ?= $(BUILD)/route/$(DESIGN_NAME).odb
mux_netlist_check: $(MUX_DB)
	tests/mux/run.sh --database $<
