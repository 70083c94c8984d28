{
  "top": "saker_irc",
  "files": [
    "rtl/irc_pkg.sv",
    "rtl/irc_inverter_program.sv",
    "rtl/irc_apply.sv",
    "rtl/irc_chest_buffer.sv",
    "rtl/irc_clock_gate.sv",
    "rtl/irc_covariance.sv",
    "rtl/irc_inverter.sv",
    "rtl/irc_inverter_convert.sv",
    "rtl/irc_inverter_fma.sv",
    "rtl/irc_inverter_multiplier.sv",
    "rtl/irc_inverter_reciprocal.sv",
    "rtl/irc_regs.sv",
    "rtl/irc_regs_handshake.sv",
    "rtl/irc_residual.sv",
    "rtl/irc_sequencer.sv",
    "rtl/irc_sequencer_counter.sv",
    "rtl/irc_sync.sv",
    "rtl/irc_tone_buffer.sv",
    "rtl/irc_weight_buffer.sv",
    "rtl/irc_weights.sv",
    "rtl/irc_weights_lane.sv",
    "rtl/irc_weights_product.sv",
    "rtl/irc_weights_reciprocal.sv",
    "rtl/irc_weights_sinr.sv",
    "rtl/saker_irc.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "saker_irc_tb",
    "files": [
      "tb/saker_irc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=lengths",
      "+test=interferer",
      "+test=sinr",
      "+test=protocol",
      "+test=config",
      "+test=saturation",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_sweep",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/saker_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
