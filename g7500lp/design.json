{
  "top": "macrame_msch",
  "files": [
    "g7500lp/rtl/msch_pkg.sv",
    "g7500lp/rtl/msch_reset_sync.sv",
    "g7500lp/rtl/msch_clock_gate.sv",
    "g7500lp/rtl/msch_sram_2p.sv",
    "g7500lp/rtl/msch_ingress.sv",
    "g7500lp/rtl/msch_port_arb.sv",
    "g7500lp/rtl/msch_csr.sv",
    "g7500lp/rtl/msch_cmd_queue.sv",
    "g7500lp/rtl/msch_bank_tracker.sv",
    "g7500lp/rtl/msch_select.sv",
    "g7500lp/rtl/msch_refresh.sv",
    "g7500lp/rtl/msch_cmd_gen.sv",
    "g7500lp/rtl/macrame_msch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.1332,
      "target_ns": 2.1332
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "msch_tb",
    "files": [
      "build/g7500lp/src/tb/msch_ref_model.sv",
      "build/g7500lp/src/tb/msch_tb.sv"
    ],
    "inc": [
      "build/g7500lp/src/tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=rowhit",
      "+test=idle",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=init_phyupd",
      "+test=urgency",
      "+test=ordering",
      "+test=protocol",
      "+test=refresh",
      "+test=config",
      "+test=urgent_ports"
  ]
  },
  "spec": "doc/spec.rst",
  "model": "build/g7500lp/src/tb/msch_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "g7500/constraints/func.sdc"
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
