{
  "top": "vrf_slice",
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
    "rtl/vrf_slice.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "skive_vrf_tb",
    "files": [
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
      "rtl/skive_vrf.sv",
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
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/skive_vrf_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vrf_slice/config.mk",
    "sdc": [
      "constraints/vrf_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
