{
  "top": "skive_vrf",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_sync.sv",
    "rtl/vrf_bank_ram.sv",
    "rtl/vrf_bank_pair.sv",
    "rtl/vrf_slice_grant.sv",
    "rtl/vrf_operand_cache.sv",
    "rtl/vrf_crossbar.sv",
    "rtl/vrf_writeback.sv",
    "rtl/vrf_ring_slice.sv",
    "rtl/vrf_slice.sv",
    "rtl/vrf_reset_sync.sv",
    "rtl/vrf_payload_ram.sv",
    "rtl/vrf_dispatch.sv",
    "rtl/vrf_issue_half.sv",
    "rtl/vrf_age_matrix.sv",
    "rtl/vrf_tag_array.sv",
    "rtl/vrf_select_grant.sv",
    "rtl/vrf_lane_control.sv",
    "rtl/vrf_refill.sv",
    "rtl/vrf_ring_top.sv",
    "rtl/skive_vrf.sv"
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
      "model/skive_vrf_model.sv",
      "tb/skive_vrf_tb.sv"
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
  "spec": "doc/plan.rst",
  "model": "model/skive_vrf_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "vrf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/skive_vrf/config.mk",
    "sdc": [
      "constraints/skive_vrf_func.sdc"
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
