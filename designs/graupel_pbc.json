{
  "top": "graupel_pbc",
  "files": [
    "rtl/common/pbc_check_arm.sv",
    "rtl/common/pbc_clock_gate.sv",
    "rtl/common/pbc_reset_sync.sv",
    "rtl/common/pbc_revision_bit.sv",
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
    "rtl/slice/pbc_word_pack.sv",
    "rtl/top/graupel_pbc.sv",
    "rtl/top/pbc_allocator.sv",
    "rtl/top/pbc_apb_regs.sv",
    "rtl/top/pbc_axi_wr.sv",
    "rtl/top/pbc_bank_fifo.sv",
    "rtl/top/pbc_core_ctl.sv",
    "rtl/top/pbc_distributor.sv",
    "rtl/top/pbc_event_receiver.sv",
    "rtl/top/pbc_event_sender.sv",
    "rtl/top/pbc_lane_stage.sv",
    "rtl/top/pbc_mbist_ctl.sv",
    "rtl/top/pbc_patch_in.sv",
    "rtl/top/pbc_slice_port.sv",
    "rtl/top/pbc_tap.sv",
    "rtl/top/pbc_word_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "graupel_pbc_tb",
    "files": [
      "rtl/models/pbc_tb_pkg.sv",
      "tb/pbc_bench_pkg.sv",
      "tb/graupel_pbc_tb.sv",
      "tb/pbc_apb_master.sv",
      "tb/pbc_axi_slave.sv",
      "tb/pbc_patch_source.sv",
      "tb/pbc_tap_driver.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=rowsweep,even_sweep",
      "+test=allocator,transfer_sweep",
      "+test=backpressure",
      "+test=frame,back_to_back",
      "+test=reset_core",
      "+test=reset_apb_tap",
      "+test=reset_min",
      "+test=tap_bist,bist_fault",
      "+test=random +seed=7",
      "+test=wready_toggle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/frame.py",
  "macros": [
    "pbc_slice",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/graupel_pbc.func.sdc"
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