{
  "top": "sgw_partition",
  "files": [
    "rtl/sgw_pkg.sv",
    "rtl/sgw_clock_gate.sv",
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
    "rtl/sgw_partition.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sgw_tb",
    "instance": "dut.u_partition0",
    "files": [
      "rtl/sgw_clock_mux.sv",
      "rtl/sgw_sync.sv",
      "rtl/sgw_sync_set.sv",
      "rtl/sgw_reset_sync.sv",
      "rtl/sgw_lockup_latch.sv",
      "rtl/sgw_lockup_latch_high.sv",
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
      "rtl/sgw.sv",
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
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/sgw_partition/config.mk", "sdc": ["constraints/sgw_partition_func.sdc"]},
  "goal": {"figure": "bench_response_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
