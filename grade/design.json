{
  "top": "chukar_bfn",
  "files": [
    "build/eco/src/rtl/chukar_clock_gate.sv",
    "build/eco/src/rtl/chukar_reset_sync.sv",
    "build/eco/src/rtl/chukar_sram_1p.sv",
    "build/eco/src/rtl/chukar_sram_2p.sv",
    "build/eco/src/rtl/chukar_ingest.sv",
    "build/eco/src/rtl/chukar_feed_buffer.sv",
    "build/eco/src/rtl/chukar_weight_seq.sv",
    "build/eco/src/rtl/chukar_crossbar.sv",
    "build/eco/src/rtl/chukar_lane.sv",
    "build/eco/src/rtl/chukar_accumulator.sv",
    "build/eco/src/rtl/chukar_output.sv",
    "build/eco/src/rtl/chukar_bfn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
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
      "build/eco/src/tb/chukar_bfn_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random +input=random +output=random +seed=1",
      "+test=random +input=full +output=pulses +seed=2",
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
  "model": "build/eco/src/model/chukar_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/r1_3/func.sdc"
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
