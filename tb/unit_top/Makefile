SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD_DIR ?= $(ROOT)/build/unit_top
TX_BUFFER_BEATS ?= 10
SEED ?= 1
TESTS := sustained gaps nak stress init apb

RTL := \
  rtl/clock_gate.sv \
  rtl/sync_bit.sv \
  rtl/reset_sync.sv \
  rtl/macros/fakeram7_256x256.sv \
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
  tb/unit_top/fec_module.sv \
  tb/unit_top/latency_probe.sv \
  tb/unit_top/unit_top_tb.sv

OBJ := $(BUILD_DIR)/depth$(TX_BUFFER_BEATS)
BINARY := $(OBJ)/Vunit_top_tb

.PHONY: all lint run depth

all: lint run

lint:
	mkdir -p $(BUILD_DIR)
	cd $(ROOT) && verilator --lint-only -Wall --top-module holbaek_fec $(RTL) tb/unit_top/fec_module.sv 2>&1 | tee $(BUILD_DIR)/lint.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(BINARY): $(addprefix $(ROOT)/,$(RTL) $(BENCH))
	mkdir -p $(OBJ)
	cd $(ROOT) && verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	  -j 2 --timescale 1ns/1ps --top-module unit_top_tb -GTX_BUFFER_BEATS=$(TX_BUFFER_BEATS) \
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

# a buffer one entry short must lose the rate, which shows that the default is the smallest
depth:
	$(MAKE) TX_BUFFER_BEATS=$(shell expr $(TX_BUFFER_BEATS) - 1) $(BUILD_DIR)/depth$(shell expr $(TX_BUFFER_BEATS) - 1)/Vunit_top_tb
	cd $(ROOT) && timeout 60 $(BUILD_DIR)/depth$(shell expr $(TX_BUFFER_BEATS) - 1)/Vunit_top_tb +test=sustained > $(BUILD_DIR)/depth.log 2>&1; \
	  grep "beats accepted" $(BUILD_DIR)/depth.log; \
	  ! grep -q "BENCH PASS" $(BUILD_DIR)/depth.log
