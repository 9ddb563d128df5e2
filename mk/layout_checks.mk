# layout targets that sign-off does not measure: partition utilization and
# channels, slvt share and hold buffer area, on a level's final database
LAYOUT_CHECKS = $(BUILD)/checks/layout/$(LEVEL)
# by default the variant that each level's sign-off judges (PARTITION_VARIANT,
# TOP_VARIANT in the Makefile): make signoff 2 read the top's base variant,
# before its ECOs
SIGNED_RESULTS = $(BUILD)/$(1)/results/asap7/$(1)/$(if $(filter fec_module,$(1)),$(PARTITION_VARIANT),$(TOP_VARIANT))
LAYOUT_ODB = $(if $(ODB),$(ODB),$(call SIGNED_RESULTS,$(LEVEL))/6_final.odb)
LAYOUT_SLVT_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
layout_openroad = openroad -exit -no_init -no_splash -threads 1

.PHONY: layout-checks layout-checks-bad xcheck-top xcheck-top-bad

layout-checks:
	@test "$(LEVEL)" = fec_module -o "$(LEVEL)" = holbaek_fec || (echo "LEVEL is $(LEVEL), not fec_module or holbaek_fec"; false)
	mkdir -p $(LAYOUT_CHECKS)
	status=0; \
	for check in utilization vt_share hold_buffers; do \
	  rm -f $(LAYOUT_CHECKS)/$$check.rpt; \
	  CHECK_ODB=$(LAYOUT_ODB) CHECK_LEVEL=$(LEVEL) CHECK_REPORT=$(LAYOUT_CHECKS)/$$check.rpt PROJECT_DIR=$(CURDIR) \
	    $(layout_openroad) -log $(LAYOUT_CHECKS)/$$check.log flow/scripts/check_$$check.tcl || status=1; \
	  tclsh flow/scripts/read_check.tcl $(LAYOUT_CHECKS)/$$check.rpt || status=1; \
	done; \
	exit $$status

# the level's database with its partitions too close or utilization too high,
# slvt swapped in and hold buffers added must fail each check
layout-checks-bad:
	@test "$(LEVEL)" = fec_module -o "$(LEVEL)" = holbaek_fec || (echo "LEVEL is $(LEVEL), not fec_module or holbaek_fec"; false)
	rm -rf $(LAYOUT_CHECKS)/bad
	mkdir -p $(LAYOUT_CHECKS)/bad
	BAD_SOURCE_ODB=$(LAYOUT_ODB) BAD_LEVEL=$(LEVEL) BAD_ODB=$(LAYOUT_CHECKS)/bad/layout_bad.odb BAD_SLVT_LEF=$(LAYOUT_SLVT_LEF) PROJECT_DIR=$(CURDIR) \
		$(layout_openroad) -log $(LAYOUT_CHECKS)/bad/layout_bad_edit.log tests/cases/layout_bad_edit.tcl
	! $(MAKE) --no-print-directory layout-checks LEVEL=$(LEVEL) ODB=$(LAYOUT_CHECKS)/bad/layout_bad.odb \
		LAYOUT_CHECKS=$(LAYOUT_CHECKS)/bad > $(LAYOUT_CHECKS)/bad/layout_checks.log 2>&1
	tclsh flow/scripts/expect_failures.tcl $(LAYOUT_CHECKS)/bad/utilization.rpt $(if $(filter fec_module,$(LEVEL)),utilization,channels)
	tclsh flow/scripts/expect_failures.tcl $(LAYOUT_CHECKS)/bad/vt_share.rpt slvt_share
	tclsh flow/scripts/expect_failures.tcl $(LAYOUT_CHECKS)/bad/hold_buffers.rpt hold_buffers

# four-state simulation of the top: no control output unknown after reset
XCHECK_TOP = $(BUILD)/checks/xcheck_top
xcheck-top:
	$(MAKE) --no-print-directory -C tb/xcheck_top xcheck BUILD=$(XCHECK_TOP)

# a copy of the RTL with one control register's reset removed must fail on unknown outputs
xcheck-top-bad:
	rm -rf $(XCHECK_TOP)/bad
	tclsh tests/cases/xcheck_bad_edit.tcl $(CURDIR)/rtl $(XCHECK_TOP)/bad/rtl
	! $(MAKE) --no-print-directory -C tb/xcheck_top xcheck BUILD=$(XCHECK_TOP)/bad/build RTL=$(XCHECK_TOP)/bad/rtl \
		> $(XCHECK_TOP)/bad/xcheck.log 2>&1
	grep -E "^holbaek_fec xcheck: [1-9][0-9]* cycles with an unknown control output$$" $(XCHECK_TOP)/bad/build/run.log
