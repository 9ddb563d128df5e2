SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# build folder under the project's build/
BUILD ?= $(abspath ../../build)/fec_module/unit
RTL ?= ../../rtl

SOURCES := \
  $(RTL)/fec_gf_pkg.sv \
  $(RTL)/clock_gate.sv \
  $(RTL)/sync_bit.sv \
  $(RTL)/reset_sync.sv \
  $(RTL)/hb_reset_pipe.sv \
  $(RTL)/macros/fakeregfile_64x64.sv \
  $(RTL)/fec_tx_encoder.sv \
  $(RTL)/fec_rx_syndrome.sv \
  $(RTL)/fec_rx_slots.sv \
  $(RTL)/fec_decode_buffer.sv \
  $(RTL)/fec_dispatch.sv \
  $(RTL)/fec_solver.sv \
  $(RTL)/fec_chien_forney.sv \
  $(RTL)/fec_header.sv \
  $(RTL)/fec_correct.sv \
  $(RTL)/fec_module.sv

# two build threads at most, and no host-specific code
VERILATOR_BUILD := verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1

PASS_LINE := ^fec_module: 1 passed, 0 failed$$

.PHONY: all lint test xcheck clean

all: lint test xcheck

lint:
	for solvers in 4 5 6 7 8; do \
	  verilator --lint-only -Wall lint.vlt $(SOURCES) --top-module fec_module -GNUM_SOLVERS=$$solvers; \
	done

$(BUILD)/solvers%/sim: $(SOURCES) fec_module_tb.sv lint.vlt
	mkdir -p $(BUILD)/solvers$*
	$(VERILATOR_BUILD) --Mdir $(BUILD)/solvers$* -o sim lint.vlt $(SOURCES) fec_module_tb.sv \
	  --top-module fec_module_tb -GNUM_SOLVERS=$* -DUNIT_SOLVERS > $(BUILD)/solvers$*/build.log 2>&1

# favourable and unfavourable crossing phase, and rx_clk a little fast and slow
test: $(BUILD)/solvers4/sim $(BUILD)/solvers8/sim
	$(BUILD)/solvers4/sim +rx_phase=0.9 | tee $(BUILD)/solvers4/fast_phase.log
	grep -q "$(PASS_LINE)" $(BUILD)/solvers4/fast_phase.log
	$(BUILD)/solvers4/sim +rx_phase=0.1 | tee $(BUILD)/solvers4/slow_phase.log
	grep -q "$(PASS_LINE)" $(BUILD)/solvers4/slow_phase.log
	$(BUILD)/solvers4/sim +rx_phase=0.5 +rx_period=0.998 | tee $(BUILD)/solvers4/fast_rx.log
	grep -q "$(PASS_LINE)" $(BUILD)/solvers4/fast_rx.log
	$(BUILD)/solvers4/sim +rx_phase=0.5 +rx_period=1.003 | tee $(BUILD)/solvers4/slow_rx.log
	grep -q "$(PASS_LINE)" $(BUILD)/solvers4/slow_rx.log
	$(BUILD)/solvers8/sim +rx_phase=0.9 | tee $(BUILD)/solvers8/fast_phase.log
	grep -q "$(PASS_LINE)" $(BUILD)/solvers8/fast_phase.log

# four-state run: control outputs must never be unknown once reset has ended
XCHECK_PASS_LINE := ^fec_module xcheck: 1 passed, 0 failed$$

$(BUILD)/xcheck/sim: $(SOURCES) fec_module_xcheck.sv
	mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -o $@ -s fec_module_xcheck $(SOURCES) fec_module_xcheck.sv > $(BUILD)/xcheck/build.log 2>&1

xcheck: $(BUILD)/xcheck/sim
	timeout 600 vvp -n $(BUILD)/xcheck/sim | tee $(BUILD)/xcheck/run.log
	grep -q "$(XCHECK_PASS_LINE)" $(BUILD)/xcheck/run.log

clean:
	rm -rf $(BUILD)
