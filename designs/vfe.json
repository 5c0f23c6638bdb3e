{
  "top": "vfe",
  "files": [
    "rtl/vfe_clock_gate.sv",
    "rtl/vfe_bit_sync.sv",
    "rtl/vfe_reset_sync.sv",
    "rtl/vfe_sram_512x32.sv",
    "rtl/vfe_sram_256x32.sv",
    "rtl/vfe_image_bus.sv",
    "rtl/vfe_ingress.sv",
    "rtl/vfe_delay_gen.sv",
    "rtl/vfe_window.sv",
    "rtl/vfe_tap_crossbar.sv",
    "rtl/vfe_lane.sv",
    "rtl/vfe_beamformer.sv",
    "rtl/vfe_acc_port.sv",
    "rtl/vfe_sequence_control.sv",
    "rtl/vfe_mac.sv",
    "rtl/vfe_correlator.sv",
    "rtl/vfe_divider.sv",
    "rtl/vfe_result_fifo.sv",
    "rtl/vfe_peak.sv",
    "rtl/vfe_ring_node.sv",
    "rtl/vfe_ring_bridge.sv",
    "rtl/vfe_config.sv",
    "rtl/vfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.12,
      "target_ns": 12.12
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vfe_tb",
    "files": [
      "tb/vfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=main_reset",
      "+test=ring_reset",
      "+test=crossing",
      "+test=edges",
      "+test=range",
      "+test=config",
      "+test=corr_shift",
      "+test=steep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vfe_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_emission_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
