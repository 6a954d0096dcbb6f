{
  "top": "helmsley_p2p",
  "files": [
    "rtl/p2p_pkg.sv",
    "rtl/helmsley_p2p.sv",
    "rtl/p2p_acl.sv",
    "rtl/p2p_clkrst.sv",
    "rtl/p2p_clock_gate.sv",
    "rtl/p2p_clock_mux.sv",
    "rtl/p2p_counters.sv",
    "rtl/p2p_csr.sv",
    "rtl/p2p_egress.sv",
    "rtl/p2p_hdr.sv",
    "rtl/p2p_ingress.sv",
    "rtl/p2p_inv.sv",
    "rtl/p2p_iotlb.sv",
    "rtl/p2p_miss.sv",
    "rtl/p2p_payload.sv",
    "rtl/p2p_reset_sync.sv",
    "rtl/p2p_s1.sv",
    "rtl/p2p_sb.sv",
    "rtl/p2p_sram_iotlb.sv",
    "rtl/p2p_sram_park.sv",
    "rtl/p2p_sram_payload.sv",
    "rtl/p2p_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9091,
      "target_ns": 0.9091
    },
    {
      "port": "pcie_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcie_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "bench": {
    "top": "p2p_tb",
    "files": [
      "tb/p2p_tb_pkg.sv",
      "tb/p2p_tb_axi.sv",
      "tb/p2p_tb_crossbar.sv",
      "tb/p2p_tb_reset_monitor.sv",
      "tb/p2p_tb_root_port.sv",
      "tb/p2p_tb_walker.sv",
      "tb/p2p_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_rate",
      "+test=random +seed=1",
      "+test=multibeat",
      "+test=tables_full",
      "+test=walk_race",
      "+test=invalidate",
      "+test=faults",
      "+test=registers",
      "+test=resets",
      "+test=reset_random +seed=3",
      "+test=latency",
      "+test=high_row",
      "+test=startup_command"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/p2p_tb_pkg.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
