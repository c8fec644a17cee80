{
  "top": "tsp",
  "files": [
    "build/eco/layer_counters/rtl/tsp_pkg.sv",
    "build/eco/layer_counters/rtl/clock_gate.sv",
    "build/eco/layer_counters/rtl/quarter_ghost.sv",
    "build/eco/layer_counters/rtl/quarter_layer.sv",
    "build/eco/layer_counters/rtl/quarter_majority.sv",
    "build/eco/layer_counters/rtl/quarter_priority.sv",
    "build/eco/layer_counters/rtl/quarter_shift_table.sv",
    "build/eco/layer_counters/rtl/quarter_triplet.sv",
    "build/eco/layer_counters/rtl/quarter_vote_decode.sv",
    "build/eco/layer_counters/rtl/tsp_quarter.sv",
    "build/eco/layer_counters/rtl/bit_sync.sv",
    "build/eco/layer_counters/rtl/reset_sync.sv",
    "build/eco/layer_counters/rtl/sram_256x32.sv",
    "build/eco/layer_counters/rtl/sram_512x32.sv",
    "build/eco/layer_counters/rtl/tsp.sv",
    "build/eco/layer_counters/rtl/tsp_config.sv",
    "build/eco/layer_counters/rtl/tsp_hit_store.sv",
    "build/eco/layer_counters/rtl/tsp_input.sv",
    "build/eco/layer_counters/rtl/tsp_merge.sv",
    "build/eco/layer_counters/rtl/tsp_phi_ref.sv",
    "build/eco/layer_counters/rtl/tsp_readout.sv",
    "build/eco/layer_counters/rtl/tsp_record.sv",
    "build/eco/layer_counters/rtl/tsp_reg_port.sv",
    "build/eco/layer_counters/rtl/tsp_vote.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.91,
      "target_ns": 8.91
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsp_tb",
    "files": [
      "build/eco/layer_counters/tb/tsp_model.sv",
      "build/eco/layer_counters/tb/tsp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=regs +seed=1",
      "+test=resets +seed=1",
      "+test=irregular +seed=1",
      "+test=review +seed=1",
      "+test=counters +seed=1",
      "+test=counter_order +seed=1",
      "+test=counter_resets +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/layer_counters/tb/tsp_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "tsp_quarter"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tsp_func.sdc",
      "constraints/tsp_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
