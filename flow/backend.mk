# clock tree
export MIN_CLOCK_ROUTING_LAYER = met3
export CLOCK_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CLOCK_BUFFERS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CLOCK_CLUSTER_SIZE = 20
export CLOCK_CLUSTER_DIAMETER = 60
export UNGATED_BUFFER = sky130_fd_sc_hd__buf_16
export CLOCK_DELAY_CELLS = sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_2
export CLOCK_BALANCE_TOLERANCE = 0.05
export SETUP_MARGIN = 0.1
export HOLD_MARGIN = 0.05
export SCAN_SDC = $(PROJECT_DIR)/constraints/scan_shift.sdc
CLOCK_TREE_SETTINGS = FLOW_SDC PLACE_THREADS DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                      MIN_CLOCK_ROUTING_LAYER CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_CLUSTER_SIZE \
                      CLOCK_CLUSTER_DIAMETER UNGATED_BUFFER CLOCK_DELAY_CELLS CLOCK_BALANCE_TOLERANCE \
                      SETUP_MARGIN HOLD_MARGIN SCAN_SDC

.PHONY: clock_tree
clock_tree: $(BUILD)/cts/$(DESIGN_NAME).odb

$(WORK)/stamps/clock_tree: FORCE $(BUILD)/place/$(DESIGN_NAME).odb
	$(call stamp,$^ $(CONSTRAINTS) flow/load.tcl flow/constraints.tcl flow/clock_tree.tcl \
	  flow/clock_delay.tcl flow/scan_balance.tcl flow/report.tcl,$(CLOCK_TREE_SETTINGS))

# the tree is balanced in operation, then the scan branches in shift, each
# in a session of its own because a session reads one mode's SDC
$(BUILD)/cts/$(DESIGN_NAME).odb: $(WORK)/stamps/clock_tree
	$(call stage,clock_tree)
	$(call stage,scan_balance)

CLOCK_REPORT_DB ?= $(BUILD)/cts/$(DESIGN_NAME).odb
CLOCK_REPORT_CORNER ?= slow
.PHONY: clock_report
clock_report: $(CLOCK_REPORT_DB)
	@failed=0; for mode in fast_retry background_retry scan_shift; do \
	  CLOCK_REPORT_DB=$< MODE=$$mode CORNERS=$(CLOCK_REPORT_CORNER) $(OPENROAD) scripts/clock_report.tcl || failed=1; \
	done; exit $$failed
