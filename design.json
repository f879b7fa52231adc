{
  "top": "mimo_demod",
  "files": [
    "rtl/candidate_lane.v",
    "rtl/candidate_sequencer.v",
    "rtl/cell_input.v",
    "rtl/cell_queue.v",
    "rtl/channel_interpolator.v",
    "rtl/channel_memory.v",
    "rtl/clock_gate.v",
    "rtl/config_copy.v",
    "rtl/delay_line.v",
    "rtl/determinant.v",
    "rtl/gram_matrix.v",
    "rtl/lane_parameters.v",
    "rtl/llr_merge.v",
    "rtl/llr_output.v",
    "rtl/mimo_demod.v",
    "rtl/newton_step.v",
    "rtl/phase_rotator.v",
    "rtl/pilot_separator.v",
    "rtl/pilot_writer.v",
    "rtl/preprocessor.v",
    "rtl/reciprocal_sqrt.v",
    "rtl/reset_sync.v",
    "rtl/round_shift_saturate.v",
    "rtl/rsqrt_seed.v",
    "rtl/sram_256x128.v",
    "rtl/stream_combiner.v"
  ],
  "inc": [
    "rtl"
  ],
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
    "sync": false
  },
  "bench": {
    "top": "mimo_demod_tb",
    "files": [
      "tb/mimo_demod_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +figures",
      "+test=numerics",
      "+test=constellations",
      "+test=mixed +gaps=30 +stall=40 +seed=1",
      "+test=mixed +gaps=10 +stall=70 +seed=2",
      "+test=dx4 +stall=20 +seed=3",
      "+test=dx16",
      "+test=channels",
      "+test=config +gaps=30 +seed=4",
      "+test=reset +gaps=20 +stall=40 +seed=5",
      "+test=priming",
      "+test=overwrite +stall=85 +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mimo_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mimo_demod.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cell_cycles",
    "claimed": 170.67
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
