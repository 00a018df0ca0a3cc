PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# design
export DESIGN_NAME = retime_engine
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export FLOW_SDC = $(PROJECT_DIR)/constraints/fast_retry.sdc
export SDC_FILE = $(FLOW_SDC)

# platform
export PLATFORM = sky130hd
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# macros, from the run-time copies that flow/platform.mk makes
MACRO_VIEWS = $(PROJECT_DIR)/build/platform
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_8x1024_8.lef \
                         $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib \
                         $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# corners
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
# the platform sets LIB_FILES to the typical corner after this file, so an
# override keeps the mapping at the slow corner
override export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12000
# register clock gates: the plan's FIFO entries, splice buffer and register
# shadows, and every other set of registers with a shared enable
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export CLOCK_GATE_CELL = sky130_fd_sc_hd__dlclkp_4
export CLOCK_GATE_MIN_FLOPS = 8

# floorplan
export PLACE_SITE = unithd
export CORE_UTILIZATION = 45
export CORE_ASPECT_RATIO = 1.5
# about 1.5:1; below 1.5 where the east column's macros set the height
export ASPECT_RATIO_MIN = 1.45
export ASPECT_RATIO_MAX = 1.6
export CORE_MARGIN = 10
export CHANNEL_MIN = 40
export CHANNEL_WIDE = 60
export MACRO_HALO = 10
export CHANNEL_MOUTH = 30
# percent of a channel's sites beyond its mouth that the placer may fill
export CHANNEL_DENSITY = 50
# depth (um) beyond the halo and percent of sites of the strips in front of
# the macros' data pins that face the band
export PIN_FACE_DEPTH = 20
export PIN_FACE_DENSITY = 50
export TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE = 14
export PIN_LAYER_HORIZONTAL = met3
export PIN_LAYER_VERTICAL = met2

# power grid
export SUPPLY_STRAP_WIDTH = 1.6
export SUPPLY_STRAP_PITCH = 27.2

# placement
# a fixed thread count keeps the placer's results repeatable
export PLACE_THREADS = 8
export PLACE_DENSITY = 0.60
export REPAIR_MARGIN = 20

# routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
