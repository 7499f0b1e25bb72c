{
  "top": "cmc_dir",
  "files": [
    "rtl/common/cmc_pkg.sv",
    "rtl/common/cmc_icg.sv",
    "rtl/common/cmc_link_rx.sv",
    "rtl/common/cmc_link_tx.sv",
    "rtl/common/cmc_sram_256x32.sv",
    "rtl/common/cmc_sync2.sv",
    "rtl/dir/cmc_dir_pkg.sv",
    "rtl/dir/cmc_dir.sv",
    "rtl/dir/cmc_dir_banks.sv",
    "rtl/dir/cmc_dir_decide.sv",
    "rtl/dir/cmc_dir_issue.sv",
    "rtl/dir/cmc_dir_request_buffer.sv",
    "rtl/dir/cmc_dir_sequencer.sv",
    "rtl/dir/cmc_dir_txn_table.sv",
    "rtl/dir/cmc_dir_write_buffer.sv"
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
    "sync": true
  },
  "bench": {
    "top": "cmc_top_tb",
    "files": [
      "rtl/common/cmc_sram_128x64.sv",
      "rtl/common/cmc_sram_256x64.sv",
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
      "rtl/top/cmc_clkrst.sv",
      "rtl/top/cmc_cmd_queue.sv",
      "rtl/top/cmc_done_queue.sv",
      "rtl/top/cmc_event_counter.sv",
      "rtl/top/cmc_regs.sv",
      "rtl/top/cmc_sensor_readout.sv",
      "rtl/top/cmc_top.sv",
      "rtl/top/cmc_xbar_stage.sv",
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
    "instance": "dut.u_dir",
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cmc_dir/config.mk",
    "sdc": [
      "constraints/cmc_dir.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
