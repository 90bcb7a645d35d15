{
  "top": "macrame_msch",
  "files": [
    "rtl/msch_pkg.sv",
    "rtl/msch_reset_sync.sv",
    "rtl/msch_clock_gate.sv",
    "rtl/msch_sram_2p.sv",
    "rtl/msch_ingress.sv",
    "rtl/msch_port_arb.sv",
    "rtl/msch_csr.sv",
    "rtl/msch_cmd_queue.sv",
    "rtl/msch_bank_tracker.sv",
    "rtl/msch_select.sv",
    "rtl/msch_refresh.sv",
    "rtl/msch_cmd_gen.sv",
    "rtl/macrame_msch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "cfg_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "msch_tb", "files": ["tb/msch_ref_model.sv", "tb/msch_tb.sv"], "inc": ["tb"], "data": [],
            "timescale": "1ns/1ps", "seconds": 15,
            "plusargs": ["+test=workload", "+test=rowhit", "+test=idle", "+test=core_reset", "+test=cfg_reset",
                         "+test=init_phyupd", "+test=urgency", "+test=ordering", "+test=protocol", "+test=refresh",
                         "+test=config", "+test=urgent_ports"]},
  "spec": "doc/spec.rst",
  "model": "tb/msch_ref_model.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
