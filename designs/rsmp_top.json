{
  "top": "rsmp_top",
  "files": [
    "models/fakeram_256x64.sv",
    "models/fakeregfile_32x46.sv",
    "models/fakeregfile_64x64.sv",
    "rtl/rsmp_bank.sv",
    "rtl/rsmp_clock_gate.sv",
    "rtl/rsmp_coef_buffer.sv",
    "rtl/rsmp_coef_ram.sv",
    "rtl/rsmp_credit_ram.sv",
    "rtl/rsmp_csa.sv",
    "rtl/rsmp_gather_address.sv",
    "rtl/rsmp_gather_select.sv",
    "rtl/rsmp_ingest.sv",
    "rtl/rsmp_interpolate.sv",
    "rtl/rsmp_interpolate_compress.sv",
    "rtl/rsmp_interpolate_tree.sv",
    "rtl/rsmp_issue.sv",
    "rtl/rsmp_merge.sv",
    "rtl/rsmp_plane.sv",
    "rtl/rsmp_prefix_adder.sv",
    "rtl/rsmp_prefix_compare.sv",
    "rtl/rsmp_reset_sync.sv",
    "rtl/rsmp_ring_station.sv",
    "rtl/rsmp_setup.sv",
    "rtl/rsmp_skid_buffer.sv",
    "rtl/rsmp_sync.sv",
    "rtl/rsmp_warp.sv",
    "rtl/rsmp_warp_step.sv",
    "rtl/rsmp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsmp_tb",
    "files": [
      "tb/rsmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=band_end",
      "+test=seam",
      "+test=window",
      "+test=clamp",
      "+test=commit",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsmp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "rsmp_plane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsmp_top/settings.tcl",
    "sdc": [
      "constraints/rsmp_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
