{
  "top": "sad_tile",
  "files": [
    "rtl/mitosis_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sad_tile.sv"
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
    "top": "mitosis_hdr_tb",
    "files": [
      "rtl/mitosis_pkg.sv",
      "rtl/broadcast.sv",
      "rtl/consensus.sv",
      "rtl/event_queue.sv",
      "rtl/input_side.sv",
      "rtl/input_stage.sv",
      "rtl/line_buffer.sv",
      "rtl/normalizer.sv",
      "rtl/output_fifo.sv",
      "rtl/output_stage.sv",
      "rtl/patch_aligner.sv",
      "rtl/patch_reader.sv",
      "rtl/read_capture.sv",
      "rtl/read_issue.sv",
      "rtl/reference_aligner.sv",
      "rtl/reset_pipeline.sv",
      "rtl/result_collector.sv",
      "rtl/search_sequencer.sv",
      "rtl/sram_256x64.sv",
      "rtl/stall_enable.sv",
      "rtl/window_aligner.sv",
      "rtl/word_packer.sv",
      "rtl/write_queue.sv",
      "rtl/mitosis_hdr.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx2_ASAP7_75t_L.sv",
      "tb/mitosis_hdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=stall_phase",
      "+test=reject_all",
      "+test=accept_all",
      "+test=exposure_order",
      "+test=reset",
      "+test=reset +cut=30 +rounds=3",
      "+test=frames +seed=7",
      "+test=ties",
      "+test=edges",
      "+test=row_parity +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mitosis_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sad_tile.tcl",
    "sdc": [
      "constraints/sad_tile_func.sdc",
      "constraints/sad_tile_shift.sdc"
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
