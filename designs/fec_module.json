{
  "top": "fec_module",
  "files": [
    "rtl/fec_gf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/hb_reset_pipe.sv",
    "rtl/macros/fakeregfile_64x64.sv",
    "rtl/fec_tx_encoder.sv",
    "rtl/fec_rx_syndrome.sv",
    "rtl/fec_rx_slots.sv",
    "rtl/fec_decode_buffer.sv",
    "rtl/fec_dispatch.sv",
    "rtl/fec_solver.sv",
    "rtl/fec_chien_forney.sv",
    "rtl/fec_header.sv",
    "rtl/fec_correct.sv",
    "rtl/fec_module.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_srst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "holbaek_fec_tb",
    "files": [
      "rtl/macros/fakeram7_256x256.sv",
      "rtl/hb_reset_pipe.sv",
      "rtl/hb_reset_ctrl.sv",
      "rtl/hb_apb.sv",
      "rtl/hb_counter.sv",
      "rtl/hb_registers.sv",
      "rtl/hb_tx_buffer.sv",
      "rtl/hb_replay_ram.sv",
      "rtl/hb_tx_frame.sv",
      "rtl/hb_link_ctrl.sv",
      "rtl/hb_rx_deliver.sv",
      "rtl/hb_module.sv",
      "rtl/holbaek_fec.sv",
      "tb/holbaek_tb_pkg.sv",
      "tb/link_partner.sv",
      "tb/adapter_driver.sv",
      "tb/holbaek_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_module0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=errors +seed=2",
      "+test=replay +seed=3",
      "+test=stalls +seed=4",
      "+test=nak_positions +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_rx +seed=7",
      "+test=reset_apb +seed=8",
      "+test=resets_together +seed=9",
      "+test=init +seed=1",
      "+test=apb +seed=11",
      "+test=corners +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/holbaek_ref.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fec_module/config.mk",
    "sdc": [
      "flow/sdc/fec_module_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
