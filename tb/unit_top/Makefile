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

.PHONY: all lint run depth

all: lint run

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
