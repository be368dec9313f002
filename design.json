{
  "top": "fbc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_128x64.sv",
    "rtl/skid_buffer.sv",
    "rtl/word_fifo.sv",
    "rtl/residual_folder.sv",
    "rtl/code_generator.sv",
    "rtl/segment_aligner.sv",
    "rtl/unary_decoder.sv",
    "rtl/inverse_residuals.sv",
    "rtl/ahb_register_file.sv",
    "rtl/gate_controller.sv",
    "rtl/job_sequencer.sv",
    "rtl/level_receiver.sv",
    "rtl/pulse_sender.sv",
    "rtl/toggle_receiver.sv",
    "rtl/pixel_port.sv",
    "rtl/tile_former.sv",
    "rtl/block_encoder.sv",
    "rtl/bit_packer.sv",
    "rtl/block_decoder.sv",
    "rtl/axi_master.sv",
    "rtl/line_buffer.sv",
    "rtl/display_fifo.sv",
    "rtl/control.sv",
    "rtl/fbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_disp",
      "period_ns": 1.6835,
      "target_ns": 1.6835
    },
    {
      "port": "clk_fab",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_disp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbc_tb",
    "files": [
      "tb/fbc_bench_pkg.sv",
      "tb/pixel_source.sv",
      "tb/axi_memory.sv",
      "tb/display_sink.sv",
      "tb/ahb_master.sv",
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=flat",
      "+test=uniform",
      "+test=raw",
      "+test=gradient_odd",
      "+test=reset_core",
      "+test=reset_disp",
      "+test=reset_fab",
      "+test=pause",
      "+test=header_burst",
      "+test=start_rules"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/fbc_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "A Lossless Color Image Compression Architecture Using a Parallel Golomb-Rice Hardware CODEC, IEEE Transactions on Circuits and Systems for Video Technology, 2011"
    ]
  }
}
