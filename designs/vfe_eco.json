{
  "top": "vfe",
  "files": [
    "build/vfe_eco/rtl/vfe_clock_gate.sv",
    "build/vfe_eco/rtl/vfe_bit_sync.sv",
    "build/vfe_eco/rtl/vfe_reset_sync.sv",
    "build/vfe_eco/rtl/vfe_sram_512x32.sv",
    "build/vfe_eco/rtl/vfe_sram_256x32.sv",
    "build/vfe_eco/rtl/vfe_image_bus.sv",
    "build/vfe_eco/rtl/vfe_ingress.sv",
    "build/vfe_eco/rtl/vfe_delay_gen.sv",
    "build/vfe_eco/rtl/vfe_window.sv",
    "build/vfe_eco/rtl/vfe_tap_crossbar.sv",
    "build/vfe_eco/rtl/vfe_lane.sv",
    "build/vfe_eco/rtl/vfe_beamformer.sv",
    "build/vfe_eco/rtl/vfe_acc_port.sv",
    "build/vfe_eco/rtl/vfe_sequence_control.sv",
    "build/vfe_eco/rtl/vfe_mac.sv",
    "build/vfe_eco/rtl/vfe_correlator.sv",
    "build/vfe_eco/rtl/vfe_divider.sv",
    "build/vfe_eco/rtl/vfe_result_fifo.sv",
    "build/vfe_eco/rtl/vfe_peak.sv",
    "build/vfe_eco/rtl/vfe_ring_node.sv",
    "build/vfe_eco/rtl/vfe_ring_bridge.sv",
    "build/vfe_eco/rtl/vfe_config.sv",
    "build/vfe_eco/rtl/vfe.sv"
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
      "+test=crossing_steep",
      "+test=edges",
      "+test=range",
      "+test=config",
      "+test=corr_shift",
      "+test=eco/voids",
      "+test=eco/void_resets"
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
