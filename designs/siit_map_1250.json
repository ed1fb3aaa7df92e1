{
  "top": "siit_map",
  "files": [
    "build/g1250/rtl/lib/siit_clock_gate.sv",
    "build/g1250/rtl/lib/siit_sync.sv",
    "build/g1250/rtl/lib/siit_reset_sync.sv",
    "build/g1250/rtl/map/siit_bank_ram.sv",
    "build/g1250/rtl/map/siit_map_bank.sv",
    "build/g1250/rtl/map/siit_map_bank_queue.sv",
    "build/g1250/rtl/map/siit_map_lane_fifo.sv",
    "build/g1250/rtl/map/siit_map_table.sv",
    "build/g1250/rtl/map/siit_map.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "siit_tb",
    "instance": "dut.u_map",
    "files": [
      "build/g1250/rtl/lane/siit_header_ram.sv",
      "build/g1250/rtl/lane/siit_lane_cache.sv",
      "build/g1250/rtl/lane/siit_lane_egress.sv",
      "build/g1250/rtl/lane/siit_lane_egress_cutter.sv",
      "build/g1250/rtl/lane/siit_lane_egress_header.sv",
      "build/g1250/rtl/lane/siit_lane_egress_merge.sv",
      "build/g1250/rtl/lane/siit_lane_egress_output.sv",
      "build/g1250/rtl/lane/siit_lane_egress_prepare.sv",
      "build/g1250/rtl/lane/siit_lane_egress_slice.sv",
      "build/g1250/rtl/lane/siit_lane_header_check.sv",
      "build/g1250/rtl/lane/siit_lane_ingress.sv",
      "build/g1250/rtl/lane/siit_lane_lookup.sv",
      "build/g1250/rtl/lane/siit_lane_records.sv",
      "build/g1250/rtl/lane/siit_payload_ram.sv",
      "build/g1250/rtl/lane/siit_lane.sv",
      "build/g1250/rtl/top/siit_apb.sv",
      "build/g1250/rtl/top/siit_counters.sv",
      "build/g1250/rtl/top/siit_regs.sv",
      "build/g1250/rtl/top/siit.sv",
      "model/siit_model_pkg.sv",
      "tb/siit_tb_pins.sv",
      "tb/siit_tb_pkg.sv",
      "tb/siit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=rfc7915 +revision=B0",
      "+test=cuts +revision=B0",
      "+test=exceptions +revision=B0",
      "+test=map +revision=B0",
      "+test=apb +revision=B0",
      "+test=backpressure +revision=B0",
      "+test=reset_core +revision=B0",
      "+test=reset_apb +revision=B0",
      "+test=reset_min +revision=B0",
      "+test=workload +revision=B0",
      "+test=steady +revision=B0",
      "+test=mixed +seed=7 +revision=B0"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/siit_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/siit_map_1250/setup.tcl",
    "sdc": [
      "constraints/siit_map_1250.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
