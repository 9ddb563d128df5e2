# scan shift simulation of a level's final netlist, the top's with the partition's inside
SCAN_ODB ?= $(call SIGNED_RESULTS,$(LEVEL))/6_final.odb
SCAN_PARTITION_ODB ?= $(call SIGNED_RESULTS,fec_module)/6_final.odb
SCAN_OUT ?= $(BUILD)/$(LEVEL)/scan_shift
SCAN_JOBS ?= 2
scan_shift = python3 flow/scripts/scan_shift.py --jobs $(SCAN_JOBS)

.PHONY: scan-shift scan-shift-bad

scan-shift:
	$(scan_shift) --level $(LEVEL) --odb $(SCAN_ODB) --partition-odb $(SCAN_PARTITION_ODB) --out $(SCAN_OUT)

# chain 1 of the partition loses a stage and chain 2 a scan enable, and both must be caught
SCAN_BAD_SOURCE ?= $(call RESULTS,fec_module)/6_final.odb
SCAN_BAD := $(BUILD)/fec_module/scan_shift_bad
scan-shift-bad:
	rm -rf $(SCAN_BAD)
	mkdir -p $(SCAN_BAD)
	BAD_SOURCE_ODB=$(SCAN_BAD_SOURCE) BAD_ODB=$(SCAN_BAD)/scan_bad.odb \
		$(openroad_run) -log $(SCAN_BAD)/scan_bad_edit.log tests/cases/scan_bad_edit.tcl
	! $(scan_shift) --level fec_module --odb $(SCAN_BAD)/scan_bad.odb --out $(SCAN_BAD)/run > $(SCAN_BAD)/scan_shift.log 2>&1
	grep -q '^FAIL chain 1 is broken in the database' $(SCAN_BAD)/run/scan_shift.rpt
	grep -q '^FAIL chain 2: ' $(SCAN_BAD)/run/scan_shift.rpt
	test "$$(grep -c '^FAIL chain' $(SCAN_BAD)/run/scan_shift.rpt)" -eq 2
	grep -q '^chain 0 .* as sent$$' $(SCAN_BAD)/run/scan_shift.rpt
	grep -q '^chain 3 .* as sent$$' $(SCAN_BAD)/run/scan_shift.rpt
	grep '^FAIL\|^chain 1:' $(SCAN_BAD)/run/scan_shift.rpt
