.PHONY: xcheck reset_check scan_check mux_netlist_check mux_engine_check

# four-state reset check of the rtl, three release orders
xcheck:
	tests/xcheck/run.sh

# the bench's reset tests, with the checks that look inside the design.
# RESET_ARGS="--broken NAME" runs them on an older copy and must fail: previous
# (stream resets that assert at once, no status resend), unordered (stream
# buffer sides released out of order) or cleared (configuration cleared under
# the core's copy).
reset_check:
	tests/resets/run.sh $(RESET_ARGS)

# scan flush of a placed or routed database
SCAN_DB ?= $(BUILD)/place/$(DESIGN_NAME).odb
scan_check: $(SCAN_DB)
	tests/scan/run.sh $<

# clock mux simulation on the flat netlist of an extracted database, with
# delays at the slow and fast corners
MUX_DB ?= $(BUILD)/final/$(DESIGN_NAME).odb
MUX_SPEF ?= $(MUX_DB:.odb=.spef)
mux_netlist_check: $(MUX_DB)
	tests/mux/run.sh $(MUX_ARGS) --database $< --spef $(MUX_SPEF)

# the same switchovers and stream on the engine rtl; MUX_ARGS=--broken runs
# either check on the mux without its token, which must fail
mux_engine_check:
	tests/mux/run.sh $(MUX_ARGS) --engine
