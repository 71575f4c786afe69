{
  "top": "tmu",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_pipe_pkg.sv",
    "rtl/tmu_sram_data.sv",
    "rtl/tmu_sram_tag.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_pipe_input_fifo.sv",
    "rtl/tmu_pipe_axis.sv",
    "rtl/tmu_pipe_addrgen.sv",
    "rtl/tmu_pipe_bank_map.sv",
    "rtl/tmu_pipe_lookup.sv",
    "rtl/tmu_pipe_fill.sv",
    "rtl/tmu_pipe_walk.sv",
    "rtl/tmu_pipe_data_read.sv",
    "rtl/tmu_pipe_unpack.sv",
    "rtl/tmu_pipe_upscale.sv",
    "rtl/tmu_pipe_modulate.sv",
    "rtl/tmu_pipe_filter_weights.sv",
    "rtl/tmu_pipe_filter.sv",
    "rtl/tmu_pipe_datapath.sv",
    "rtl/tmu_pipe.sv",
    "rtl/tmu_sram_stage.sv",
    "rtl/tmu_reset_sync.sv",
    "rtl/tmu_req_decode.sv",
    "rtl/tmu_distribute.sv",
    "rtl/tmu_result_fifo.sv",
    "rtl/tmu_result_assembly.sv",
    "rtl/tmu_passthrough.sv",
    "rtl/tmu_config_ctrl.sv",
    "rtl/tmu_miss_arbiter.sv",
    "rtl/tmu_miss_queue.sv",
    "rtl/tmu_fill_staging.sv",
    "rtl/tmu_fill_drain.sv",
    "rtl/tmu_miss_unit.sv",
    "rtl/tmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tmu_tb",
    "files": [
      "tb/tmu_tb_l1.sv",
      "tb/tmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=workload +seed=1 +stall=0",
      "+case=misses +seed=2 +stall=25",
      "+case=misses +seed=3 +stall=60 +fill_latency=150",
      "+case=config +seed=4 +stall=20",
      "+case=reset +seed=5 +stall=20",
      "+case=reset +seed=6 +stall=50 +fill_latency=200",
      "+case=phases +seed=7 +stall=10",
      "+case=edges +seed=8 +stall=30",
      "+case=sizes +seed=9 +stall=20",
      "+case=punch +seed=10 +stall=40",
      "+case=lanes +seed=11 +stall=30",
      "+case=evict +seed=12 +stall=20"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmu_ref.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeram7_64x256",
    "tmu_pipe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmu/config.mk",
    "sdc": [
      "constraints/tmu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_samples_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}