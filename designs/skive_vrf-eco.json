{
  "top": "skive_vrf",
  "files": [
    "build/eco/src/rtl/vrf_pkg.sv",
    "build/eco/src/rtl/vrf_clock_gate.sv",
    "build/eco/src/rtl/vrf_sync.sv",
    "build/eco/src/rtl/vrf_bank_ram.sv",
    "build/eco/src/rtl/vrf_bank_pair.sv",
    "build/eco/src/rtl/vrf_slice_grant.sv",
    "build/eco/src/rtl/vrf_operand_cache.sv",
    "build/eco/src/rtl/vrf_crossbar.sv",
    "build/eco/src/rtl/vrf_writeback.sv",
    "build/eco/src/rtl/vrf_ring_slice.sv",
    "build/eco/src/rtl/vrf_slice.sv",
    "build/eco/src/rtl/vrf_reset_sync.sv",
    "build/eco/src/rtl/vrf_payload_ram.sv",
    "build/eco/src/rtl/vrf_dispatch.sv",
    "build/eco/src/rtl/vrf_issue_half.sv",
    "build/eco/src/rtl/vrf_age_matrix.sv",
    "build/eco/src/rtl/vrf_tag_array.sv",
    "build/eco/src/rtl/vrf_select_grant.sv",
    "build/eco/src/rtl/vrf_lane_control.sv",
    "build/eco/src/rtl/vrf_refill.sv",
    "build/eco/src/rtl/vrf_ring_top.sv",
    "build/eco/src/rtl/skive_vrf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skive_vrf_tb",
    "files": [
      "build/eco/src/model/skive_vrf_model.sv",
      "build/eco/src/tb/skive_vrf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=alternating",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=resets",
      "+test=ring",
      "+test=directed",
      "+test=protocol"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/eco/src/doc/plan.rst",
  "model": "build/eco/src/model/skive_vrf_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "vrf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/skive_vrf/config.mk",
    "sdc": [
      "build/eco/src/constraints/skive_vrf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
