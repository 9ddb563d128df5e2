{
  "top": "holbaek_fec",
  "files": [
    "rtl/fec_gf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/macros/fakeregfile_64x64.sv",
    "rtl/macros/fakeram7_256x256.sv",
    "rtl/fec_tx_encoder.sv",
    "rtl/fec_rx_syndrome.sv",
    "rtl/fec_rx_slots.sv",
    "rtl/fec_decode_buffer.sv",
    "rtl/fec_dispatch.sv",
    "rtl/fec_solver.sv",
    "rtl/fec_chien_forney.sv",
    "rtl/fec_header.sv",
    "rtl/fec_correct.sv",
    "rtl/fec_module.sv",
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
    "rtl/holbaek_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "holbaek_fec_tb",
    "files": [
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
    "fakeram7_256x256",
    "fakeregfile_64x64",
    "fec_module"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/holbaek_fec/config.mk",
    "sdc": [
      "flow/sdc/holbaek_fec_func.sdc"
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
