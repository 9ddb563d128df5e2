export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LEVEL_DIR := $(PROJECT_DIR)/flow/holbaek_fec

export PLATFORM = asap7
export DESIGN_NAME = holbaek_fec
export DESIGN_NICKNAME = holbaek_fec

# sources, with the partition as a black box
RTL_DIR ?= $(PROJECT_DIR)/rtl
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTL_DIR)/holbaek_fec.sv \
	$(sort $(wildcard $(RTL_DIR)/hb_*.sv)) \
	$(sort $(wildcard $(RTL_DIR)/fec_*.sv)) \
	$(RTL_DIR)/sync_bit.sv \
	$(RTL_DIR)/reset_sync.sv \
	$(PROJECT_DIR)/flow/synth/clock_gate_icg.v
export SYNTH_BLACKBOXES = fec_module
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/holbaek_fec_func.sdc
export FLOW_SDC = $(SDC_FILE)

# macros, and the placed partition's views
VIEWS = $(PROJECT_DIR)/build/fec_module/views
# the flow's SDC reads the partition's clock arrivals from here
export PARTITION_VIEWS = $(VIEWS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(VIEWS)/fec_module.lef
# the partition's decode buffer macro is listed so that its RTL elaborates inside the black box
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# libraries
# SLVT is left out: with it, 35% of the placed partition's cells were SLVT, over the 25% limit
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(VIEWS)/fec_module_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(VIEWS)/fec_module_fast.lib

# synthesis
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth/canonicalize.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# floorplan, fixed at RTL freeze
# four partitions of 148.176 by 108 um in a row along the north edge, with
# 10.368 um channels (24 steps of 0.432 um), take 623.8 um. the strip below
# them is 90.4 um high, for the 84 um replay memories and their halos, with a
# channel of 10 um to the partitions. the die is 628.128 by 209.52 um (3.0:1).
# the core reaches the north edge, where the partitions abut the PHY
export DIE_AREA = 0 0 628.128 209.52
export CORE_AREA = 1.08 1.08 627.048 209.52
export PARTITION_CHANNEL = 10.368
# Eight rows between the north edge and the partitions, with rows and taps of
# their own (tapcell.tcl), for a buffer on each PHY port, placed there by
# script before global placement (global_place.tcl, flow/lib/band.tcl). With
# the ports on the partitions' pins, their 2,068 nets had no wire and no
# buffer (holbaek_fec sign-off 2); with the set-back and stock port buffers,
# global route did not converge (holbaek_fec set-back 1). 0 puts the ports
# on the pins again.
export PARTITION_SETBACK ?= 2.16
export MACRO_HALO = 2.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PLACE_DENSITY = 0.50
# The stock port buffering stays off: placed by the placer, the PHY ports'
# buffers went down into the strip, and global route overflowed over the
# partitions' north edge (the first top, and holbaek_fec set-back 1). The
# PHY ports get their buffers in the band above the partitions by script,
# and the other ports theirs after global placement (placed.tcl,
# flow/lib/ports.tcl).
export DONT_BUFFER_PORTS = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets route on M5 to M7 (the platform's fastroute.tcl, read at the
# floorplan). On the stock M4 to M7 the router took the trunk along the
# channel on M4 and the strip's long branches lower still, while the tree
# step estimates clock wires on M7 (setup.tcl): with global-route parasitics
# the partitions' pins came at 427 to 433 ps at SS and the strip's registers
# spread from 629 to 824 ps. On M5 to M7, from the same tree: 404 ps, 610 to
# 761 ps, hold at FF -13.7 ps against -53.6 ps, and no overflow either way
# (holbaek_fec clock tree 7).
export MIN_CLK_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5 M3
# two tracks between pins: at one, the first complete detailed route left
# two M4 spacing markers between core_clk and its apb_pwdata neighbours
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# hooks
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/placed.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/tapcell.tcl
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
export PRE_RESIZE_TCL = $(LEVEL_DIR)/setup.tcl
export PRE_CTS_TCL = $(LEVEL_DIR)/tree.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock.tcl
# tree levels above the ungated registers' leaf buffer nearest to a replay
# memory's clock pin from which its clock buffer is driven
# (clock::attach_macros)
export MACRO_CLOCK_LEVELS ?= 2
# the stock arguments and level balancing: the strip's gated registers were
# clocked up to 53 ps at FF after the port registers' mean without it, and the
# adapter inputs took about five hold buffers each
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/route.tcl
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final.tcl

# scan, chains 0-15 run through the partitions
export SCAN_CHAINS = - - - - - - - - - - - - - - - - core_clk core_clk core_clk apb_clk

# timing repair
export SKIP_CTS_REPAIR_TIMING = 1
# flat timing found hold inside a block 4 to 6 ps worse than alone
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
# the repair after global route would meet the same buffer limit as the one after the tree
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS = 1

# the partition's layout goes into the stream
# the partition after its timing ECO, as its views and sign-off take it;
# make passes its own PARTITION_VARIANT
PARTITION_VARIANT ?= timing
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/fec_module/results/asap7/fec_module/$(PARTITION_VARIANT)/6_final.gds
