{
  "top": "guava_ulc",
  "files": [
    "rtl/ulc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/crc32_update.sv",
    "rtl/lane_rx.sv",
    "rtl/elastic_buffer.sv",
    "rtl/parser_aligner.sv",
    "rtl/parser.sv",
    "rtl/slot_map.sv",
    "rtl/tag_queue.sv",
    "rtl/reorder_buffer.sv",
    "rtl/merge.sv",
    "rtl/reader.sv",
    "rtl/booth_encoder.sv",
    "rtl/booth_multiplier.sv",
    "rtl/combine.sv",
    "rtl/egress.sv",
    "rtl/counter_bank.sv",
    "rtl/control.sv",
    "rtl/guava_ulc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "guava_ulc_tb",
    "files": [
      "tb/ulc_tb_pkg.sv",
      "tb/guava_ulc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=gains",
      "+test=errors",
      "+test=config",
      "+test=idle_recovery",
      "+test=race",
      "+test=lane_reset +seed=3",
      "+test=core_reset +seed=5",
      "+test=min_reset +seed=7",
      "+test=stalls +seed=11",
      "+test=skew +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ulc_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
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
