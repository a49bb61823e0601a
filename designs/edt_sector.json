{
  "top": "edt_sector",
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
    "rtl/edt_sector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_fe",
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
      "port": "rst_fe_n",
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
      "rtl/edt_weight_ram.sv",
      "rtl/edt_sector_status.sv",
      "rtl/edt_arbiter.sv",
      "rtl/edt_energy_lane.sv",
      "rtl/edt_record_fifo.sv",
      "rtl/edt_top_config.sv",
      "rtl/edt_top.sv",
      "model/edt_model_pkg.sv",
      "tb/edt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_sector0",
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
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/edt_sector/config.mk",
    "sdc": [
      "constraints/edt_sector.func.sdc"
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
