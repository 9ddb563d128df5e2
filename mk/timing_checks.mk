# clock insertion and skew, and flat timing across the hierarchy, in sessions of their own
CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 3600
SIGNOFF_OUT ?= $(BUILD)/signoff
check_openroad = timeout $(CHECK_TIMEOUT) openroad -exit -no_init -threads $(CHECK_THREADS)
check_sta = timeout $(CHECK_TIMEOUT) sta -no_init -exit
check_env = PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME)

.PHONY: clock-skew clock-skew-bad flat-timing flat-timing-bad

# clock skew after the tree (placement parasitics) or after routing (sign-off's netlist and SPEF)
STAGE ?= cts
SKEW_OUT ?= $(CHECKS)/clock_skew/$(LEVEL)_$(STAGE)
SKEW_ODB ?= $(call RESULTS,$(LEVEL))/4_cts.odb
SKEW_PARTITION_ODB ?= $(call RESULTS,fec_module)/4_cts.odb
SKEW_SCHEDULE ?= $(CURDIR)/flow/$(LEVEL)/skew_schedule.tcl
ifeq ($(STAGE),final)
SKEW_NETLIST ?= $(SIGNOFF_OUT)/$(LEVEL)/layout/final.v
SKEW_SPEF ?= $(SIGNOFF_OUT)/$(LEVEL)/parasitics/SS.spef
SKEW_PARTITION_NETLIST ?= $(SIGNOFF_OUT)/fec_module/layout/final.v
SKEW_PARTITION_SPEF ?= $(SIGNOFF_OUT)/fec_module/parasitics/SS.spef
else
SKEW_NETLIST ?= $(SKEW_OUT)/$(LEVEL).v
SKEW_SPEF ?= $(SKEW_OUT)/$(LEVEL).spef
SKEW_PARTITION_NETLIST ?= $(SKEW_OUT)/fec_module.v
SKEW_PARTITION_SPEF ?= $(SKEW_OUT)/fec_module.spef
endif

# netlist and placement parasitics of a database: level, database, netlist, SPEF, log
skew_export = SKEW_LEVEL=$(1) SKEW_EXPORT_ODB=$(2) SKEW_NETLIST=$(3) SKEW_SPEF=$(4) $(check_env) \
	$(check_openroad) -log $(5) flow/scripts/clock_skew.tcl > /dev/null || (tail -3 $(5); false)
skew_check = SKEW_LEVEL=$(LEVEL) SKEW_NETLIST=$(SKEW_NETLIST) SKEW_SPEF=$(SKEW_SPEF) \
	SKEW_PARTITION_NETLIST=$(SKEW_PARTITION_NETLIST) SKEW_PARTITION_SPEF=$(SKEW_PARTITION_SPEF) \
	SKEW_SDC=$(CURDIR)/flow/sdc/$(LEVEL)_func.sdc SKEW_PARTITION_SCHEDULE=$(CURDIR)/flow/fec_module/skew_schedule.tcl $(check_env)

clock-skew:
	$(if $(filter cts final,$(STAGE)),,$(error STAGE must be cts or final))
	rm -rf $(SKEW_OUT)
	mkdir -p $(SKEW_OUT)
ifeq ($(STAGE),cts)
	$(call skew_export,$(LEVEL),$(SKEW_ODB),$(SKEW_NETLIST),$(SKEW_SPEF),$(SKEW_OUT)/export_$(LEVEL).log)
	$(if $(filter holbaek_fec,$(LEVEL)),$(call skew_export,fec_module,$(SKEW_PARTITION_ODB),$(SKEW_PARTITION_NETLIST),$(SKEW_PARTITION_SPEF),$(SKEW_OUT)/export_fec_module.log))
endif
	status=0; \
	$(skew_check) SKEW_SCHEDULE=$(SKEW_SCHEDULE) SKEW_REPORT=$(SKEW_OUT)/clock_skew.rpt \
		$(check_sta) flow/scripts/clock_skew.tcl > $(SKEW_OUT)/clock_skew.log 2>&1 || status=1; \
	grep '^Error' $(SKEW_OUT)/clock_skew.log; \
	cat $(SKEW_OUT)/clock_skew_sinks.rpt; \
	tclsh flow/scripts/read_check.tcl $(SKEW_OUT)/clock_skew.rpt || status=1; \
	exit $$status

# the partition's tree with two registers delayed and one unclocked, and a schedule that breaks every
# rule; the edited netlist and SPEF are passed as after routing, so the check exports nothing itself
SKEW_BAD ?= $(CHECKS)/clock_skew_bad
SKEW_BAD_ODB ?= $(call RESULTS,fec_module)/4_cts.odb
clock-skew-bad:
	rm -rf $(SKEW_BAD)
	mkdir -p $(SKEW_BAD)
	SKEW_EXPORT_EDIT=$(CURDIR)/tests/cases/clock_skew_bad_edit.tcl \
		$(call skew_export,fec_module,$(SKEW_BAD_ODB),$(SKEW_BAD)/fec_module.v,$(SKEW_BAD)/fec_module.spef,$(SKEW_BAD)/export.log)
	grep '^delayed' $(SKEW_BAD)/export.log
	! $(MAKE) --no-print-directory clock-skew LEVEL=fec_module STAGE=final SKEW_OUT=$(SKEW_BAD)/run \
		SKEW_NETLIST=$(SKEW_BAD)/fec_module.v SKEW_SPEF=$(SKEW_BAD)/fec_module.spef \
		SKEW_SCHEDULE=$(CURDIR)/tests/cases/clock_skew_bad_schedule.tcl > $(SKEW_BAD)/clock_skew.log 2>&1
	tclsh flow/scripts/expect_failures.tcl $(SKEW_BAD)/run/clock_skew.rpt sinks schedule insertion skew
	test "$$(grep -c '^FAIL schedule' $(SKEW_BAD)/run/clock_skew.rpt)" -eq 4
	set -f; pins="$$(sed -n 's/^delayed \(.*\) and \(.*\), unclocked .*/\1 \2/p' $(SKEW_BAD)/export.log)"; \
	test "$$(echo $$pins | wc -w)" -eq 2 || exit 1; \
	for pin in $$pins; do \
		grep '^FAIL insertion: ' $(SKEW_BAD)/run/clock_skew.rpt | grep -F "$$pin" || exit 1; done

# flat timing of the top with the partition inside, one session for each mode
# and corner, FLAT_JOBS of them at a time
FLAT_OUT ?= $(CHECKS)/flat_timing
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS TT FF
FLAT_JOBS ?= 3
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/holbaek_fec/layout/final.v
FLAT_PARTITION_NETLIST ?= $(SIGNOFF_OUT)/fec_module/layout/final.v
# folders with CORNER.spef, or none for ideal wires
FLAT_TOP_PARASITICS ?= $(SIGNOFF_OUT)/holbaek_fec/parasitics
FLAT_PARTITION_PARASITICS ?= $(SIGNOFF_OUT)/fec_module/parasitics
flat_spef = $(if $(filter none,$(1)),none,$(1)/$(2).spef)

# one session: mode and corner as $$1 and $$2 of a shell
flat_session = FLAT_MODE=$$1 FLAT_CORNER=$$2 FLAT_REPORT=$(FLAT_OUT)/$$1_$$2/flat_timing.rpt \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	FLAT_TOP_SPEF=$(call flat_spef,$(FLAT_TOP_PARASITICS),$$2) \
	FLAT_PARTITION_SPEF=$(call flat_spef,$(FLAT_PARTITION_PARASITICS),$$2) $(check_env) \
	$(check_sta) flow/scripts/flat_timing.tcl > $(FLAT_OUT)/$$1_$$2.log 2>&1

flat-timing:
	rm -rf $(FLAT_OUT)
	mkdir -p $(FLAT_OUT)
	status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do echo $$mode $$corner; done; done | \
		xargs -P $(FLAT_JOBS) -n 2 sh -c '$(flat_session)' flat || status=1; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		grep '^PASS\|^FAIL\|^Error' $(FLAT_OUT)/$${mode}_$$corner.log; \
		tclsh flow/scripts/read_check.tcl $(FLAT_OUT)/$${mode}_$$corner/flat_timing.rpt || status=1; \
	done; done; \
	exit $$status

# the partition's netlist with a slow data path and a late clock, both on rx_clk
FLAT_BAD ?= $(CHECKS)/flat_timing_bad
flat-timing-bad:
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)
	BAD_NETLIST=$(FLAT_PARTITION_NETLIST) BAD_OUTPUT=$(FLAT_BAD)/fec_module.v $(check_env) \
		$(check_sta) tests/cases/flat_timing_bad_edit.tcl > $(FLAT_BAD)/edit.log 2>&1 || (tail $(FLAT_BAD)/edit.log; false)
	grep '^slowed\|^delayed' $(FLAT_BAD)/edit.log
	! $(MAKE) --no-print-directory flat-timing FLAT_OUT=$(FLAT_BAD)/run FLAT_MODES=func \
		FLAT_PARTITION_NETLIST=$(FLAT_BAD)/fec_module.v > $(FLAT_BAD)/flat_timing.log 2>&1
	tclsh flow/scripts/expect_failures.tcl $(FLAT_BAD)/run/func_SS/flat_timing.rpt setup
	tclsh flow/scripts/expect_failures.tcl $(FLAT_BAD)/run/func_FF/flat_timing.rpt hold
	pin="$$(sed -n 's/^slowed //p' $(FLAT_BAD)/edit.log)"; \
	test -n "$$pin" && grep '^setup ' $(FLAT_BAD)/run/func_SS/violations.txt | grep -F " u_module0/$$pin"
	pin="$$(sed -n 's/^delayed the clock at //p' $(FLAT_BAD)/edit.log)"; \
	test -n "$$pin" && grep '^hold ' $(FLAT_BAD)/run/func_FF/violations.txt | grep -F " u_module0/$$pin"
