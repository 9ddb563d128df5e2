FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
export OMP_NUM_THREADS := $(NUM_CORES)
export TMPDIR ?= /tmp

BUILD := $(CURDIR)/build
LEVELS := fec_module holbaek_fec
VARIANT ?= base
RESULTS = $(BUILD)/$(1)/results/asap7/$(1)/$(VARIANT)
REPORTS = $(BUILD)/$(1)/reports/asap7/$(1)/$(VARIANT)
LOGS = $(BUILD)/$(1)/logs/asap7/$(1)/$(VARIANT)

# the platform overwrites DONT_USE_CELLS, so the whole list goes on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# The platform's delay cells (HB1xp67 to HB4xp67) stay barred with the other
# *xp* cells at both levels: with them the partition's hold repair could not
# meet hold at its PHY inputs (-35 ps at FF, 337 endpoints) within the setup
# window that the budgets leave (fec_module hold cells 2)
DONT_USE_fec_module := $(DONT_USE)
DONT_USE_holbaek_fec := $(DONT_USE)

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	FLOW_VARIANT=$(VARIANT) \
	DONT_USE_CELLS='$(DONT_USE_$(1))' \
	PARTITION_VARIANT=$(PARTITION_VARIANT) \
	$(ORFS_ARGS)

openroad_run = openroad -exit -no_init -threads $(NUM_CORES)

# checks of the project's own, a file each
include $(sort $(wildcard mk/*.mk))

# The final report of an ECO variant, then its stream. KLayout's DEF reader
# ends a wire at a point with an extension of 0 a few nm from the point
# before it, where the database's metal reaches further (21 pieces of M2
# that sign-off found missing from the stream of timing ECO 2), so those
# extensions are written as the database has them first
# (flow/scripts/def_wire_ends.py).
report_and_stream = $(call orfs,$(1)) do-6_final.sdc do-6_report && \
	python3 flow/scripts/def_wire_ends.py $(call RESULTS,$(1))/6_final.def && \
	$(call orfs,$(1)) do-gds

# the partition's views from its final layout: make fec_module-views VIEW_ODB=... VIEW_SPEF=...
.PHONY: all synth floorplan place early early-fec_module early-holbaek_fec bench model signoff ci ci-flow ci-function pictures \
	check-floorplan check-floorplan-bad check-gpl check-gpl-bad \
	$(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-gpl $(level)-place $(level)-cts $(level)-grt $(level)-route $(level)-final $(level)-clean) \
	holbaek_fec-netlist holbaek_fec-grid-eco holbaek_fec-edge-eco holbaek_fec-timing-eco holbaek_fec-slew-eco trunk-table fec_module-eco fec_module-timing-eco pictures-final fec_module-arrival fec_module-units fec_module-count fec_module-views views-present

all: place

synth: $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place: $(foreach level,$(LEVELS),$(level)-place)

# stages through ORFS
define level_rules
$(1)-synth:
	$$(call orfs,$(1)) synth

# the scan swap runs in a session of its own between the first floorplan step and macro placement
$(1)-floorplan:
	$$(call orfs,$(1)) 2_1_floorplan
	if [ ! -e $$(call RESULTS,$(1))/2_1_scan_swap.done -o $$(call RESULTS,$(1))/2_1_floorplan.odb -nt $$(call RESULTS,$(1))/2_1_scan_swap.done ]; then \
		SWAP_INPUT=$$(call RESULTS,$(1))/2_1_floorplan.odb SWAP_OUTPUT=$$(call RESULTS,$(1))/2_1_floorplan.odb \
			$$(openroad_run) -log $$(call LOGS,$(1))/2_1_scan_swap.log flow/scripts/scan_swap.tcl && \
		touch $$(call RESULTS,$(1))/2_1_scan_swap.done; fi
	$$(call orfs,$(1)) floorplan

$(1)-gpl: $(1)-floorplan
	$$(call orfs,$(1)) 3_3_place_gp
	$$(MAKE) --no-print-directory check-gpl LEVEL=$(1)

$(1)-place: $(1)-floorplan
	$$(call orfs,$(1)) place

$(1)-cts: $(1)-place
	$$(call orfs,$(1)) cts

$(1)-grt: $(1)-cts
	$$(call orfs,$(1)) $$(call RESULTS,$(1))/5_1_grt.odb

$(1)-route: $(1)-grt
	$$(call orfs,$(1)) route

$(1)-final: $(1)-route
	$$(call orfs,$(1)) finish

$(1)-clean:
	rm -rf $(BUILD)/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# the partition's views for the top, from its placed database, each in a session of its own
VIEWS := $(BUILD)/fec_module/views
VIEW_ODB ?= $(call RESULTS,fec_module)/3_place.odb
VIEW_SPEF ?=
view = VIEW_KIND=$(1) VIEW_LIBRARIES=$(2)_NLDM_LIB_FILES VIEW_NAME=fec_module_$(3) VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEW_SPEF) \
	VIEW_SDC_FILE=$(CURDIR)/flow/sdc/fec_module_func.sdc VIEW_OUTPUT=$(VIEWS)/$(4) \
	$(call orfs,fec_module) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=view_$(3)
fec_module-views:
	mkdir -p $(VIEWS)
	rm -f $(VIEWS)/*
	$(call view,lef,WC,lef,fec_module.lef)
	$(call view,lib,WC,slow,fec_module_slow.lib)
	$(call view,lib,TC,typical,fec_module_typical.lib)
	$(call view,lib,BC,fast,fec_module_fast.lib)
	$(MAKE) --no-print-directory fec_module-arrival
	test -s $(VIEWS)/fec_module.lef -a -s $(VIEWS)/fec_module_slow.lib -a -s $(VIEWS)/fec_module_typical.lib -a -s $(VIEWS)/fec_module_fast.lib
	test -s $(VIEWS)/fec_module_slow.arrival.tcl -a -s $(VIEWS)/fec_module_fast.arrival.tcl

# the mean clock arrival inside the partition at the slow and fast corners,
# which the top's flow reads; from a database with a clock tree
fec_module-arrival:
	mkdir -p $(VIEWS)
	$(call view,arrival,WC,slow_arrival,fec_module_slow.arrival.tcl)
	$(call view,arrival,BC,fast_arrival,fec_module_fast.arrival.tcl)

# the top reads the partition's views from synthesis on
holbaek_fec-synth holbaek_fec-floorplan: views-present
views-present:
	@test -s $(VIEWS)/fec_module.lef -a -s $(VIEWS)/fec_module_slow.lib -a -s $(VIEWS)/fec_module_fast.lib || \
		(echo "the partition's views are missing: make fec_module-place fec_module-views"; false)

# The partition's setup mended on its routed database by VT swaps of hold
# buffers (flow/fec_module/eco.tcl), as the variant eco, with its final
# report and stream, then its timing ECO (fec_module-timing-eco below), as
# the variant timing, from which its views and sign-off come
PARTITION_VARIANT := timing
# the top's sign-off and views come from its slew ECO after the edge and
# timing ECOs (holbaek_fec-edge-eco, holbaek_fec-timing-eco and
# holbaek_fec-slew-eco below)
TOP_VARIANT := slew
PARTITION_BASE = $(BUILD)/fec_module/results/asap7/fec_module/base
PARTITION_ECO = $(BUILD)/fec_module/results/asap7/fec_module/eco
fec_module-eco: VARIANT = eco
fec_module-eco:
	mkdir -p $(call RESULTS,fec_module) $(call LOGS,fec_module)
	cp $(PARTITION_BASE)/5_route.sdc $(PARTITION_BASE)/6_1_fill.sdc $(call RESULTS,fec_module)/
	ECO_INPUT=$(PARTITION_BASE)/6_1_fill.odb ECO_SPEF=$(PARTITION_BASE)/6_final.spef \
		ECO_OUTPUT=$(call RESULTS,fec_module)/6_1_fill.odb \
		$(call orfs,fec_module) run RUN_SCRIPT=$(CURDIR)/flow/fec_module/eco.tcl RUN_LOG_NAME_STEM=eco
	$(call report_and_stream,fec_module)

# Hold, setup and slew repair on the partition's routed database after its
# setup ECO, by the top's timing ECO script, and the whole partition routed
# again from its guides, as the variant timing. Ahead of the repair, clock
# sinks far from their leaf move to a nearer one and the clock pin's net
# loses its spacing rule (flow/fec_module/timing_eco.tcl). make signoff 4's
# partition, built from the same flow on new RTL, missed hold by 4.0 ps at
# FF at a PHY input, the slew limit at 13 scan enable pins and the clock
# slew limit at one synchronizer
fec_module-timing-eco: VARIANT = timing
fec_module-timing-eco:
	mkdir -p $(call RESULTS,fec_module) $(call LOGS,fec_module) $(call REPORTS,fec_module)
	cp $(PARTITION_ECO)/5_route.sdc $(PARTITION_ECO)/6_1_fill.sdc $(call RESULTS,fec_module)/
	ECO_INPUT=$(PARTITION_ECO)/6_1_fill.odb ECO_SPEF=$(PARTITION_ECO)/6_final.spef \
		ECO_OUTPUT=$(call RESULTS,fec_module)/6_1_fill.odb ECO_ROUTE_ALL=1 \
		ECO_PRE_REPAIR=$(CURDIR)/flow/fec_module/timing_eco.tcl \
		$(call orfs,fec_module) run RUN_SCRIPT=$(CURDIR)/flow/holbaek_fec/timing_eco.tcl RUN_LOG_NAME_STEM=timing_eco
	$(call report_and_stream,fec_module)

# The grid of pdn.tcl on a top routed with an earlier grid, as the variant
# grid: only supply shapes change (flow/holbaek_fec/grid_eco.tcl), and the
# final report and stream follow; sign-off then runs with -D variant=grid
GRID_FROM ?= base
GRID_FROM_RESULTS = $(BUILD)/holbaek_fec/results/asap7/holbaek_fec/$(GRID_FROM)
holbaek_fec-grid-eco: VARIANT = grid
holbaek_fec-grid-eco:
	mkdir -p $(call RESULTS,holbaek_fec) $(call LOGS,holbaek_fec)
	cp $(GRID_FROM_RESULTS)/5_route.sdc $(GRID_FROM_RESULTS)/6_1_fill.sdc $(call RESULTS,holbaek_fec)/
	PROJECT_DIR=$(CURDIR) PDN_TCL=$(CURDIR)/flow/holbaek_fec/pdn.tcl \
		GRID_INPUT=$(GRID_FROM_RESULTS)/6_1_fill.odb GRID_OUTPUT=$(call RESULTS,holbaek_fec)/6_1_fill.odb \
		$(openroad_run) -log $(call LOGS,holbaek_fec)/grid_eco.log flow/holbaek_fec/grid_eco.tcl
	$(call report_and_stream,holbaek_fec)

# Supply straps cut back at the router's markers along the north edge of a
# routed top, as the variant edge (flow/holbaek_fec/edge_eco.tcl): detailed
# route 3 of the top left 8 markers between PHY port pins and the straps
# and via stacks of the band; the final report and stream follow, and
# sign-off runs with -D variant=edge
EDGE_FROM ?= base
# the number of markers that the route must have left, if given (detailed
# route 3 of the top: 8); a route without markers passes through unchanged
EDGE_MARKERS ?=
EDGE_FROM_RESULTS = $(BUILD)/holbaek_fec/results/asap7/holbaek_fec/$(EDGE_FROM)
holbaek_fec-edge-eco: VARIANT = edge
holbaek_fec-edge-eco:
	mkdir -p $(call RESULTS,holbaek_fec) $(call LOGS,holbaek_fec)
	cp $(EDGE_FROM_RESULTS)/5_route.sdc $(EDGE_FROM_RESULTS)/6_1_fill.sdc $(call RESULTS,holbaek_fec)/
	PROJECT_DIR=$(CURDIR) EDGE_INPUT=$(EDGE_FROM_RESULTS)/6_1_fill.odb \
		EDGE_DRC=$(BUILD)/holbaek_fec/reports/asap7/holbaek_fec/$(EDGE_FROM)/5_route_drc.rpt EDGE_MARKERS=$(EDGE_MARKERS) \
		EDGE_OUTPUT=$(call RESULTS,holbaek_fec)/6_1_fill.odb \
		$(openroad_run) -log $(call LOGS,holbaek_fec)/edge_eco.log flow/holbaek_fec/edge_eco.tcl
	$(call report_and_stream,holbaek_fec)

# Setup, hold and electrical repair on the routed top with the parasitics of
# its final report, then an incremental detailed route, as the variant
# timing (flow/holbaek_fec/timing_eco.tcl): sign-off 5 of the top read hold
# at FF 29 ps worse than the flow's repair after global route had left it;
# the final report and stream follow, and sign-off runs with -D variant=timing
TIMING_FROM ?= edge
# 1: the whole top is routed again from its guides after the repair (see timing_eco.tcl)
ECO_ROUTE_ALL ?= 1
TIMING_FROM_RESULTS = $(BUILD)/holbaek_fec/results/asap7/holbaek_fec/$(TIMING_FROM)
holbaek_fec-timing-eco: VARIANT = timing
holbaek_fec-timing-eco:
	mkdir -p $(call RESULTS,holbaek_fec) $(call LOGS,holbaek_fec) $(call REPORTS,holbaek_fec)
	cp $(TIMING_FROM_RESULTS)/5_route.sdc $(TIMING_FROM_RESULTS)/6_1_fill.sdc $(call RESULTS,holbaek_fec)/
	rm -f $(call RESULTS,holbaek_fec)/timing_eco_pins.txt
	set -f; for try in 1 2 3 4 5; do \
		ECO_INPUT=$(TIMING_FROM_RESULTS)/6_1_fill.odb ECO_SPEF=$(TIMING_FROM_RESULTS)/6_final.spef \
			ECO_OUTPUT=$(call RESULTS,holbaek_fec)/6_1_fill.odb ECO_REROUTE_PINS=$(call RESULTS,holbaek_fec)/timing_eco_pins.txt ECO_ROUTE_ALL=$(ECO_ROUTE_ALL) \
			$(call orfs,holbaek_fec) run RUN_SCRIPT=$(CURDIR)/flow/holbaek_fec/timing_eco.tcl RUN_LOG_NAME_STEM=timing_eco && break; \
		pins="$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(call LOGS,holbaek_fec)/timing_eco.log | tr -d '\\')"; \
		test -n "$$pins" || exit 1; \
		cp $(call LOGS,holbaek_fec)/timing_eco.log $(call LOGS,holbaek_fec)/timing_eco_try$$try.log; \
		echo "timing ECO try $$try: the router found pins without an access point:" $$pins; \
		printf '%s\n' $$pins >> $(call RESULTS,holbaek_fec)/timing_eco_pins.txt; \
		test $$try -lt 5 || exit 1; \
	done
	$(call report_and_stream,holbaek_fec)

# The PHY receive inputs' port buffers and the drivers of pins near the slew
# limit swapped for their LVT twins on the routed top after its timing ECO,
# as the variant slew (flow/holbaek_fec/slew_eco.tcl): same footprints, so
# no wire changes
SLEW_FROM_RESULTS = $(BUILD)/holbaek_fec/results/asap7/holbaek_fec/timing
holbaek_fec-slew-eco: VARIANT = slew
holbaek_fec-slew-eco:
	mkdir -p $(call RESULTS,holbaek_fec) $(call LOGS,holbaek_fec)
	cp $(SLEW_FROM_RESULTS)/5_route.sdc $(SLEW_FROM_RESULTS)/6_1_fill.sdc $(call RESULTS,holbaek_fec)/
	ECO_INPUT=$(SLEW_FROM_RESULTS)/6_1_fill.odb ECO_SPEF=$(SLEW_FROM_RESULTS)/6_final.spef \
		ECO_OUTPUT=$(call RESULTS,holbaek_fec)/6_1_fill.odb \
		$(call orfs,holbaek_fec) run RUN_SCRIPT=$(CURDIR)/flow/holbaek_fec/slew_eco.tcl RUN_LOG_NAME_STEM=slew_eco
	$(call report_and_stream,holbaek_fec)

# the core_clk trunk's stages on the final top, for the specification's clock section
TRUNK_RESULTS = $(BUILD)/holbaek_fec/results/asap7/holbaek_fec/$(TOP_VARIANT)
trunk-table:
	mkdir -p doc/generated
	TRUNK_ODB=$(TRUNK_RESULTS)/6_final.odb TRUNK_SPEF=$(TRUNK_RESULTS)/6_final.spef TRUNK_TABLE=$(CURDIR)/doc/generated/trunk_stages.rst \
		$(call orfs,holbaek_fec) run RUN_SCRIPT=$(CURDIR)/flow/scripts/trunk_stages.tcl RUN_LOG_NAME_STEM=trunk_stages

# the top's netlist alone, which needs no partition views
holbaek_fec-netlist:
	$(call orfs,holbaek_fec) $(call RESULTS,holbaek_fec)/1_2_yosys.v

# cells of each unit after synthesis
fec_module-units:
	UNIT_ODB=$(call RESULTS,fec_module)/1_synth.odb PROJECT_DIR=$(CURDIR) $(openroad_run) flow/scripts/unit_cells.tcl

# cell counts for another NUM_SOLVERS, kept apart from the main build
SOLVERS ?= 4
fec_module-count: VARIANT = solvers$(SOLVERS)
fec_module-count:
	$(call orfs,fec_module) VERILOG_TOP_PARAMS='NUM_SOLVERS $(SOLVERS)' synth
	UNIT_ODB=$(call RESULTS,fec_module)/1_synth.odb PROJECT_DIR=$(CURDIR) $(openroad_run) flow/scripts/unit_cells.tcl

# checks after global placement: endpoints, SDC matches, crossings, macros, supplies
LEVEL ?= fec_module
GPL_ODB ?= $(call RESULTS,$(LEVEL))/3_3_place_gp.odb
GPL_SDC ?= $(CURDIR)/flow/sdc/$(LEVEL)_func.sdc
GPL_REPORT ?= $(BUILD)/$(LEVEL)/check_gpl.rpt
check-gpl:
	rm -f $(GPL_REPORT)
	CHECK_ODB=$(GPL_ODB) CHECK_SDC=$(GPL_SDC) CHECK_REPORT=$(GPL_REPORT) \
		$(call orfs,$(LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_gpl.tcl RUN_LOG_NAME_STEM=check_gpl
	tclsh flow/scripts/read_check.tcl $(GPL_REPORT)

# each gpl check must catch its own bad input
BAD := $(BUILD)/check_bad
check-gpl-bad:
	mkdir -p $(BAD)
	BAD_SOURCE_SDC=$(CURDIR)/flow/sdc/fec_module_func.sdc BAD_SDC=$(BAD)/gpl_bad.sdc \
		BAD_SOURCE_ODB=$(call RESULTS,fec_module)/3_3_place_gp.odb BAD_ODB=$(BAD)/gpl_bad.odb PROJECT_DIR=$(CURDIR) \
		$(openroad_run) -log $(BAD)/bad_gpl_inputs.log flow/scripts/bad_gpl_inputs.tcl
	! $(MAKE) --no-print-directory check-gpl LEVEL=fec_module GPL_ODB=$(BAD)/gpl_bad.odb GPL_SDC=$(BAD)/gpl_bad.sdc GPL_REPORT=$(BAD)/check_gpl.rpt > $(BAD)/check_gpl.log 2>&1
	tclsh flow/scripts/expect_failures.tcl $(BAD)/check_gpl.rpt sdc_matches unconstrained crossings_bounded macros_legal supply_connected

# floorplan and scan targets on the placed design
PLACED_ODB ?= $(call RESULTS,$(LEVEL))/3_3_place_gp.odb
FLOORPLAN_SETTINGS ?= flow/$(LEVEL)/config.mk
FLOORPLAN_REPORT ?= $(BUILD)/$(LEVEL)/check_floorplan.rpt
check-floorplan:
	rm -f $(FLOORPLAN_REPORT)
	CHECK_TARGETS=flow/$(LEVEL)/targets.tcl CHECK_ODB=$(PLACED_ODB) CHECK_SETTINGS=$(FLOORPLAN_SETTINGS) \
		CHECK_REPORT=$(FLOORPLAN_REPORT) PROJECT_DIR=$(CURDIR) \
		$(openroad_run) -log $(BUILD)/$(LEVEL)/check_floorplan.log flow/scripts/check_floorplan.tcl
	tclsh flow/scripts/read_check.tcl $(FLOORPLAN_REPORT)

check-floorplan-bad:
	mkdir -p $(BAD)
	BAD_SOURCE_ODB=$(call RESULTS,fec_module)/3_3_place_gp.odb BAD_ODB=$(BAD)/floorplan_bad.odb PROJECT_DIR=$(CURDIR) \
		$(openroad_run) -log $(BAD)/floorplan_bad_edit.log tests/cases/floorplan_bad_edit.tcl
	! $(MAKE) --no-print-directory check-floorplan LEVEL=fec_module PLACED_ODB=$(BAD)/floorplan_bad.odb \
		FLOORPLAN_SETTINGS=tests/cases/floorplan_bad_settings.mk FLOORPLAN_REPORT=$(BAD)/check_floorplan.rpt > $(BAD)/check_floorplan.log 2>&1
	tclsh flow/scripts/expect_failures.tcl $(BAD)/check_floorplan.rpt routing_layers macro_orientation keep_outs pin_sides chains

# the top is judged on its synthesized netlist until it is placed
EARLY_FEC_MODULE ?= $(call RESULTS,fec_module)/3_3_place_gp.odb
EARLY_HOLBAEK_FEC ?= $(call RESULTS,holbaek_fec)/1_2_yosys.v
early: early-fec_module early-holbaek_fec
early-fec_module:
	signoff run signoff/fec_module.toml --early $(EARLY_FEC_MODULE)
early-holbaek_fec:
	signoff run signoff/holbaek_fec.toml --early $(EARLY_HOLBAEK_FEC)

# the test command: RTL checks and the flow side by side
ci:
	bash .ci/all.sh

ci-flow:
	bash .ci/flow_check.sh

ci-function:
	bash .ci/function_check.sh

# the testbench at both levels, as sign-off runs it
bench:
	signoff run signoff/holbaek_fec.toml --only design,bench --out $(BUILD)/signoff/bench_holbaek_fec
model:
	$(MAKE) -C model model
# every level from its sources to GDS, the whole sign-off of each, then the project's own checks.
# Detailed route repeats exactly only at the same thread count, so each step's
# count is pinned to the run that runs/signoff.csv was recorded from: the
# partition on 8 threads, the top on 4 through global route (clock tree 8, tr)
# and on 10 from detailed route on, with its edge and timing ECOs.
# The partition's sign-off runs beside the top's steps through global route,
# which need little memory, and the top's detailed route waits for it: a top
# route (25 GB) and a partition sign-off do not fit together in 47 GB.
PARTITION_SIGNOFF_JOBS ?= 6
TOP_SIGNOFF_JOBS ?= 10
SIGNOFF_LOGS := $(BUILD)/signoff_logs
signoff:
	$(MAKE) --no-print-directory fec_module-final NUM_CORES=8
	$(MAKE) --no-print-directory fec_module-eco NUM_CORES=8
	$(MAKE) --no-print-directory fec_module-timing-eco NUM_CORES=8
	$(MAKE) --no-print-directory fec_module-views NUM_CORES=8 \
		VIEW_ODB=$(BUILD)/fec_module/results/asap7/fec_module/$(PARTITION_VARIANT)/6_final.odb \
		VIEW_SPEF=$(BUILD)/fec_module/results/asap7/fec_module/$(PARTITION_VARIANT)/6_final.spef
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run signoff/fec_module.toml -D variant=$(PARTITION_VARIANT) -j $(PARTITION_SIGNOFF_JOBS) \
		> $(SIGNOFF_LOGS)/fec_module.log 2>&1 & partition=$$!; \
	$(MAKE) --no-print-directory holbaek_fec-grt NUM_CORES=4 || { wait $$partition; exit 1; }; \
	wait $$partition || status=1; \
	tail -n 40 $(SIGNOFF_LOGS)/fec_module.log; \
	$(MAKE) --no-print-directory holbaek_fec-final NUM_CORES=10 || exit 1; \
	$(MAKE) --no-print-directory holbaek_fec-edge-eco NUM_CORES=10 || exit 1; \
	$(MAKE) --no-print-directory holbaek_fec-timing-eco NUM_CORES=10 || exit 1; \
	$(MAKE) --no-print-directory holbaek_fec-slew-eco NUM_CORES=10 || exit 1; \
	signoff run signoff/holbaek_fec.toml -D variant=$(TOP_VARIANT) -D partition_variant=$(PARTITION_VARIANT) -j $(TOP_SIGNOFF_JOBS) || status=1; \
	bash flow/scripts/own_checks.sh || status=1; \
	exit $$status

# layout pictures for the documents, from the placed databases
PICTURES := $(BUILD)/pictures
pictures:
	mkdir -p $(PICTURES)
	PICTURE_ODB=$(call RESULTS,fec_module)/3_place.odb PICTURE_DEF=$(PICTURES)/fec_module_place.def \
		$(openroad_run) flow/scripts/write_def.tcl
	klayout -zz -rd src=$(PICTURES)/fec_module_place.def -rd out=doc/images/fec_module_place.png \
		-rd width=640 -rd height=780 -r flow/scripts/layout_picture.py
	PICTURE_ODB=$(call RESULTS,holbaek_fec)/3_place.odb PICTURE_DEF=$(PICTURES)/holbaek_fec_place.def \
		$(openroad_run) flow/scripts/write_def.tcl
	EXTRA_LEFS=$(VIEWS)/fec_module.lef klayout -zz -rd src=$(PICTURES)/holbaek_fec_place.def \
		-rd out=doc/images/holbaek_fec_place.png -rd width=900 -rd height=440 -r flow/scripts/layout_picture.py

# layout pictures of the final layouts
pictures-final:
	mkdir -p $(PICTURES)
	PICTURE_ODB=$(BUILD)/fec_module/results/asap7/fec_module/$(PARTITION_VARIANT)/6_final.odb PICTURE_DEF=$(PICTURES)/fec_module_final.def \
		$(openroad_run) flow/scripts/write_def.tcl
	klayout -zz -rd src=$(PICTURES)/fec_module_final.def -rd out=doc/images/fec_module_route.png \
		-rd width=640 -rd height=780 -r flow/scripts/layout_picture.py
	PICTURE_ODB=$(call RESULTS,holbaek_fec)/6_final.odb PICTURE_DEF=$(PICTURES)/holbaek_fec_final.def \
		$(openroad_run) flow/scripts/write_def.tcl
	EXTRA_LEFS=$(VIEWS)/fec_module.lef klayout -zz -rd src=$(PICTURES)/holbaek_fec_final.def \
		-rd out=doc/images/holbaek_fec_route.png -rd width=900 -rd height=440 -r flow/scripts/layout_picture.py
