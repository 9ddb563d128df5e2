# hand-off views of both levels from the final layouts that sign-off judged
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_THREADS ?= 2
HANDOFF_TIMEOUT ?= 3600
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_PARTITION_VARIANT ?= $(PARTITION_VARIANT)
HANDOFF_TOP_VARIANT ?= $(TOP_VARIANT)
HANDOFF_PARTITION_RESULTS ?= $(BUILD)/fec_module/results/asap7/fec_module/$(HANDOFF_PARTITION_VARIANT)
HANDOFF_TOP_RESULTS ?= $(BUILD)/holbaek_fec/results/asap7/holbaek_fec/$(HANDOFF_TOP_VARIANT)
HANDOFF_PARTITION_RUN ?= make signoff 7
HANDOFF_TOP_RUN ?= make signoff 7
HANDOFF_PARTITION_REPORT ?= $(SIGNOFF_OUT)/fec_module/report.json
HANDOFF_TOP_REPORT ?= $(SIGNOFF_OUT)/holbaek_fec/report.json

handoff_openroad = timeout $(HANDOFF_TIMEOUT) nice -n 10 openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
handoff_inputs = $(foreach file,6_final.odb 6_final.gds 6_final.spef,$(1)/$(file))

# one session: level, results, kind, log name, then further variables
handoff_session = HANDOFF_LEVEL=$(1) HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef HANDOFF_KIND=$(3) \
	HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) $(5) \
	$(handoff_openroad) -log $(HANDOFF_WORK)/$(4).log flow/scripts/handoff_views.tcl > /dev/null \
	|| (echo "handoff: $(4) failed, last lines of $(HANDOFF_WORK)/$(4).log:"; tail -n 15 $(HANDOFF_WORK)/$(4).log; false)

# stream, parasitics, abstract and netlists of a level, and the check of its abstract
define handoff_physical
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	$(call handoff_session,$(1),$(2),abstract,$(1)_abstract)
	CHECK_LEVEL=$(1) CHECK_LEF=$(HANDOFF)/$(1)/$(1).lef CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v \
		CHECK_REPORT=$(HANDOFF)/$(1)/$(1)_lef.rpt PROJECT_DIR=$(CURDIR) tclsh flow/scripts/handoff_check_lef.tcl > /dev/null || true
	tclsh flow/scripts/read_check.tcl $(HANDOFF)/$(1)/$(1)_lef.rpt
endef

# Liberty, SDC and insertion delays of a level, each mode and corner in a session of its own
define handoff_timing
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_session,$(1),$(2),timing,$(1)_$${mode}_$${corner},HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
			HANDOFF_SDC=$(CURDIR)/flow/sdc/$(1)_$$mode.sdc HANDOFF_PARTITION_LIB=$(HANDOFF)/fec_module/fec_module_$${mode}_$${corner}.lib) || exit 1; \
		echo "handoff: $(1) $$mode $$corner"; \
	done; done
endef

.PHONY: handoff handoff-inputs handoff-bad

handoff-inputs:
	@for path in $(call handoff_inputs,$(HANDOFF_PARTITION_RESULTS)) $(call handoff_inputs,$(HANDOFF_TOP_RESULTS)) \
		$(HANDOFF_PARTITION_REPORT) $(HANDOFF_TOP_REPORT) $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),flow/sdc/$(level)_$(mode).sdc)); do \
		test -s $$path || { echo "handoff: missing $$path"; exit 1; }; done

handoff: handoff-inputs
	@echo "handoff: fec_module from $(HANDOFF_PARTITION_RESULTS), holbaek_fec from $(HANDOFF_TOP_RESULTS)"
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/fec_module $(HANDOFF)/holbaek_fec $(HANDOFF_WORK)
	start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-levels && \
	tclsh flow/scripts/handoff_manifest.tcl $(HANDOFF) \
		fec_module $(HANDOFF_PARTITION_VARIANT) $(HANDOFF_PARTITION_RESULTS) "$(HANDOFF_PARTITION_RUN)" $(HANDOFF_PARTITION_REPORT) \
		holbaek_fec $(HANDOFF_TOP_VARIANT) $(HANDOFF_TOP_RESULTS) "$(HANDOFF_TOP_RUN)" $(HANDOFF_TOP_REPORT) && \
	echo "handoff: wall time $$(( $$(date +%s) - start )) s"

# the top's models read the partition's of the same mode and corner
.PHONY: handoff-levels
handoff-levels:
	$(call handoff_physical,fec_module,$(HANDOFF_PARTITION_RESULTS))
	$(call handoff_timing,fec_module,$(HANDOFF_PARTITION_RESULTS))
	$(call handoff_physical,holbaek_fec,$(HANDOFF_TOP_RESULTS))
	$(call handoff_timing,holbaek_fec,$(HANDOFF_TOP_RESULTS))

# skew schedule against the routed arrivals, flat across the hierarchy, one session for each mode and corner
TABLES ?= $(BUILD)/tables
SKEW_TABLE_MODES ?= func shift
SKEW_TABLE_CORNERS ?= SS FF
SKEW_TABLE_TOP_NETLIST ?= $(SIGNOFF_OUT)/holbaek_fec/layout/final.v
SKEW_TABLE_PARTITION_NETLIST ?= $(SIGNOFF_OUT)/fec_module/layout/final.v
SKEW_TABLE_TOP_PARASITICS ?= $(SIGNOFF_OUT)/holbaek_fec/parasitics
SKEW_TABLE_PARTITION_PARASITICS ?= $(SIGNOFF_OUT)/fec_module/parasitics
SKEW_TABLE_TOP_SCHEDULE ?= $(CURDIR)/flow/holbaek_fec/skew_schedule.tcl
SKEW_TABLE_PARTITION_SCHEDULE ?= $(CURDIR)/flow/fec_module/skew_schedule.tcl
SKEW_TABLE_OUTPUT ?= doc/generated/skew_schedule.rst
SKEW_TABLE_SOURCES ?= the netlists and sign-off extractions of $(HANDOFF_TOP_RUN) (holbaek_fec) and $(HANDOFF_PARTITION_RUN) (fec_module)

.PHONY: skew-table hold-table
skew-table:
	mkdir -p $(TABLES) $(dir $(SKEW_TABLE_OUTPUT))
	for mode in $(SKEW_TABLE_MODES); do for corner in $(SKEW_TABLE_CORNERS); do \
		rm -f $(TABLES)/skew_$${mode}_$$corner.txt; \
		SKEW_TABLE_MODE=$$mode SKEW_TABLE_CORNER=$$corner SKEW_TABLE_OUTPUT=$(TABLES)/skew_$${mode}_$$corner.txt \
		SKEW_TABLE_TOP_NETLIST=$(SKEW_TABLE_TOP_NETLIST) SKEW_TABLE_PARTITION_NETLIST=$(SKEW_TABLE_PARTITION_NETLIST) \
		SKEW_TABLE_TOP_SPEF=$(SKEW_TABLE_TOP_PARASITICS)/$$corner.spef SKEW_TABLE_PARTITION_SPEF=$(SKEW_TABLE_PARTITION_PARASITICS)/$$corner.spef \
		SKEW_TABLE_TOP_SCHEDULE=$(SKEW_TABLE_TOP_SCHEDULE) SKEW_TABLE_PARTITION_SCHEDULE=$(SKEW_TABLE_PARTITION_SCHEDULE) $(check_env) \
			timeout $(HANDOFF_TIMEOUT) nice -n 10 sta -no_init -exit flow/scripts/skew_table.tcl > $(TABLES)/skew_$${mode}_$$corner.log 2>&1 \
			|| { echo "skew table: $$mode $$corner failed, last lines of $(TABLES)/skew_$${mode}_$$corner.log:"; tail -n 15 $(TABLES)/skew_$${mode}_$$corner.log; exit 1; }; \
		echo "skew table: $$mode $$corner"; \
	done; done
	tclsh flow/scripts/skew_table_rst.tcl $(SKEW_TABLE_OUTPUT) "$(SKEW_TABLE_SOURCES)" \
		$(foreach mode,$(SKEW_TABLE_MODES),$(foreach corner,$(SKEW_TABLE_CORNERS),$(TABLES)/skew_$(mode)_$(corner).txt))

# hold buffers of each level at its final layout, by where they sit
HOLD_TABLE_OUTPUT ?= doc/generated/hold_buffers.rst
hold-table:
	mkdir -p $(TABLES) $(dir $(HOLD_TABLE_OUTPUT))
	for level in fec_module holbaek_fec; do \
		rm -f $(TABLES)/hold_$$level.txt; \
		odb=$$(test $$level = fec_module && echo $(HANDOFF_PARTITION_RESULTS) || echo $(HANDOFF_TOP_RESULTS))/6_final.odb; \
		HOLD_LEVEL=$$level HOLD_ODB=$$odb HOLD_OUTPUT=$(TABLES)/hold_$$level.txt PROJECT_DIR=$(CURDIR) \
			timeout $(HANDOFF_TIMEOUT) nice -n 10 openroad -exit -no_init -no_splash -threads 1 flow/scripts/hold_table.tcl \
			> $(TABLES)/hold_$$level.log 2>&1 \
			|| { echo "hold table: $$level failed, last lines of $(TABLES)/hold_$$level.log:"; tail -n 15 $(TABLES)/hold_$$level.log; exit 1; }; \
	done
	tclsh flow/scripts/hold_table_rst.tcl $(HOLD_TABLE_OUTPUT) \
		$(TABLES)/hold_fec_module.txt "$(HANDOFF_PARTITION_RUN)" $(TABLES)/hold_holbaek_fec.txt "$(HANDOFF_TOP_RUN)"

# the top's insertion delays from the clocks files of make handoff
INSERTION_TABLE_OUTPUT ?= doc/generated/insertion.rst
.PHONY: insertion-table
insertion-table:
	test -d $(HANDOFF)/holbaek_fec || { echo "insertion table: no $(HANDOFF)/holbaek_fec, run make handoff"; exit 1; }
	tclsh flow/scripts/handoff_insertion_rst.tcl $(INSERTION_TABLE_OUTPUT) $(HANDOFF)/holbaek_fec "$(HANDOFF_TOP_RUN)"

# each hand-off step must stop on a bad or missing input
HANDOFF_BAD ?= $(BUILD)/handoff_bad
.PHONY: handoff-bad
handoff-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/results $(HANDOFF_BAD)/handoff/fec_module
	! CHECK_LEVEL=fec_module CHECK_LEF=tests/cases/handoff_bad_abstract.lef CHECK_NETLIST=tests/cases/handoff_bad_netlist.v \
		CHECK_REPORT=$(HANDOFF_BAD)/lef.rpt PROJECT_DIR=$(CURDIR) tclsh flow/scripts/handoff_check_lef.tcl > $(HANDOFF_BAD)/lef.log
	tclsh flow/scripts/expect_failures.tcl $(HANDOFF_BAD)/lef.rpt supply_pins signal_pins obstructions
	test "$$(grep -c '^FAIL supply_pins' $(HANDOFF_BAD)/lef.rpt)" -eq 2
	test "$$(grep -c '^FAIL signal_pins' $(HANDOFF_BAD)/lef.rpt)" -eq 3
	! $(MAKE) --no-print-directory handoff-inputs HANDOFF_PARTITION_RESULTS=$(HANDOFF_BAD)/absent > $(HANDOFF_BAD)/inputs.log 2>&1
	grep -q '^handoff: missing $(HANDOFF_BAD)/absent/6_final.odb$$' $(HANDOFF_BAD)/inputs.log
	echo database > $(HANDOFF_BAD)/results/6_final.odb
	echo stream > $(HANDOFF_BAD)/results/6_final.gds
	! tclsh flow/scripts/handoff_manifest.tcl $(HANDOFF_BAD)/handoff fec_module bad $(HANDOFF_BAD)/results "no run" \
		tests/cases/handoff_bad_report.json > $(HANDOFF_BAD)/manifest.log 2>&1
	grep -q 'is not the file that tests/cases/handoff_bad_report.json judged' $(HANDOFF_BAD)/manifest.log
	! tclsh flow/scripts/hold_table_rst.tcl $(HANDOFF_BAD)/hold.rst tests/cases/hold_table_bad.txt "no run" > $(HANDOFF_BAD)/hold.log 2>&1
	grep -q 'unparsed line' $(HANDOFF_BAD)/hold.log
	test ! -e $(HANDOFF_BAD)/hold.rst
	! $(MAKE) --no-print-directory hold-table HANDOFF_PARTITION_RESULTS=$(HANDOFF_BAD)/absent TABLES=$(HANDOFF_BAD)/tables \
		HOLD_TABLE_OUTPUT=$(HANDOFF_BAD)/hold_table.rst > $(HANDOFF_BAD)/hold_table.log 2>&1
	grep -q 'hold table: missing $(HANDOFF_BAD)/absent/6_final.odb' $(HANDOFF_BAD)/tables/hold_fec_module.log
	! $(MAKE) --no-print-directory skew-table SKEW_TABLE_TOP_NETLIST=tests/cases/handoff_bad_netlist.v \
		SKEW_TABLE_TOP_PARASITICS=$(HANDOFF_BAD)/absent SKEW_TABLE_MODES=func SKEW_TABLE_CORNERS=SS \
		TABLES=$(HANDOFF_BAD)/tables SKEW_TABLE_OUTPUT=$(HANDOFF_BAD)/skew.rst > $(HANDOFF_BAD)/skew_table.log 2>&1
	grep -q 'skew table: missing $(HANDOFF_BAD)/absent/SS.spef' $(HANDOFF_BAD)/tables/skew_func_SS.log
	@echo "handoff-bad: every bad input stopped its step"

# the table with a schedule that the layout does not meet, at SS in func only (about 10 min)
SKEW_TABLE_CASE ?= $(TABLES)/schedule_case
.PHONY: skew-table-case
skew-table-case:
	$(MAKE) --no-print-directory skew-table SKEW_TABLE_PARTITION_SCHEDULE=$(CURDIR)/tests/cases/skew_table_schedule.tcl \
		SKEW_TABLE_MODES=func SKEW_TABLE_CORNERS=SS TABLES=$(SKEW_TABLE_CASE) SKEW_TABLE_OUTPUT=$(SKEW_TABLE_CASE)/skew.rst
	grep -q '^``u_module\*/u_decode_buffer/g_bank\[0\].u_regfile/rclk``  *cases  *-60  .*(missed)$$' $(SKEW_TABLE_CASE)/skew.rst
	grep -q '^``u_module\*/u_solver_absent/\*``  .*unmatched$$' $(SKEW_TABLE_CASE)/skew.rst
