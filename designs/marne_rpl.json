{
 "top": "marne_rpl",
 "files": [
  "rtl/rpl_pkg.sv",
  "rtl/rpl_sync.sv",
  "rtl/rpl_reset_sync.sv",
  "rtl/rpl_clock_gate.sv",
  "rtl/rpl_clock_mux.sv",
  "rtl/rpl_lane_rx.sv",
  "rtl/rpl_elastic_buffer.sv",
  "rtl/rpl_deskew.sv",
  "rtl/rpl_rx_check.sv",
  "rtl/rpl_rx_buffer.sv",
  "rtl/rpl_tx_stage.sv",
  "rtl/rpl_tx_pipe.sv",
  "rtl/rpl_tx_crc.sv",
  "rtl/rpl_tx_fifo.sv",
  "rtl/rpl_lane_tx.sv",
  "rtl/rpl_link_monitor.sv",
  "rtl/rpl_sublink.sv",
  "rtl/rpl_replay_ram.sv",
  "rtl/rpl_map_ram.sv",
  "rtl/rpl_replay_port.sv",
  "rtl/rpl_psn_alloc.sv",
  "rtl/rpl_rx_map.sv",
  "rtl/rpl_failover.sv",
  "rtl/rpl_apb_regs.sv",
  "rtl/marne_rpl.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "lane0_rx_clk",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  },
  {
   "port": "lane1_rx_clk",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  },
  {
   "port": "lane2_rx_clk",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  },
  {
   "port": "lane3_rx_clk",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  },
  {
   "port": "lane4_rx_clk",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  },
  {
   "port": "lane5_rx_clk",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  },
  {
   "port": "lane6_rx_clk",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  },
  {
   "port": "lane7_rx_clk",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  },
  {
   "port": "lane8_rx_clk",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  },
  {
   "port": "lane9_rx_clk",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  },
  {
   "port": "lane10_rx_clk",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  },
  {
   "port": "lane11_rx_clk",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  },
  {
   "port": "lane12_rx_clk",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  },
  {
   "port": "lane13_rx_clk",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  },
  {
   "port": "lane14_rx_clk",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  },
  {
   "port": "lane15_rx_clk",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  },
  {
   "port": "tx_clk",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  },
  {
   "port": "apb_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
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
   "port": "tx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane0_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane1_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane2_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane3_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane4_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane5_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane6_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane7_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane8_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane9_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane10_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane11_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane12_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane13_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane14_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane15_rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "marne_rpl_tb",
  "files": [
   "model/rpl_peer_pkg.sv",
   "tb/marne_rpl_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=replay +verilator+rand+reset+2 +verilator+seed+1",
   "+test=acceptance",
   "+test=second_failure",
   "+test=backpressure",
   "+test=idle_streams",
   "+test=resets",
   "+test=survivor",
   "+test=origin_backpressure",
   "+test=deskew",
   "+test=lane_stop",
   "+test=registers"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/rpl_peer_pkg.sv",
 "macros": [
  "fakeram7_256x256",
  "fakeram7_256x34",
  "rpl_sublink"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/marne_rpl/config.mk",
  "sdc": [
   "constraints/marne_rpl_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}