{
  "top": "binner_partition",
  "files": [
    "build/grade_900/eco/counter_clear/src/rtl/binner_pkg.sv",
    "build/grade_900/eco/counter_clear/src/rtl/bin_cover.sv",
    "build/grade_900/eco/counter_clear/src/rtl/bin_input.sv",
    "build/grade_900/eco/counter_clear/src/rtl/bin_number.sv",
    "build/grade_900/eco/counter_clear/src/rtl/bin_writer.sv",
    "build/grade_900/eco/counter_clear/src/rtl/binner_partition.sv",
    "build/grade_900/eco/counter_clear/src/rtl/clock_gate.sv",
    "build/grade_900/eco/counter_clear/src/rtl/first_set.sv",
    "build/grade_900/eco/counter_clear/src/rtl/link_out.sv",
    "build/grade_900/eco/counter_clear/src/rtl/mask_pick.sv",
    "build/grade_900/eco/counter_clear/src/rtl/mask_queue.sv",
    "build/grade_900/eco/counter_clear/src/rtl/replay.sv",
    "build/grade_900/eco/counter_clear/src/rtl/slice_flags.sv",
    "build/grade_900/eco/counter_clear/src/rtl/sram_mask.sv",
    "build/grade_900/eco/counter_clear/src/rtl/sram_record.sv",
    "build/grade_900/eco/counter_clear/src/rtl/swap_control.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "build/grade_900/eco/counter_clear/src/rtl/axi_regs.sv",
      "build/grade_900/eco/counter_clear/src/rtl/batch_control.sv",
      "build/grade_900/eco/counter_clear/src/rtl/bbox.sv",
      "build/grade_900/eco/counter_clear/src/rtl/binner.sv",
      "build/grade_900/eco/counter_clear/src/rtl/broadcast.sv",
      "build/grade_900/eco/counter_clear/src/rtl/coverage.sv",
      "build/grade_900/eco/counter_clear/src/rtl/geom_input.sv",
      "build/grade_900/eco/counter_clear/src/rtl/reset_pipe.sv",
      "build/grade_900/eco/counter_clear/src/tb/binner_tb_pkg.sv",
      "build/grade_900/eco/counter_clear/src/tb/binner_tb_stimulus_pkg.sv",
      "build/grade_900/eco/counter_clear/src/tb/binner_tb.sv"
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
      "+test=one_partition,clear_carry",
      "+test=ready_drops +seed=1",
      "+test=ready_drops +seed=2",
      "+test=close_coverage +seed=1",
      "+test=new_state8,short_batches +seed=1",
      "+test=single_bins,core_reset_counts,stale_count_reset +seed=1",
      "+test=appends,core_reset,append_walk,short_core_reset,short_reset_ready +seed=1",
      "+test=axi_reset,clear_resets,reset_first_access,short_axi_reset +seed=1",
      "+test=registers,clear_traffic,flush_clear,clear_read +seed=1",
      "+test=screen_edges,clear_edges +seed=1",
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
      "constraints/binner_partition_900.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "build/grade_900/eco/counter_clear/src/model/binner_model.py",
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
