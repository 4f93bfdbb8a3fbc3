{
  "top": "tex_l1",
  "files": [
    "rtl/tex_bank.sv",
    "rtl/tex_bank_line_buffer.sv",
    "rtl/tex_bank_lookup_queue.sv",
    "rtl/tex_bank_miss_entries.sv",
    "rtl/tex_bank_tags.sv",
    "rtl/tex_bank_texel_select.sv",
    "rtl/tex_bank_wait_fifo.sv",
    "rtl/tex_clock_gate.sv",
    "rtl/tex_config.sv",
    "rtl/tex_fill_queue.sv",
    "rtl/tex_front.sv",
    "rtl/tex_front_address.sv",
    "rtl/tex_front_coord.sv",
    "rtl/tex_front_cube.sv",
    "rtl/tex_front_dispatch.sv",
    "rtl/tex_front_lane.sv",
    "rtl/tex_front_level.sv",
    "rtl/tex_front_request.sv",
    "rtl/tex_front_skid.sv",
    "rtl/tex_front_split.sv",
    "rtl/tex_front_wrap.sv",
    "rtl/tex_l1.sv",
    "rtl/tex_miss_arbiter.sv",
    "rtl/tex_regfile_64x64.sv",
    "rtl/tex_reset_sync.sv",
    "rtl/tex_reset_tree.sv",
    "rtl/tex_return.sv",
    "rtl/tex_return_border.sv",
    "rtl/tex_return_merge.sv",
    "rtl/tex_return_pass_queue.sv",
    "rtl/tex_return_pop.sv",
    "rtl/tex_return_queue.sv",
    "rtl/tex_ring_node.sv",
    "rtl/tex_sram_128x64.sv",
    "rtl/tex_sram_256x128.sv",
    "rtl/tex_sram_64x28.sv",
    "rtl/tex_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "tex_l1_tb",
    "files": [
      "tb/tex_tb_pkg.sv",
      "tb/tex_tb_l2.sv",
      "tb/tex_tb_ring.sv",
      "tb/tex_l1_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=vectors +file=tests/cases/basic.vec",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tex_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "tex_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tex_l1_func.sdc"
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
