{
  "top": "chukar_bfn",
  "files": [
    "build/w512/src/rtl/chukar_clock_gate.sv",
    "build/w512/src/rtl/chukar_reset_sync.sv",
    "build/w512/src/rtl/chukar_sram_1p.sv",
    "build/w512/src/rtl/chukar_sram_2p.sv",
    "build/w512/src/rtl/chukar_ingest.sv",
    "build/w512/src/rtl/chukar_feed_buffer.sv",
    "build/w512/src/rtl/chukar_weight_seq.sv",
    "build/w512/src/rtl/chukar_crossbar.sv",
    "build/w512/src/rtl/chukar_lane.sv",
    "build/w512/src/rtl/chukar_accumulator.sv",
    "build/w512/src/rtl/chukar_output.sv",
    "build/w512/src/rtl/chukar_bfn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chukar_bfn_tb",
    "files": [
      "build/w512/src/tb/chukar_bfn_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/w512/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=workload_w512",
      "+test=random +input=random,full +output=random,pulses +seed=1,2",
      "+test=oneword",
      "+test=backpressure +input=random +output=pulses +seed=3",
      "+test=swaps",
      "+test=malformed +input=random +output=random +seed=4",
      "+test=arith +input=random +output=random +seed=5",
      "+test=status +input=random +output=random +seed=6",
      "+test=reset +input=random +output=random +seed=7",
      "+test=reset +input=full +output=pulses +seed=8",
      "+test=fill +output=random +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/w512/src/model/chukar_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_groups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
