SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# build folder under the project's build/
BUILD ?= $(abspath ../../build)/top/xcheck
RTL ?= ../../rtl

SOURCES := \
  $(RTL)/clock_gate.sv \
  $(RTL)/sync_bit.sv \
  $(RTL)/reset_sync.sv \
  $(RTL)/macros/fakeram7_256x256.sv \
  $(RTL)/macros/fakeregfile_64x64.sv \
  $(RTL)/fec_gf_pkg.sv \
  $(RTL)/fec_tx_encoder.sv \
  $(RTL)/fec_rx_syndrome.sv \
  $(RTL)/fec_rx_slots.sv \
  $(RTL)/fec_decode_buffer.sv \
  $(RTL)/fec_dispatch.sv \
  $(RTL)/fec_solver.sv \
  $(RTL)/fec_chien_forney.sv \
  $(RTL)/fec_header.sv \
  $(RTL)/fec_correct.sv \
  $(RTL)/fec_module.sv \
  $(RTL)/hb_reset_pipe.sv \
  $(RTL)/hb_reset_ctrl.sv \
  $(RTL)/hb_apb.sv \
  $(RTL)/hb_counter.sv \
  $(RTL)/hb_registers.sv \
  $(RTL)/hb_tx_buffer.sv \
  $(RTL)/hb_replay_ram.sv \
  $(RTL)/hb_tx_frame.sv \
  $(RTL)/hb_link_ctrl.sv \
  $(RTL)/hb_rx_deliver.sv \
  $(RTL)/hb_module.sv \
  $(RTL)/holbaek_fec.sv

.PHONY: all xcheck clean

all: xcheck

# four-state run: control outputs must never be unknown once reset has ended
PASS_LINE := ^holbaek_fec xcheck: 1 passed, 0 failed$$

$(BUILD)/sim: $(SOURCES) holbaek_fec_xcheck.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ -s holbaek_fec_xcheck $(SOURCES) holbaek_fec_xcheck.sv > $(BUILD)/build.log 2>&1

xcheck: $(BUILD)/sim
	timeout 1200 vvp -n $(BUILD)/sim | tee $(BUILD)/run.log
	grep -q "$(PASS_LINE)" $(BUILD)/run.log

clean:
	rm -rf $(BUILD)
