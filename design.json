{
  "top": "iecc",
  "files": [
    "rtl/iecc_pkg.sv",
    "rtl/iecc_secded_enc.sv",
    "rtl/iecc_secded_dec.sv",
    "rtl/iecc_sram_8x1024.sv",
    "rtl/iecc_sram_32x256.sv",
    "rtl/iecc_sram_32x512.sv",
    "rtl/iecc_clock_gate.sv",
    "rtl/iecc_sync.sv",
    "rtl/iecc_reset_sync.sv",
    "rtl/iecc_reg_port.sv",
    "rtl/iecc_translate.sv",
    "rtl/iecc_lookup.sv",
    "rtl/iecc_axi_sub.sv",
    "rtl/iecc_piece_gen.sv",
    "rtl/iecc_tracker.sv",
    "rtl/iecc_check_cache.sv",
    "rtl/iecc_read_path.sv",
    "rtl/iecc_write_path.sv",
    "rtl/iecc_sweep.sv",
    "rtl/iecc_axi_mgr.sv",
    "rtl/iecc_regs.sv",
    "rtl/iecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "iecc_tb",
    "files": [
      "tb/iecc_tb_pkg.sv",
      "tb/iecc_tb_dram.sv",
      "tb/iecc_tb_axi.sv",
      "tb/iecc_tb_reg.sv",
      "tb/iecc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=errors",
      "+test=resets",
      "+test=review",
      "+test=registers",
      "+test=findings",
      "+test=findings +seed=3",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/iecc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
