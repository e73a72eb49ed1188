{
  "top": "vdec",
  "files": [
    "rtl/vdec_pkg.sv",
    "rtl/vdec_prefix_adder.sv",
    "rtl/vdec_sram.sv",
    "rtl/vdec_clock_gate.sv",
    "rtl/vdec_clock_mux.sv",
    "rtl/vdec_sync.sv",
    "rtl/vdec_reset_sync.sv",
    "rtl/vdec_rx.sv",
    "rtl/vdec_bitbuf.sv",
    "rtl/vdec_ssd.sv",
    "rtl/vdec_bufmodel.sv",
    "rtl/vdec_parser.sv",
    "rtl/vdec_lane.sv",
    "rtl/vdec_transform.sv",
    "rtl/vdec_linebuf.sv",
    "rtl/vdec_recon.sv",
    "rtl/vdec_color.sv",
    "rtl/vdec_flush.sv",
    "rtl/vdec_reorder_read.sv",
    "rtl/vdec_reorder_write.sv",
    "rtl/vdec_reorder.sv",
    "rtl/vdec_vout.sv",
    "rtl/vdec_status.sv",
    "rtl/vdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_pix",
      "period_ns": 22.676,
      "target_ns": 22.676
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdec_tb",
    "files": [
      "tb/vdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=limits",
      "+test=small",
      "+test=errors",
      "+test=underflow",
      "+test=reset_pix",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=reset_sweep",
      "+test=reset_timing",
      "+test=stalls",
      "+test=stream_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vdec_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/synth.mk",
    "sdc": [
      "constraints/vdec.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
