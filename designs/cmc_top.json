{
  "top": "cmc_top",
  "files": [
    "rtl/common/cmc_pkg.sv",
    "rtl/common/cmc_icg.sv",
    "rtl/common/cmc_link_rx.sv",
    "rtl/common/cmc_link_tx.sv",
    "rtl/common/cmc_sram_128x64.sv",
    "rtl/common/cmc_sram_256x32.sv",
    "rtl/common/cmc_sram_256x64.sv",
    "rtl/common/cmc_sync2.sv",
    "rtl/slice/cmc_slice_pkg.sv",
    "rtl/slice/cmc_slice.sv",
    "rtl/slice/cmc_slice_pending.sv",
    "rtl/slice/cmc_slice_pipeline.sv",
    "rtl/slice/cmc_slice_range.sv",
    "rtl/slice/cmc_slice_replace.sv",
    "rtl/slice/cmc_slice_request.sv",
    "rtl/slice/cmc_slice_response.sv",
    "rtl/slice/cmc_slice_uplink.sv",
    "rtl/slice/cmc_slice_writeback.sv",
    "rtl/dir/cmc_dir_pkg.sv",
    "rtl/dir/cmc_dir.sv",
    "rtl/dir/cmc_dir_banks.sv",
    "rtl/dir/cmc_dir_decide.sv",
    "rtl/dir/cmc_dir_issue.sv",
    "rtl/dir/cmc_dir_request_buffer.sv",
    "rtl/dir/cmc_dir_sequencer.sv",
    "rtl/dir/cmc_dir_txn_table.sv",
    "rtl/dir/cmc_dir_write_buffer.sv",
    "rtl/top/cmc_clkrst.sv",
    "rtl/top/cmc_cmd_queue.sv",
    "rtl/top/cmc_done_queue.sv",
    "rtl/top/cmc_event_counter.sv",
    "rtl/top/cmc_regs.sv",
    "rtl/top/cmc_sensor_readout.sv",
    "rtl/top/cmc_top.sv",
    "rtl/top/cmc_xbar_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cmc_top_tb",
    "files": [
      "model/cmc_ref_pkg.sv",
      "tb/cmc_tb_pkg.sv",
      "tb/cmc_tb_axi_master.sv",
      "tb/cmc_tb_clock.sv",
      "tb/cmc_tb_frontend.sv",
      "tb/cmc_tb_l2_side.sv",
      "tb/cmc_tb_watchdog.sv",
      "tb/cmc_tb_xbar.sv",
      "tb/cmc_top_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=inval",
      "+test=coherence",
      "+test=coherence +seed=8 +then=slice_rules",
      "+test=transitions",
      "+test=backpressure",
      "+test=axi",
      "+test=resets",
      "+test=hazards",
      "+test=races",
      "+test=reset_l2",
      "+test=protocol"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cmc_ref_pkg.sv",
  "macros": [
    "thermal_sensor",
    "cmc_slice",
    "cmc_dir",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cmc_top/config.mk",
    "sdc": [
      "constraints/cmc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_inval_round_trip_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
