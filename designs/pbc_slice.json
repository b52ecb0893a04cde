{
  "top": "pbc_slice",
  "files": [
    "rtl/common/pbc_clock_gate.sv",
    "rtl/common/pbc_reset_sync.sv",
    "rtl/common/pbc_sync.sv",
    "rtl/slice/pbc_slice_pkg.sv",
    "rtl/slice/pbc_block_link.sv",
    "rtl/slice/pbc_ctx_pipe.sv",
    "rtl/slice/pbc_frame_ctl.sv",
    "rtl/slice/pbc_mbist.sv",
    "rtl/slice/pbc_mbist_march.sv",
    "rtl/slice/pbc_slice.sv",
    "rtl/slice/pbc_slice_ingress.sv",
    "rtl/slice/pbc_sram_1p_256x64.sv",
    "rtl/slice/pbc_sram_2p_128x64.sv",
    "rtl/slice/pbc_vlc_encode.sv",
    "rtl/slice/pbc_word_buffer.sv",
    "rtl/slice/pbc_word_pack.sv"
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
    "sync": true
  },
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/frame.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/pbc_slice.func.sdc"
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