{
  "top": "skiff_wld",
  "files": [
    "rtl/skiff_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/backref_engine.sv",
    "rtl/bit_reader.sv",
    "rtl/block_walker.sv",
    "rtl/cdc_command.sv",
    "rtl/cdc_reset.sv",
    "rtl/cdc_status.sv",
    "rtl/clock_gate.sv",
    "rtl/code_reader.sv",
    "rtl/color_cache.sv",
    "rtl/core_control.sv",
    "rtl/decoder_back.sv",
    "rtl/decoder_front.sv",
    "rtl/group_tracker.sv",
    "rtl/header_parser.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_controller.sv",
    "rtl/mbist_sequencer.sv",
    "rtl/pixel_output.sv",
    "rtl/prefix_decoder.sv",
    "rtl/reset_sync.sv",
    "rtl/skiff_wld.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/stream_fifo.sv",
    "rtl/subimage_store.sv",
    "rtl/sync_2ff.sv",
    "rtl/table_builder.sv",
    "rtl/xform_chain.sv",
    "rtl/xform_cross_color.sv",
    "rtl/xform_green.sv",
    "rtl/xform_palette.sv",
    "rtl/xform_predictor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "skiff_wld_tb",
    "files": [
      "tb/skiff_wld_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=transforms",
      "+test=cache",
      "+test=codes",
      "+test=copies",
      "+test=errors,faults",
      "+test=stalls +seed=7",
      "+test=resets +seed=3 +second_seed=11",
      "+test=registers",
      "+test=mbist",
      "+test=mbist_fault +mbist_stuck=u_table_ram[1]",
      "+test=mbist_fault +mbist_stuck=u_window_ram[5]"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/webp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 9649, WebP Image Format"
    ]
  }
}
