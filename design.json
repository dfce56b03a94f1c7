{
  "top": "csa_top",
  "files": [
    "rtl/csa_pkg.sv",
    "rtl/csa_sync.sv",
    "rtl/csa_reset_sync.sv",
    "rtl/csa_icg.sv",
    "rtl/csa_clk_test_mux.sv",
    "rtl/csa_clk_switch.sv",
    "rtl/csa_switch_ctrl.sv",
    "rtl/csa_cdc_fifo.sv",
    "rtl/csa_port_egress.sv",
    "rtl/csa_port_regs.sv",
    "rtl/csa_port_rx.sv",
    "rtl/csa_tc_totals.sv",
    "rtl/csa_coalesce.sv",
    "rtl/csa_evict_queue.sv",
    "rtl/csa_port.sv",
    "rtl/csa_rr_arbiter.sv",
    "rtl/csa_capture.sv",
    "rtl/csa_xbar_queue.sv",
    "rtl/csa_xbar.sv",
    "rtl/csa_sram.sv",
    "rtl/csa_record_fifo.sv",
    "rtl/csa_bank.sv",
    "rtl/csa_flit_packer.sv",
    "rtl/csa_ahb_slave.sv",
    "rtl/csa_ahb_bridge.sv",
    "rtl/csa_regfile.sv",
    "rtl/csa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tm_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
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
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csa_tb",
    "files": [
      "model/csa_ref.sv",
      "tb/csa_tb_pkg.sv",
      "tb/csa_tb_env.sv",
      "tb/csa_tb_tm.sv",
      "tb/csa_tb_ahb.sv",
      "tb/csa_tb_fc.sv",
      "tb/csa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=line_locked",
      "+test=incast",
      "+test=limits",
      "+test=ahb",
      "+test=hazards",
      "+test=switch",
      "+test=core_reset",
      "+test=port_reset",
      "+test=reset_mix",
      "+test=stall",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csa_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "csa_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csa_top/setup.tcl",
    "sdc": [
      "constraints/csa_top/fabric_locked.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
