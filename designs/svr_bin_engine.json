{
  "top": "svr_bin_engine",
  "files": [
    "rtl/svr_pkg.sv",
    "rtl/svr_rf_64x64.sv",
    "rtl/svr_icg.sv",
    "rtl/svr_fft32.sv",
    "rtl/svr_fft_stage.sv",
    "rtl/svr_twiddle_*.sv",
    "rtl/svr_fft_split.sv",
    "rtl/svr_rf_32x46.sv",
    "rtl/svr_ifft_pre.sv",
    "rtl/svr_engine_*.sv",
    "rtl/svr_bin_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "svr_slice_tb",
    "files": [
      "rtl/svr_rf_128x64.sv",
      "rtl/svr_xform_*.sv",
      "rtl/svr_transform.sv",
      "rtl/svr_sync.sv",
      "rtl/svr_reset_sync.sv",
      "rtl/svr_top_*.sv",
      "rtl/svr_slice.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "tb/svr_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=framing",
      "+test=saturation",
      "+test=stop_restart",
      "+test=weight_access",
      "+test=stop_access",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_in_transfer",
      "+test=monitor"
    ],
    "instance": "dut.u_engine_0"
  },
  "spec": "doc/interface.rst",
  "model": "model/svr_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/svr_bin_engine/config.mk",
    "sdc": [
      "constraints/svr_bin_engine.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implantation en technologie ITGE (VLSI) d'un filtre adaptatif basé sur la logique floue pour l'égalisation de canaux non linéaires, sections 4.2 and 3.5.4"
    ]
  }
}
