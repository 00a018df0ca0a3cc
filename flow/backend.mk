# clock tree
export MIN_CLOCK_ROUTING_LAYER = met3
export CLOCK_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CLOCK_PORT_BUFFER = sky130_fd_sc_hd__buf_16
export CLOCK_INVERTER = sky130_fd_sc_hd__clkinv_16
export CLOCK_GATE_FANOUT = 10
export CLOCK_GATE_LOAD = 0.032
export CLOCK_GATE_LEAF_LOAD = 0.05
export CLOCK_LEAF_FANOUT = 12
export CLOCK_LEAF_DRIVER = sky130_fd_sc_hd__clkbuf_8
export CLOCK_LEAF_SPAN = 80
export CLOCK_WIRE_CAP = 0.000215
export CLOCK_BRANCH_LOAD = 0.3
export CLOCK_DRIVE_LOAD = 0.25
export CLOCK_TOP_FANOUT = 8
export CLOCK_DRIVE_INVERTER = sky130_fd_sc_hd__clkinv_16
export UNGATED_BUFFER = sky130_fd_sc_hd__buf_16
export CLOCK_DELAY_CELLS = sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_2
export CLOCK_BALANCE_TOLERANCE = 0.05
export CLOCK_LEAF_MARGIN = 0.3
export CLOCK_ROOT_SLEW = 0.4
export SETUP_MARGIN = 0.1
export HOLD_MARGIN = 0.05
export SHIFT_HOLD_MARGIN = 0.1
export SCAN_SDC = $(PROJECT_DIR)/constraints/scan_shift.sdc
CLOCK_TREE_SETTINGS = FLOW_SDC PLACE_THREADS DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                      MIN_CLOCK_ROUTING_LAYER CLOCK_ROOT_BUFFER CLOCK_PORT_BUFFER CLOCK_INVERTER CLOCK_GATE_FANOUT CLOCK_GATE_LOAD CLOCK_GATE_LEAF_LOAD \
                      CLOCK_LEAF_FANOUT CLOCK_LEAF_DRIVER CLOCK_LEAF_SPAN CLOCK_WIRE_CAP CLOCK_BRANCH_LOAD \
                      CLOCK_DRIVE_LOAD CLOCK_TOP_FANOUT CLOCK_DRIVE_INVERTER UNGATED_BUFFER CLOCK_DELAY_CELLS \
                      CLOCK_BALANCE_TOLERANCE CLOCK_LEAF_MARGIN CLOCK_ROOT_SLEW REPAIR_MARGIN SETUP_MARGIN HOLD_MARGIN SHIFT_HOLD_MARGIN SCAN_SDC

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

# global route
export ROUTING_LAYER_ADJUSTMENTS = met1 0.3 met2 0.25 met3 0.15 met4 0.1
export GLOBAL_ANTENNA_ROUNDS = 5
export GLOBAL_ANTENNA_MARGIN = 30
export CONGESTION_ITERATIONS = 30
# The slew repair here reads the global route's parasitics, which the
# detailed wires exceed: trajectory_address[12], a 384 um net from an
# o21ai_4, was estimated at 0.788 ns and routed at 1.004 ns in the build of
# commit f0fc96b, 27% over, where the placement stages' margin of 20% admits
# 25% (record "Antenna repair with the clock tree held").
export ROUTE_REPAIR_MARGIN = 30
# Sign-off extracts the slow corner with the PDK's maximum RC rules and sets
# these cut resistances in ohms, and the repairs of the global route and the
# ECO stage's extraction take the same.
export SLOW_EXTRACT_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export CUT_RESISTANCE = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
GLOBAL_ROUTE_SETTINGS = FLOW_SDC PLACE_THREADS DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                        MIN_CLOCK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENTS ROUTE_REPAIR_MARGIN SETUP_MARGIN \
                        HOLD_MARGIN CONGESTION_ITERATIONS DIODE_CELL GLOBAL_ANTENNA_ROUNDS GLOBAL_ANTENNA_MARGIN \
                        SLOW_EXTRACT_RULES CUT_RESISTANCE

.PHONY: global_route
global_route: $(BUILD)/global_route/$(DESIGN_NAME).odb

$(WORK)/stamps/global_route: FORCE $(BUILD)/cts/$(DESIGN_NAME).odb
	$(call stamp,$^ $(CONSTRAINTS) flow/load.tcl flow/constraints.tcl flow/antenna.tcl flow/global_route.tcl \
	  flow/report.tcl,$(GLOBAL_ROUTE_SETTINGS))

$(BUILD)/global_route/$(DESIGN_NAME).odb: $(WORK)/stamps/global_route
	$(call stage,global_route)

# detailed route
# a fixed thread count keeps the router's results repeatable
export ROUTE_THREADS = 8
export DIODE_CELL = sky130_fd_sc_hd__diode_2
export ANTENNA_ROUNDS = 3
export ANTENNA_MARGIN = 10
export ROUTE_ITERATIONS = 20
ROUTE_SETTINGS = FLOW_SDC ROUTE_THREADS ROUTE_ITERATIONS DIODE_CELL ANTENNA_ROUNDS ANTENNA_MARGIN

.PHONY: route
route: $(BUILD)/route/$(DESIGN_NAME).odb

$(WORK)/stamps/route: FORCE $(BUILD)/global_route/$(DESIGN_NAME).odb
	$(call stamp,$^ $(CONSTRAINTS) flow/load.tcl flow/constraints.tcl flow/antenna.tcl flow/detail_route.tcl,$(ROUTE_SETTINGS))

$(BUILD)/route/$(DESIGN_NAME).odb: $(WORK)/stamps/route
	$(call stage,detail_route)

# repairs on the routed database
# The stage extracts the routed database in a session of its own, repairs
# what sign-off's limits still fail, and routes the changed nets again; a
# route that stops on a pin without access (DRT-1231) ends its session with
# status 3 and the next session routes that net anew. A database with
# nothing to repair, or a repair that does not converge, goes on unchanged
# (record "ECO stage on the routed database").
export ECO_REPAIR_MARGIN = 10
export ECO_WIRE_BUFFER = sky130_fd_sc_hd__buf_8
export ECO_SETUP_MARGIN = 0.05
export ECO_ROUTE_ITERATIONS = 20
export ECO_SESSIONS = 6
export ECO_ANTENNA_NETS = 5
ECO_SETTINGS = FLOW_SDC ROUTE_THREADS DONT_USE_CELLS HOLD_MARGIN DIODE_CELL ANTENNA_ROUNDS ANTENNA_MARGIN \
               MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER SLOW_EXTRACT_RULES CUT_RESISTANCE ECO_REPAIR_MARGIN ECO_WIRE_BUFFER ECO_SETUP_MARGIN \
               ECO_ROUTE_ITERATIONS ECO_SESSIONS ECO_ANTENNA_NETS

.PHONY: eco
eco: $(BUILD)/eco/$(DESIGN_NAME).odb

$(WORK)/stamps/eco: FORCE $(BUILD)/route/$(DESIGN_NAME).odb
	$(call stamp,$^ $(CONSTRAINTS) flow/load.tcl flow/constraints.tcl flow/extract.tcl flow/eco.tcl,$(ECO_SETTINGS))

$(BUILD)/eco/$(DESIGN_NAME).odb: $(WORK)/stamps/eco
	@mkdir -p $(@D) $(WORK)/logs
	rm -f $(@D)/restart_nets.txt $(@D)/eco.rpt $@
	EXTRACT_DB=$(BUILD)/route/$(DESIGN_NAME).odb EXTRACT_SPEF=$(BUILD)/eco/route.spef EXTRACT_RULES=$(SLOW_EXTRACT_RULES) \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(WORK)/logs/eco_extract.log
	@: > $(WORK)/logs/eco.log; \
	for session in $$(seq 1 $(ECO_SESSIONS)); do \
	  status=0; \
	  ECO_SESSION=$$session $(TIME) $(OPENROAD) flow/eco.tcl 2>&1 | tee -a $(WORK)/logs/eco.log || status=$$?; \
	  if [ $$status -ne 3 ]; then exit $$status; fi; \
	done; \
	echo "eco: the route stopped in all $(ECO_SESSIONS) sessions"; exit 1
	test -f $@ && test -f $(@D)/eco.rpt
	@# a database handed on is a copy with the routed database's date
	touch $@

# finishing
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
FINISH_SETTINGS = FLOW_SDC FILL_CELLS
FINAL = $(BUILD)/final/$(DESIGN_NAME)
GDS_FILES = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

.PHONY: final
final: $(FINAL).gds

$(WORK)/stamps/finish: FORCE $(BUILD)/eco/$(DESIGN_NAME).odb
	$(call stamp,$^ $(CONSTRAINTS) flow/load.tcl flow/constraints.tcl flow/finish.tcl flow/report.tcl,$(FINISH_SETTINGS))

$(FINAL).odb: $(WORK)/stamps/finish
	$(call stage,finish)

# KLayout looks for the LEFs of its technology file relative to the DEF, so
# the copy is written beside the DEF. Density fill comes out of the DEF as
# met1.FILL to met5.FILL, which the platform's map leaves out, and sky130
# takes it on datatype 28 of each metal's mask layer.
$(BUILD)/final/klayout.lyt: $(PLATFORM_DIR)/$(PLATFORM).lyt $(SRAM_LEFS) flow/backend.mk
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@.new \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(abspath $(SRAM_LEFS)) --reference-dir $(@D)
	sed "s|layer_map('|layer_map('met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';'|" \
	  $@.new > $@
	rm $@.new

# the via count holds the stream to the DEF, because a via whose LEF is not
# found is dropped with only a warning
$(FINAL).gds: $(FINAL).odb $(BUILD)/final/klayout.lyt flow/stream_vias.py
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FINAL).def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file= -rd out_file=$(FINAL)_stream.gds -rd tech_file=$(BUILD)/final/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(WORK)/logs/stream.log
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd def_file=$(FINAL).def -rd gds=$(FINAL)_stream.gds -rd tech_lef=$(TECH_LEF) \
	  -r flow/stream_vias.py 2>&1 | tee -a $(WORK)/logs/stream.log
	mv $(FINAL)_stream.gds $@

.PHONY: clean_backend
clean_backend:
	rm -rf $(addprefix $(BUILD)/,cts global_route route eco final) \
	  $(addprefix $(WORK)/stamps/,clock_tree global_route route eco finish)
