{
  "top": "chilkat_rtr",
  "files": [
    "rtl/ckr_pkg.sv",
    "rtl/chilkat_rtr.sv",
    "rtl/ckr_apb_slave.sv",
    "rtl/ckr_clock_gate.sv",
    "rtl/ckr_crossbar.sv",
    "rtl/ckr_downlink_table.sv",
    "rtl/ckr_ejection_unit.sv",
    "rtl/ckr_event_counter.sv",
    "rtl/ckr_flush_counter.sv",
    "rtl/ckr_injection_unit.sv",
    "rtl/ckr_input_unit.sv",
    "rtl/ckr_link_fsm.sv",
    "rtl/ckr_link_power.sv",
    "rtl/ckr_output_unit.sv",
    "rtl/ckr_reg_file.sv",
    "rtl/ckr_regs.sv",
    "rtl/ckr_reset_sync.sv",
    "rtl/ckr_route_unit.sv",
    "rtl/ckr_rr_arbiter.sv",
    "rtl/ckr_sram_1p256x32.sv",
    "rtl/ckr_sram_2p128x64.sv",
    "rtl/ckr_switch_alloc.sv",
    "rtl/ckr_sync.sv",
    "rtl/ckr_vc_alloc.sv",
    "rtl/ckr_vc_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_apb",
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
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chilkat_rtr_tb",
    "files": [
      "tb/ckr_tb_pkg.sv",
      "tb/ckr_tb_link.sv",
      "tb/ckr_tb_bridge.sv",
      "tb/chilkat_rtr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=queued_routes,inherit_fairness,dateline_ring_y",
      "+test=table_down_up,down_under_stream,lost_then_down",
      "+test=core_reset_traffic,apb_reset_traffic,lost_flood",
      "+test=sleep_under_worm,sleep_wake_queued,link_reset_worm",
      "+test=two_sided_sleep,sleep_answer_delay,lost_states",
      "+test=core_reset_bridge,lost_link,lost_under_load",
      "+test=bridge_reset,fall_single_flits,fall_tails",
      "+test=reset_held_packet,reset_closed_worm,lost_sweep,closed_tail_heads",
      "+test=far_reset_asleep,fall_under_stream,fall_two_cycles,core_reset_short_pulse",
      "+test=down_queued_head,reset_grants,down_clear_waking,vc_turnover_rate,inherit_turnover_rate",
      "+test=reset_offsets,configure_gate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ckr_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/chilkat_rtr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A High-Performance Optoelectronic Interconnect Router: Using Increased Bandwidth to Enable Latency Reduction"
    ]
  }
}
