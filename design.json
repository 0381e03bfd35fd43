{
  "top": "pds_top",
  "files": [
    "rtl/pds_clock_gate.sv",
    "rtl/pds_sync.sv",
    "rtl/pds_reset_sync.sv",
    "rtl/pds_sram.sv",
    "rtl/pds_linebuf.sv",
    "rtl/pds_interp.sv",
    "rtl/pds_reconcile.sv",
    "rtl/pds_stokes.sv",
    "rtl/pds_cordic.sv",
    "rtl/pds_dolp.sv",
    "rtl/pds_datapath.sv",
    "rtl/pds_regs.sv",
    "rtl/pds_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pix_clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "apb_pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "pix_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pds_tb",
    "files": ["tb/pds_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=border", "+test=clamps", "+test=blanking", "+test=framing",
                 "+test=update", "+test=apb", "+test=pixreset", "+test=apbreset", "+test=bothreset +seed=3",
                 "+test=idle", "+test=scan"]
  },
  "spec": "doc/interface.rst",
  "model": "model/pds_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/pds_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
