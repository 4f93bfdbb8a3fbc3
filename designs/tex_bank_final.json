{
  "top": "tex_bank",
  "files": [
    "build/final/src/rtl/tex_bank.sv",
    "build/final/src/rtl/tex_bank_line_buffer.sv",
    "build/final/src/rtl/tex_bank_lookup_queue.sv",
    "build/final/src/rtl/tex_bank_miss_entries.sv",
    "build/final/src/rtl/tex_bank_tags.sv",
    "build/final/src/rtl/tex_bank_texel_select.sv",
    "build/final/src/rtl/tex_bank_wait_fifo.sv",
    "build/final/src/rtl/tex_clock_gate.sv",
    "build/final/src/rtl/tex_regfile_64x64.sv",
    "build/final/src/rtl/tex_sram_256x128.sv",
    "build/final/src/rtl/tex_sram_64x28.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tex_l1_tb",
    "files": [
      "build/final/src/rtl/tex_config.sv",
      "build/final/src/rtl/tex_fill_queue.sv",
      "build/final/src/rtl/tex_front.sv",
      "build/final/src/rtl/tex_front_address.sv",
      "build/final/src/rtl/tex_front_coord.sv",
      "build/final/src/rtl/tex_front_cube.sv",
      "build/final/src/rtl/tex_front_dispatch.sv",
      "build/final/src/rtl/tex_front_lane.sv",
      "build/final/src/rtl/tex_front_level.sv",
      "build/final/src/rtl/tex_front_request.sv",
      "build/final/src/rtl/tex_front_skid.sv",
      "build/final/src/rtl/tex_front_split.sv",
      "build/final/src/rtl/tex_front_wrap.sv",
      "build/final/src/rtl/tex_l1.sv",
      "build/final/src/rtl/tex_miss_arbiter.sv",
      "build/final/src/rtl/tex_reset_sync.sv",
      "build/final/src/rtl/tex_reset_tree.sv",
      "build/final/src/rtl/tex_return.sv",
      "build/final/src/rtl/tex_return_border.sv",
      "build/final/src/rtl/tex_return_merge.sv",
      "build/final/src/rtl/tex_return_pass_queue.sv",
      "build/final/src/rtl/tex_return_pop.sv",
      "build/final/src/rtl/tex_return_queue.sv",
      "build/final/src/rtl/tex_ring_node.sv",
      "build/final/src/rtl/tex_sram_128x64.sv",
      "build/final/src/rtl/tex_sync.sv",
      "build/final/src/tb/tex_tb_pkg.sv",
      "build/final/src/tb/tex_tb_l2.sv",
      "build/final/src/tb/tex_tb_ring.sv",
      "build/final/src/tb/tex_l1_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
    "data": [
      "build/final/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss",
      "+test=conflict",
      "+test=wrap",
      "+test=cube",
      "+test=border",
      "+test=ring",
      "+test=backpressure",
      "+test=reset",
      "+test=vectors +file=build/final/src/tests/cases/basic.vec",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tex_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tex_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
