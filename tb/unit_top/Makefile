SHELL := /bin/bash
ROOT := $(abspath ../..)
# build folder under the project's build/
BUILD_DIR ?= $(abspath ../../build)/top/unit_top
TX_BUFFER_BEATS ?= 10
RX_FIFO_BEATS ?= 6
SEED ?= 1
TESTS := sustained gaps nak stress init rxreset apb counters

RTL := \
  rtl/clock_gate.sv \
  rtl/sync_bit.sv \
  rtl/reset_sync.sv \
  rtl/macros/fakeram7_256x256.sv \
  rtl/macros/fakeregfile_64x64.sv \
  rtl/fec_gf_pkg.sv \
  rtl/fec_tx_encoder.sv \
  rtl/fec_rx_syndrome.sv \
  rtl/fec_rx_slots.sv \
  rtl/fec_decode_buffer.sv \
  rtl/fec_dispatch.sv \
  rtl/fec_solver.sv \
  rtl/fec_chien_forney.sv \
  rtl/fec_header.sv \
  rtl/fec_correct.sv \
  rtl/fec_module.sv \
  rtl/hb_reset_pipe.sv \
  rtl/hb_reset_ctrl.sv \
  rtl/hb_apb.sv \
  rtl/hb_counter.sv \
  rtl/hb_registers.sv \
  rtl/hb_tx_buffer.sv \
  rtl/hb_replay_ram.sv \
  rtl/hb_tx_frame.sv \
  rtl/hb_link_ctrl.sv \
  rtl/hb_rx_deliver.sv \
  rtl/hb_module.sv \
  rtl/holbaek_fec.sv

BENCH := \
  tb/unit_top/latency_probe.sv \
  tb/unit_top/unit_top_tb.sv

OBJ := $(BUILD_DIR)/tx$(TX_BUFFER_BEATS)_rx$(RX_FIFO_BEATS)
BINARY := $(OBJ)/Vunit_top_tb

.PHONY: all lint run depth reset-edges reset-edges-bad reset-edges-skew-bad

all: lint run reset-edges

# the partition's own waivers apply to its files
lint:
	mkdir -p $(BUILD_DIR)
	cd $(ROOT) && verilator --lint-only -Wall --top-module holbaek_fec tb/unit/lint.vlt $(RTL) 2>&1 | tee $(BUILD_DIR)/lint.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(BINARY): $(addprefix $(ROOT)/,$(RTL) $(BENCH))
	mkdir -p $(OBJ)
	cd $(ROOT) && verilator --binary --timing --assert --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style \
	  -j 2 --timescale 1ns/1ps --top-module unit_top_tb \
	  -GTX_BUFFER_BEATS=$(TX_BUFFER_BEATS) -GRX_FIFO_BEATS=$(RX_FIFO_BEATS) \
	  --Mdir $(OBJ) $(RTL) $(BENCH) > $(OBJ)/build.log 2>&1

# every run must end in BENCH PASS within a minute, ahead of the simulator's own report
run: $(BINARY)
	@status=0; \
	for test in $(TESTS); do \
	  cd $(ROOT) && timeout 60 $(BINARY) +test=$$test +seed=$(SEED) > $(OBJ)/$$test.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(OBJ)/$$test.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(OBJ)/$$test.log; then \
	    echo "PASS $$test"; \
	  else \
	    echo "FAIL $$test (see $(OBJ)/$$test.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# a flit buffer one entry short must lose the rate, which shows that the default is the
# smallest. the short run must finish and fail on the rate check alone
SHORT := $(shell expr $(TX_BUFFER_BEATS) - 1)

depth:
	$(MAKE) TX_BUFFER_BEATS=$(SHORT) $(BUILD_DIR)/tx$(SHORT)_rx$(RX_FIFO_BEATS)/Vunit_top_tb
	cd $(ROOT) && timeout 60 $(BUILD_DIR)/tx$(SHORT)_rx$(RX_FIFO_BEATS)/Vunit_top_tb +test=sustained > $(BUILD_DIR)/depth.log 2>&1
	grep "beats accepted" $(BUILD_DIR)/depth.log
	grep -q "does not sustain one flit per nine cycles" $(BUILD_DIR)/depth.log
	test "$$(grep -c '^ERROR' $(BUILD_DIR)/depth.log)" = "$$(grep -c 'does not sustain one flit per nine cycles' $(BUILD_DIR)/depth.log)"
	grep -q "^BENCH FAIL" $(BUILD_DIR)/depth.log

# every reset must reach the synchronous logic at an edge of its own clock, and apb
# transfers cut by a reset must end once, with an error. RESET_EDGES_RTL points the
# bench at another copy of the rtl
RESET_EDGES_RTL ?= $(ROOT)/rtl
RESET_EDGES_DIR ?= $(BUILD_DIR)/reset_edges
RESET_EDGES_SOURCES := $(patsubst rtl/%,$(RESET_EDGES_RTL)/%,$(RTL)) $(ROOT)/tb/unit_top/reset_edges_tb.sv

$(RESET_EDGES_DIR)/Vreset_edges_tb: $(RESET_EDGES_SOURCES)
	mkdir -p $(RESET_EDGES_DIR)
	verilator --binary --timing --assert --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style \
	  -j 2 --timescale 1ns/1ps --top-module reset_edges_tb \
	  --Mdir $(RESET_EDGES_DIR) $(RESET_EDGES_SOURCES) > $(RESET_EDGES_DIR)/build.log 2>&1

reset-edges: $(RESET_EDGES_DIR)/Vreset_edges_tb
	@cd $(ROOT) && timeout 120 $< > $(RESET_EDGES_DIR)/run.log 2>&1; status=$$?; \
	verdict="$$(grep -E '^(PASS|FAIL) reset_edges' $(RESET_EDGES_DIR)/run.log | tail -n 1)"; \
	echo "$${verdict:-FAIL reset_edges (no verdict, see $(RESET_EDGES_DIR)/run.log)}"; \
	test $$status -eq 0 -a "$$verdict" = "PASS reset_edges"

# the rtl with both reset pipelines bypassed must fail on resets that change between edges
RESET_EDGES_BAD := $(BUILD_DIR)/reset_edges_bad

reset-edges-bad:
	rm -rf $(RESET_EDGES_BAD)
	tclsh $(ROOT)/tests/cases/reset_edges_bad_edit.tcl $(ROOT)/rtl $(RESET_EDGES_BAD)/rtl
	! $(MAKE) --no-print-directory reset-edges RESET_EDGES_RTL=$(RESET_EDGES_BAD)/rtl RESET_EDGES_DIR=$(RESET_EDGES_BAD) \
	  > $(RESET_EDGES_BAD)/make.log 2>&1
	grep -E "^FAIL reset_edges " $(RESET_EDGES_BAD)/run.log
	grep -E "^changes between clock edges: apb [1-9][0-9]*, core 0, rx [1-9][0-9]*$$" $(RESET_EDGES_BAD)/run.log

# the same rtl, with the apb reset reaching part of hb_apb 20 ps after the rest, must
# hang a transfer and repeat a previous access. without the skew the fall reaches
# every register at once and the transfer checks never trip
RESET_EDGES_SKEW_BAD := $(BUILD_DIR)/reset_edges_skew_bad

reset-edges-skew-bad:
	rm -rf $(RESET_EDGES_SKEW_BAD)
	tclsh $(ROOT)/tests/cases/reset_edges_bad_edit.tcl $(ROOT)/rtl $(RESET_EDGES_SKEW_BAD)/rtl
	tclsh $(ROOT)/tests/cases/reset_edges_skew_edit.tcl $(RESET_EDGES_SKEW_BAD)/rtl
	! $(MAKE) --no-print-directory reset-edges RESET_EDGES_RTL=$(RESET_EDGES_SKEW_BAD)/rtl RESET_EDGES_DIR=$(RESET_EDGES_SKEW_BAD) \
	  > $(RESET_EDGES_SKEW_BAD)/make.log 2>&1
	grep -E "^FAIL reset_edges " $(RESET_EDGES_SKEW_BAD)/run.log
	grep -E "^ERROR at [0-9]+ ps: transfer [0-9]+ \(kind [0-9]+\) not complete after [0-9]+ cycles$$" $(RESET_EDGES_SKEW_BAD)/run.log
	grep -E "^transfer failures: not complete [1-9][0-9]*, previous access again [1-9][0-9]*, " $(RESET_EDGES_SKEW_BAD)/run.log
