{
  "top": "qrec",
  "files": [
    "rtl/qrec_pkg.sv",
    "rtl/qrec.sv",
    "rtl/qrec_bank.sv",
    "rtl/qrec_baseline.sv",
    "rtl/qrec_clock_gate.sv",
    "rtl/qrec_config.sv",
    "rtl/qrec_context.sv",
    "rtl/qrec_divider.sv",
    "rtl/qrec_front.sv",
    "rtl/qrec_hit_fifo.sv",
    "rtl/qrec_hit_free.sv",
    "rtl/qrec_hit_link.sv",
    "rtl/qrec_hit_path.sv",
    "rtl/qrec_hit_writer.sv",
    "rtl/qrec_ingress.sv",
    "rtl/qrec_interval.sv",
    "rtl/qrec_issue.sv",
    "rtl/qrec_multiplier.sv",
    "rtl/qrec_pipeline.sv",
    "rtl/qrec_pulse.sv",
    "rtl/qrec_reorder.sv",
    "rtl/qrec_reorder_entry.sv",
    "rtl/qrec_reset_sync.sv",
    "rtl/qrec_sram_1p_512x32.sv",
    "rtl/qrec_sram_1p_512x64.sv",
    "rtl/qrec_sram_2p_512x32.sv",
    "rtl/qrec_sync.sv",
    "rtl/qrec_sync_bus.sv",
    "rtl/qrec_time_base.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_link",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qrec_tb",
    "files": [
      "tb/qrec_tb_pkg.sv",
      "tb/qrec_port_checks.sv",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
      "tb/qrec_macro_shells.sv",
      "tb/qrec_macro_checks.sv",
      "tb/qrec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=config",
      "+test=same_pixel",
      "+test=late +seed=6",
      "+test=wrap20",
      "+test=wrap36",
      "+test=reset_core +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_link +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_both +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=leakage",
      "+test=link_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qrec_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/qrec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
