{
  "top": "dpi_cluster",
  "files": [
    "rtl/dpi_pkg.sv",
    "rtl/dpi_sync.sv",
    "rtl/dpi_reset_sync.sv",
    "rtl/dpi_clock_gate.sv",
    "rtl/dpi_sram_256x128.sv",
    "rtl/dpi_sram_256x32.sv",
    "rtl/dpi_sram_64x21.sv",
    "rtl/dpi_link_in.sv",
    "rtl/dpi_bit_aligner.sv",
    "rtl/dpi_huffman_code.sv",
    "rtl/dpi_huffman_delay.sv",
    "rtl/dpi_huffman_match.sv",
    "rtl/dpi_huffman.sv",
    "rtl/dpi_window_rotate.sv",
    "rtl/dpi_window.sv",
    "rtl/dpi_dfa.sv",
    "rtl/dpi_copy_seq.sv",
    "rtl/dpi_match_report.sv",
    "rtl/dpi_ring_stage.sv",
    "rtl/dpi_ring_node.sv",
    "rtl/dpi_lane_fwd.sv",
    "rtl/dpi_lane_ret.sv",
    "rtl/dpi_engine.sv",
    "rtl/dpi_dispatch.sv",
    "rtl/dpi_merge.sv",
    "rtl/dpi_ring_ctrl.sv",
    "rtl/dpi_cluster.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpi_cluster_tb",
    "files": [
      "tb/dpi_bench_pkg.sv",
      "tb/dpi_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=every_slot",
      "+test=load_while_streaming",
      "+test=resets +seed=1 +verilator+rand+reset+2",
      "+test=reset_sweep +seed=5",
      "+test=reset_start +order=together +seed=2 +verilator+rand+reset+2",
      "+test=reset_start +order=core_last +seed=3 +verilator+rand+reset+2",
      "+test=reset_start +order=ring_last +seed=4 +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dpi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x21",
    "dpi_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dpi_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
