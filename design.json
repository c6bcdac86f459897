{
  "top": "agate_rdx",
  "files": [
    "rtl/rdx_secded_enc.sv",
    "rtl/rdx_secded_dec.sv",
    "rtl/rdx_sram_256x64.sv",
    "rtl/rdx_grp_fill.sv",
    "rtl/rdx_grp_read.sv",
    "rtl/rdx_unpack.sv",
    "rtl/rdx_glitch.sv",
    "rtl/rdx_expand.sv",
    "rtl/rdx_grp_port.sv",
    "rtl/rdx_group.sv",
    "rtl/rdx_reset_sync.sv",
    "rtl/rdx_clock_gate.sv",
    "rtl/rdx_clk_div.sv",
    "rtl/rdx_sram_256x256.sv",
    "rtl/rdx_fill_router.sv",
    "rtl/rdx_merge.sv",
    "rtl/rdx_col_asm.sv",
    "rtl/rdx_regs.sv",
    "rtl/agate_rdx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "agate_rdx_tb",
    "files": [
      "tb/models/fakeram_256x64_probe.sv",
      "tb/agate_rdx_tb_axil.sv",
      "tb/agate_rdx_tb_source.sv",
      "tb/agate_rdx_tb_sink.sv",
      "tb/agate_rdx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=findings",
      "+test=ecc",
      "+test=r7,commands,fill_rate,read_held_reset",
      "+test=resets_mid",
      "+test=resets_min +seed=3",
      "+test=resets_min +seed=4",
      "+test=reg_release",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=backpressure +seed=3",
      "+test=sweeps"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rdx_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "rdx_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/agate_rdx/config.tcl",
    "sdc": [
      "flow/agate_rdx/func.sdc"
    ]
  },
  "goal": {
    "figure": "listing_records_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
