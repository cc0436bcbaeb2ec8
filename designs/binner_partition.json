{
  "top": "binner_partition",
  "files": [
    "rtl/binner_pkg.sv",
    "rtl/bin_cover.sv",
    "rtl/bin_input.sv",
    "rtl/bin_number.sv",
    "rtl/bin_writer.sv",
    "rtl/binner_partition.sv",
    "rtl/clock_gate.sv",
    "rtl/first_set.sv",
    "rtl/link_out.sv",
    "rtl/mask_pick.sv",
    "rtl/mask_queue.sv",
    "rtl/replay.sv",
    "rtl/slice_flags.sv",
    "rtl/sram_mask.sv",
    "rtl/sram_record.sv",
    "rtl/swap_control.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "binner_tb",
    "files": [
      "rtl/axi_regs.sv",
      "rtl/batch_control.sv",
      "rtl/bbox.sv",
      "rtl/binner.sv",
      "rtl/broadcast.sv",
      "rtl/coverage.sv",
      "rtl/geom_input.sv",
      "rtl/reset_pipe.sv",
      "tb/binner_tb_pkg.sv",
      "tb/binner_tb_stimulus_pkg.sv",
      "tb/binner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=one_partition",
      "+test=ready_drops +seed=1",
      "+test=ready_drops +seed=2",
      "+test=close_coverage +seed=1",
      "+test=new_state8,short_batches +seed=1",
      "+test=single_bins +seed=1",
      "+test=appends,core_reset,append_walk +seed=1",
      "+test=axi_reset +seed=1",
      "+test=registers +seed=1",
      "+test=screen_edges +seed=1",
      "+test=close_causes,close_behind_queue,empty_partition_close,hold_close +seed=1"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/partition/partition.mk",
    "sdc": [
      "constraints/binner_partition.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/binner_model.py",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
