{
  "top": "edt_top",
  "files": [
    "rtl/edt_sync.sv",
    "rtl/edt_reset_sync.sv",
    "rtl/edt_clock_gate.sv",
    "rtl/edt_sample_ram.sv",
    "rtl/edt_write_time.sv",
    "rtl/edt_sample_write.sv",
    "rtl/edt_gain_lane.sv",
    "rtl/edt_adder_tree.sv",
    "rtl/edt_tap_lane.sv",
    "rtl/edt_config_copy.sv",
    "rtl/edt_ring_segment.sv",
    "rtl/edt_sector.sv",
    "rtl/edt_weight_ram.sv",
    "rtl/edt_sector_status.sv",
    "rtl/edt_arbiter.sv",
    "rtl/edt_energy_lane.sv",
    "rtl/edt_record_fifo.sv",
    "rtl/edt_top_config.sv",
    "rtl/edt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_fe0",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_fe1",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_fe2",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_fe3",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fe1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fe2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fe3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edt_tb",
    "files": [
      "model/edt_model_pkg.sv",
      "tb/edt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=live",
      "+test=fe_reset_phase",
      "+test=fe_stop",
      "+test=backpressure",
      "+test=cfg_reset",
      "+test=domain_reset",
      "+test=min_reset",
      "+test=config_traffic",
      "+test=backlog",
      "+test=core_reset_marks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/edt_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "edt_sector"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/edt_top/config.mk",
    "sdc": [
      "constraints/edt_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_electron_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Flexible Implementation of High-Performance FIR Filter on Xilinx FPGAs"
    ]
  }
}
