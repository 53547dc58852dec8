{
  "top": "carrier_sync",
  "files": [
    "rtl/carrier_sync_pkg.sv",
    "rtl/sync_tables_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/carrier_sync.sv",
    "rtl/cic_decimator.sv",
    "rtl/clock_gate.sv",
    "rtl/control_regs.sv",
    "rtl/elastic_fifo.sv",
    "rtl/farrow_resampler.sv",
    "rtl/freq_corrector.sv",
    "rtl/loop_controller.sv",
    "rtl/mbist_controller.sv",
    "rtl/pss_correlator.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_port.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/tx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.2727, "target_ns": 7.2727},
    {"port": "apb_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "carrier_sync_tb",
    "files": [
      "model/carrier_sync_model_pkg.sv",
      "tb/sram_fault_pkg.sv",
      "tb/carrier_sync_tb_pkg.sv",
      "tb/carrier_sync_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=datapath",
      "+test=acquire",
      "+test=burst",
      "+test=startup",
      "+test=underflow",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=mbist",
      "+test=registers",
      "+test=fill_loop",
      "+test=reset_traffic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/carrier_sync_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
