{
  "top": "sgw",
  "files": [
    "rtl/sgw_pkg.sv",
    "rtl/sgw_clock_gate.sv",
    "rtl/sgw_clock_mux.sv",
    "rtl/sgw_sync.sv",
    "rtl/sgw_sync_set.sv",
    "rtl/sgw_reset_sync.sv",
    "rtl/sgw_lockup_latch.sv",
    "rtl/sgw_lockup_latch_high.sv",
    "rtl/sgw_sram_64x64.sv",
    "rtl/sgw_gather_address.sv",
    "rtl/sgw_gather_extent.sv",
    "rtl/sgw_gather.sv",
    "rtl/sgw_send_queue.sv",
    "rtl/sgw_send.sv",
    "rtl/sgw_scoreboard.sv",
    "rtl/sgw_byte_crossbar.sv",
    "rtl/sgw_response_buffer.sv",
    "rtl/sgw_response.sv",
    "rtl/sgw_mbist.sv",
    "rtl/sgw_desc_intake.sv",
    "rtl/sgw_query.sv",
    "rtl/sgw_gate_control.sv",
    "rtl/sgw_partition.sv",
    "rtl/sgw_round_robin.sv",
    "rtl/sgw_request_queue.sv",
    "rtl/sgw_credit_counter.sv",
    "rtl/sgw_send_arbiter.sv",
    "rtl/sgw_spine_mux.sv",
    "rtl/sgw_response_port.sv",
    "rtl/sgw_response_router.sv",
    "rtl/sgw_reg_port.sv",
    "rtl/sgw_reg_file.sv",
    "rtl/sgw_drop_counter.sv",
    "rtl/sgw_mbist_control.sv",
    "rtl/sgw_reset_fanout.sv",
    "rtl/sgw_scan_column.sv",
    "rtl/sgw.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk0", "period_ns": null, "target_ns": 5.0},
    {"port": "scan_clk1", "period_ns": null, "target_ns": 5.0},
    {"port": "scan_clk2", "period_ns": null, "target_ns": 5.0},
    {"port": "scan_clk3", "period_ns": null, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sgw_tb",
    "files": [
      "tb/sgw_tb_pkg.sv",
      "tb/sgw_ref_pkg.sv",
      "tb/sgw_tb_eu_pkg.sv",
      "tb/sgw_tb_receiver_pkg.sv",
      "tb/sgw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=split",
      "+test=hazard",
      "+test=collide",
      "+test=stall",
      "+test=credits",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=mbist",
      "+test=random +seed=1",
      "+test=gather"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sgw_ref_pkg.sv",
  "macros": ["fakeregfile_64x64", "sgw_partition"],
  "platform": "asap7",
  "flow": {"config": "flow/sgw/config.mk", "sdc": ["constraints/sgw_func.sdc"]},
  "goal": {"figure": "bench_outbound_load_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
