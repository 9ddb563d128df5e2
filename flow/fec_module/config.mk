export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LEVEL_DIR := $(PROJECT_DIR)/flow/fec_module

export PLATFORM = asap7
export DESIGN_NAME = fec_module
export DESIGN_NICKNAME = fec_module

# sources
RTL_DIR ?= $(PROJECT_DIR)/rtl
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTL_DIR)/fec_module.sv \
	$(filter-out $(RTL_DIR)/fec_module.sv,$(sort $(wildcard $(RTL_DIR)/fec_*.sv))) \
	$(RTL_DIR)/sync_bit.sv \
	$(RTL_DIR)/reset_sync.sv \
	$(RTL_DIR)/hb_reset_pipe.sv \
	$(PROJECT_DIR)/flow/synth/clock_gate_icg.v
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/fec_module_func.sdc
export FLOW_SDC = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# libraries
# SLVT is left out: with it, 35% of the placed partition's cells were SLVT, over the 25% limit
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# floorplan, fixed at RTL freeze
# after the tree and global route of the 151.2 by 112.32 um trial outline the
# partition held 8,390 um2 of cells, taps and macros, so 54% needs 15,540 um2
# of core. with four partitions and the 101.52 um of strip and channel below
# them, a partition of 148.176 by 108 um (343 steps of 0.432 um, 400 rows)
# gives that core and a die of 3:1
export DIE_AREA = 0 0 148.176 108.0
export CORE_AREA = 1.08 1.08 147.096 106.92
export TX_UNITS = u_tx_encoder
export MACRO_HALO = 2.0
export MACRO_CHANNEL = 3.0
export MACRO_ROWS_HALO_X = $(MACRO_CHANNEL)
export MACRO_ROWS_HALO_Y = 2.0
export PLACE_DENSITY = 0.62
# height of the band kept free of cells above the transmit input pins
export TX_PIN_BAND = 6.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5 M3
# two tracks between pins: at one track, neighbouring tx_data pins on M3 gave
# the first route's only shorts and spacing markers
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# hooks
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place.tcl
export PRE_RESIZE_TCL = $(LEVEL_DIR)/setup.tcl
# stock: the tree builder's own tree; gate: the scripted gate level of
# fec_module clock tree 17 (flow/fec_module/gate_tree.tcl), not yet signed off
PARTITION_TREE ?= stock
ifeq ($(PARTITION_TREE),gate)
export PRE_CTS_TCL = $(LEVEL_DIR)/gate_tree.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/gate_clock.tcl
else
export PRE_CTS_TCL = $(LEVEL_DIR)/tree.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock.tcl
endif

# scan, chains 0-2 on core_clk and 3 on rx_clk
export SCAN_CHAINS = core_clk core_clk core_clk rx_clk

# global route
# the last overflows of the first routes sat over the transmit input pins
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose

# detailed route
# the first full route held 6 violations from its 7th to its 50th iteration,
# after which its guide-tile iterations took about 50 minutes each
export DETAILED_ROUTE_END_ITERATION = 20

# timing repair
export SKIP_CTS_REPAIR_TIMING = 1
# the partition's hold is 4 to 6 ps worse in flat timing than alone
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1
