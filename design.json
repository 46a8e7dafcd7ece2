{
  "top": "usrx",
  "files": [
    "rtl/usrx.v",
    "rtl/usrx_apb_slave.v",
    "rtl/usrx_blend.v",
    "rtl/usrx_booth_rows.v",
    "rtl/usrx_carry_save.v",
    "rtl/usrx_channel_gather.v",
    "rtl/usrx_clock_gate.v",
    "rtl/usrx_clocking.v",
    "rtl/usrx_demapper.v",
    "rtl/usrx_equalizer.v",
    "rtl/usrx_estimate_table.v",
    "rtl/usrx_input_stage.v",
    "rtl/usrx_llr_output.v",
    "rtl/usrx_llr_packer.v",
    "rtl/usrx_map_registers.v",
    "rtl/usrx_op_queue.v",
    "rtl/usrx_pilot_estimator.v",
    "rtl/usrx_pilot_front_end.v",
    "rtl/usrx_ranging_engine.v",
    "rtl/usrx_register_file.v",
    "rtl/usrx_reorder.v",
    "rtl/usrx_result_queue.v",
    "rtl/usrx_symbol_buffer.v",
    "rtl/usrx_synchronizer.v",
    "rtl/usrx_table_response.v",
    "rtl/usrx_table_unit.v",
    "rtl/usrx_user_table.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "usrx_tb",
    "files": [
      "tb/usrx_apb_driver.v",
      "tb/usrx_llr_monitor.v",
      "tb/usrx_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=div_sync",
      "+test=overflow",
      "+test=alternating",
      "+test=map_rewrite",
      "+test=ranging",
      "+test=orders",
      "+test=apb_tables",
      "+test=arming",
      "+test=apb_latency"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/usrx_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/usrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
