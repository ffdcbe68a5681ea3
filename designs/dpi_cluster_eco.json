{
  "top": "dpi_cluster",
  "files": [
    "build/eco/rtl/dpi_pkg.sv",
    "build/eco/rtl/dpi_sync.sv",
    "build/eco/rtl/dpi_reset_sync.sv",
    "build/eco/rtl/dpi_clock_gate.sv",
    "build/eco/rtl/dpi_sram_256x128.sv",
    "build/eco/rtl/dpi_sram_256x32.sv",
    "build/eco/rtl/dpi_sram_64x21.sv",
    "build/eco/rtl/dpi_link_in.sv",
    "build/eco/rtl/dpi_bit_aligner.sv",
    "build/eco/rtl/dpi_huffman_code.sv",
    "build/eco/rtl/dpi_huffman_delay.sv",
    "build/eco/rtl/dpi_huffman_match.sv",
    "build/eco/rtl/dpi_huffman.sv",
    "build/eco/rtl/dpi_window_rotate.sv",
    "build/eco/rtl/dpi_window.sv",
    "build/eco/rtl/dpi_dfa.sv",
    "build/eco/rtl/dpi_copy_seq.sv",
    "build/eco/rtl/dpi_match_report.sv",
    "build/eco/rtl/dpi_ring_stage.sv",
    "build/eco/rtl/dpi_ring_node.sv",
    "build/eco/rtl/dpi_lane_fwd.sv",
    "build/eco/rtl/dpi_lane_ret.sv",
    "build/eco/rtl/dpi_engine.sv",
    "build/eco/rtl/dpi_dispatch.sv",
    "build/eco/rtl/dpi_merge.sv",
    "build/eco/rtl/dpi_ring_ctrl.sv",
    "build/eco/rtl/dpi_cluster.sv"
  ],
  "inc": [
    "build/eco/rtl"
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
      "build/eco/tb/dpi_bench_pkg.sv",
      "build/eco/tb/dpi_cluster_tb.sv"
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
      "+test=reset_start +order=ring_last +seed=4 +verilator+rand+reset+2",
      "+test=parity_inject",
      "+test=parity_reset_sweep",
      "+test=decoder"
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
