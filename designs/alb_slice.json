{
  "top": "alb_slice",
  "files": [
    "rtl/alb_code.v",
    "rtl/alb_clock_gate.v",
    "rtl/alb_regbus_slave.v",
    "rtl/alb_rf_128x64.v",
    "rtl/alb_sp_64x256.v",
    "rtl/alb_lane_ticks.v",
    "rtl/alb_lane_decision.v",
    "rtl/alb_lane_flowlet.v",
    "rtl/alb_lane_cost.v",
    "rtl/alb_lane_minimum.v",
    "rtl/alb_lane_rates.v",
    "rtl/alb_lane_metrics.v",
    "rtl/alb_lane_regs.v",
    "rtl/alb_lane.v",
    "rtl/alb_sp_256x64.v",
    "rtl/alb_monitor_update.v",
    "rtl/alb_monitor_opqueue.v",
    "rtl/alb_monitor_judge.v",
    "rtl/alb_monitor_bank.v",
    "rtl/alb_monitor_lowest.v",
    "rtl/alb_monitor_prober.v",
    "rtl/alb_monitor_replies.v",
    "rtl/alb_monitor_queue_codes.v",
    "rtl/alb_monitor_stream.v",
    "rtl/alb_monitor_regs.v",
    "rtl/alb_monitor.v",
    "rtl/alb_top_reset.v",
    "rtl/alb_top_regbus.v",
    "rtl/alb_top_regs.v",
    "rtl/alb_top_decoder.v",
    "rtl/alb_top_broadcast.v",
    "rtl/alb_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "alb_slice_tb",
    "files": [
      "model/alb_model_pkg.sv",
      "tb/alb_slice_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=flowlet",
      "+test=dead_line",
      "+test=dead_light",
      "+test=retry_drops",
      "+test=word",
      "+test=schedule",
      "+test=stall",
      "+test=config",
      "+test=queue",
      "+test=reset",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": [
    "model/alb_model_pkg.sv"
  ],
  "macros": [
    "alb_lane",
    "alb_monitor",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/alb_slice/config.mk",
    "sdc": [
      "constraints/alb_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
