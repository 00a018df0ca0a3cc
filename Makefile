SHELL = bash
.SHELLFLAGS = -o pipefail -c

include flow/config.mk
include flow/platform.mk

BUILD ?= build/$(DESIGN_NAME)
export BUILD_DIR = $(abspath $(BUILD))
OPENROAD = openroad -no_init -exit -threads $(PLACE_THREADS)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
       WORK_HOME=$(BUILD_DIR)/orfs
ORFS_RESULTS = $(BUILD)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base

SYNTH_SETTINGS = DESIGN_NAME VERILOG_FILES LIB_FILES SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL \
                 ABC_AREA ADDER_MAP_FILE SYNTH_ARGS ABC_CLOCK_PERIOD_IN_PS
FLOORPLAN_SETTINGS = CORNERS SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS CORE_UTILIZATION \
                     CHANNEL_MIN CHANNEL_WIDE NOTCH_WIDTH CORE_MARGIN MACRO_HALO \
                     PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
GRID_SETTINGS = SUPPLY_STRAP_WIDTH SUPPLY_STRAP_PITCH
PLACE_SETTINGS = FLOW_SDC TIMING_CORNER PLACE_THREADS PLACE_DENSITY MIN_ROUTING_LAYER \
                 MAX_ROUTING_LAYER MAX_TRANSITION_REPAIR_MARGIN
CONSTRAINTS = $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan grid global_place place check_floorplan clean FORCE
all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
grid: $(BUILD)/grid.odb
global_place: $(BUILD)/global_placed.odb
place: $(BUILD)/placed.odb

# a stage reruns only when the hash of its inputs changes, whatever their dates
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$(1)); $(foreach setting,$(2),echo '$(setting)=$($(setting))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/synth: FORCE $(SRAM_LIBS)
	$(call stamp,$(VERILOG_FILES) $(SRAM_LIBS),$(SYNTH_SETTINGS))

$(BUILD)/synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs
	$(ORFS) do-yosys-canonicalize do-yosys
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt $(BUILD)/logs/synth_stat.txt

$(BUILD)/stamps/floorplan: FORCE $(BUILD)/synth.v $(SRAM_LEFS)
	$(call stamp,$^ flow/load.tcl flow/floorplan.tcl flow/scan_replace.tcl,$(FLOORPLAN_SETTINGS))

$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log

$(BUILD)/stamps/grid: FORCE $(BUILD)/floorplan.odb
	$(call stamp,$^ flow/load.tcl flow/power_grid.tcl,$(GRID_SETTINGS))

$(BUILD)/grid.odb: $(BUILD)/stamps/grid
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/power_grid.tcl 2>&1 | tee $(BUILD)/logs/power_grid.log

$(BUILD)/stamps/global_place: FORCE $(BUILD)/grid.odb
	$(call stamp,$^ $(CONSTRAINTS) flow/load.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/report.tcl,$(PLACE_SETTINGS))

$(BUILD)/global_placed.odb: $(BUILD)/stamps/global_place
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/global_place.log

$(BUILD)/stamps/detail_place: FORCE $(BUILD)/global_placed.odb
	$(call stamp,$^ $(CONSTRAINTS) flow/load.tcl flow/detail_place.tcl flow/report.tcl,$(PLACE_SETTINGS))

$(BUILD)/placed.odb: $(BUILD)/stamps/detail_place
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/logs/detail_place.log

check_floorplan: $(BUILD)/placed.odb
	PLACED_DB=$(BUILD)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)
