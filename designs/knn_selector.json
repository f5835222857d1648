{
  "top": "knn_selector",
  "files": [
    "rtl/knn_pkg.sv",
    "rtl/knn_station.sv",
    "rtl/knn_check_guard.sv",
    "rtl/knn_clock_gate.sv",
    "rtl/knn_sram_64x64_2p.sv",
    "rtl/knn_sel_queue.sv",
    "rtl/knn_sel_control.sv",
    "rtl/knn_fetch.sv",
    "rtl/knn_sort.sv",
    "rtl/knn_merge.sv",
    "rtl/knn_readout.sv",
    "rtl/knn_selector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "knn_tb",
    "files": [
      "rtl/knn_pkg.sv",
      "rtl/knn_station.sv",
      "rtl/knn_check_guard.sv",
      "rtl/knn_clock_gate.sv",
      "rtl/knn_sram_256x128.sv",
      "rtl/knn_sram_256x64.sv",
      "rtl/knn_sram_256x32.sv",
      "rtl/knn_pe.sv",
      "rtl/knn_array.sv",
      "rtl/knn_candidate_store.sv",
      "rtl/knn_distance.sv",
      "rtl/knn_row_store.sv",
      "rtl/knn_tile.sv",
      "rtl/knn_sram_128x64_2p.sv",
      "rtl/knn_reset.sv",
      "rtl/knn_ingress.sv",
      "rtl/knn_query_bank.sv",
      "rtl/knn_sequencer.sv",
      "rtl/knn_egress.sv",
      "rtl/knn_top.sv",
      "tb/knn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=falling",
      "+test=q_q_cfg_load_q",
      "+test=second_cloud",
      "+test=random_ready",
      "+test=malformed",
      "+test=d8_held",
      "+test=reset_mid",
      "+test=ties_extremes",
      "+test=config_after_load",
      "+test=held_blocks",
      "+test=split_load"
    ],
    "instance": "dut.u_selector",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/knn_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/knn_selector.mk",
    "sdc": [
      "constraints/knn_selector.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Exploration of Energy-Efficient Architecture for Graph-Based Point-Cloud Deep Learning"
    ]
  }
}
