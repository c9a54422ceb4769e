{
  "top": "icic",
  "files": [
    "rtl/icic_pkg.sv",
    "rtl/lib/icic_clock_gate.sv",
    "rtl/lib/icic_sync.sv",
    "rtl/mem/icic_mem_2048x39.sv",
    "rtl/mem/icic_mem_256x128.sv",
    "rtl/mem/icic_mem_256x64.sv",
    "rtl/icic_reset.sv",
    "rtl/icic_regfile.sv",
    "rtl/icic_core_link.sv",
    "rtl/icic_sample_in.sv",
    "rtl/icic_path_in.sv",
    "rtl/icic_sequencer.sv",
    "rtl/icic_fitter.sv",
    "rtl/icic_impulse.sv",
    "rtl/icic_copy.sv",
    "rtl/icic_fft_csa.sv",
    "rtl/icic_fft_cmul.sv",
    "rtl/icic_fft_radix4.sv",
    "rtl/icic_fft_butterfly.sv",
    "rtl/icic_fft_transpose.sv",
    "rtl/icic_fft_twiddle_rom.sv",
    "rtl/icic_fft_twiddle.sv",
    "rtl/icic_fft_twiddles.sv",
    "rtl/icic_fft.sv",
    "rtl/icic_weight_reciprocal.sv",
    "rtl/icic_weight.sv",
    "rtl/icic_slicer_levels.sv",
    "rtl/icic_slicer_midpoints.sv",
    "rtl/icic_slicer.sv",
    "rtl/icic_equalizer.sv",
    "rtl/icic_car_out.sv",
    "rtl/icic_regen_product.sv",
    "rtl/icic_regen_lane.sv",
    "rtl/icic_regen_window.sv",
    "rtl/icic_regen_writer.sv",
    "rtl/icic_regen.sv",
    "rtl/icic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "ck_fab",
      "period_ns": 2.857,
      "target_ns": 2.857
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "icic_tb",
    "files": [
      "tb/icic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=qpsk",
      "+test=qam16",
      "+test=qam64",
      "+test=stalls",
      "+test=lists",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=flush",
      "+test=framing",
      "+test=config",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/icic_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
