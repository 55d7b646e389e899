{
  "top": "aiu",
  "files": [
    "rtl/aiu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inv.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/aiu_chan_cmd_input.sv",
    "rtl/aiu_chan_cmd_queue.sv",
    "rtl/aiu_chan_cmd_free.sv",
    "rtl/aiu_chan_tx_stage.sv",
    "rtl/aiu_chan_flit_issue.sv",
    "rtl/aiu_chan_flit_build.sv",
    "rtl/aiu_chan_train.sv",
    "rtl/aiu_chan_tx_lane.sv",
    "rtl/aiu_chan_tx.sv",
    "rtl/aiu_chan_rx_lane.sv",
    "rtl/aiu_chan_rx_align.sv",
    "rtl/aiu_chan_rx_counter.sv",
    "rtl/aiu_chan_ot.sv",
    "rtl/aiu_chan_rbuf.sv",
    "rtl/aiu_chan_rx.sv",
    "rtl/aiu_ring_node.sv",
    "rtl/aiu_chan_status.sv",
    "rtl/aiu_chan.sv",
    "rtl/sram_sp_64x256.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/aiu_req_port.sv",
    "rtl/aiu_req_arbiter.sv",
    "rtl/aiu_req_side.sv",
    "rtl/aiu_ret_buffer.sv",
    "rtl/aiu_rsp_merge.sv",
    "rtl/aiu_join_port.sv",
    "rtl/aiu_join_record.sv",
    "rtl/aiu_port.sv",
    "rtl/aiu_ret_side.sv",
    "rtl/aiu_cfg.sv",
    "rtl/aiu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ch0_rx_clk0",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch0_rx_clk1",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch0_rx_clk2",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch0_rx_clk3",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch0_rx_clk4",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch0_rx_clk5",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch0_rx_clk6",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch0_rx_clk7",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch1_rx_clk0",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch1_rx_clk1",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch1_rx_clk2",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch1_rx_clk3",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch1_rx_clk4",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch1_rx_clk5",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch1_rx_clk6",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch1_rx_clk7",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch2_rx_clk0",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch2_rx_clk1",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch2_rx_clk2",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch2_rx_clk3",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch2_rx_clk4",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch2_rx_clk5",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch2_rx_clk6",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch2_rx_clk7",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch3_rx_clk0",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch3_rx_clk1",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch3_rx_clk2",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch3_rx_clk3",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch3_rx_clk4",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch3_rx_clk5",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch3_rx_clk6",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ch3_rx_clk7",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aiu_tb",
    "files": [
      "tb/aiu_tb_pkg.sv",
      "tb/aiu_ctrl_model.sv",
      "tb/aiu_ring_master.sv",
      "tb/aiu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/commit_hashes.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=uniform +port_pair",
      "+test=regions",
      "+test=malformed",
      "+test=link_errors",
      "+test=fab_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=commit",
      "+test=ppm",
      "+test=mixed",
      "+test=protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/aiu_tb_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "aiu_chan",
    "aiu_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/aiu/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
