{
  "top": "mimo_demod",
  "files": [
    "build/mimo_demod_eco/rtl/candidate_lane.v",
    "build/mimo_demod_eco/rtl/candidate_sequencer.v",
    "build/mimo_demod_eco/rtl/cell_input.v",
    "build/mimo_demod_eco/rtl/cell_queue.v",
    "build/mimo_demod_eco/rtl/channel_interpolator.v",
    "build/mimo_demod_eco/rtl/channel_memory.v",
    "build/mimo_demod_eco/rtl/clock_gate.v",
    "build/mimo_demod_eco/rtl/config_copy.v",
    "build/mimo_demod_eco/rtl/delay_line.v",
    "build/mimo_demod_eco/rtl/determinant.v",
    "build/mimo_demod_eco/rtl/gram_matrix.v",
    "build/mimo_demod_eco/rtl/lane_parameters.v",
    "build/mimo_demod_eco/rtl/llr_merge.v",
    "build/mimo_demod_eco/rtl/llr_output.v",
    "build/mimo_demod_eco/rtl/mimo_demod.v",
    "build/mimo_demod_eco/rtl/newton_step.v",
    "build/mimo_demod_eco/rtl/phase_rotator.v",
    "build/mimo_demod_eco/rtl/pilot_separator.v",
    "build/mimo_demod_eco/rtl/pilot_writer.v",
    "build/mimo_demod_eco/rtl/preprocessor.v",
    "build/mimo_demod_eco/rtl/reciprocal_sqrt.v",
    "build/mimo_demod_eco/rtl/reset_sync.v",
    "build/mimo_demod_eco/rtl/round_shift_saturate.v",
    "build/mimo_demod_eco/rtl/rsqrt_seed.v",
    "build/mimo_demod_eco/rtl/sram_256x128.v",
    "build/mimo_demod_eco/rtl/stream_combiner.v"
  ],
  "inc": [
    "build/mimo_demod_eco/rtl"
  ],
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
    "sync": false
  },
  "bench": {
    "top": "mimo_demod_tb",
    "files": [
      "tb/mimo_demod_tb.sv"
    ],
    "inc": [
      "build/mimo_demod_eco/rtl"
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
