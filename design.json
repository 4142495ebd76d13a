{
  "top": "ssca",
  "files": [
    "rtl/ssca_pkg.sv",
    "rtl/ssca.sv",
    "rtl/ssca_accumulator.sv",
    "rtl/ssca_ahb_slave.sv",
    "rtl/ssca_clock_gate.sv",
    "rtl/ssca_correction.sv",
    "rtl/ssca_divider.sv",
    "rtl/ssca_edge_queue.sv",
    "rtl/ssca_estimator.sv",
    "rtl/ssca_lane.sv",
    "rtl/ssca_lane_capture.sv",
    "rtl/ssca_lane_fifo.sv",
    "rtl/ssca_loop.sv",
    "rtl/ssca_loop_filter.sv",
    "rtl/ssca_merge.sv",
    "rtl/ssca_out_queue.sv",
    "rtl/ssca_phase_detector.sv",
    "rtl/ssca_records.sv",
    "rtl/ssca_records_store.sv",
    "rtl/ssca_regfile.sv",
    "rtl/ssca_regfile_counter.sv",
    "rtl/ssca_repack.sv",
    "rtl/ssca_reset_sync.sv",
    "rtl/ssca_segment_tracker.sv",
    "rtl/ssca_sram_1p_256x32.sv",
    "rtl/ssca_sram_1p_256x64.sv",
    "rtl/ssca_sram_2p_128x64.sv",
    "rtl/ssca_ssc.sv",
    "rtl/ssca_sync.sv",
    "rtl/ssca_track.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ssca_tb",
    "files": [
      "tb/ssca_tb_ahb.sv",
      "tb/ssca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=ssc",
      "+test=backpressure",
      "+test=pattern",
      "+test=gap",
      "+test=lanes +offset=3",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=records",
      "+test=ahb",
      "+test=signal_loss"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssca_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ssca_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_gps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
