{
  "top": "ltm_lane",
  "files": [
    "rtl/ltm_sram_256x64.sv",
    "rtl/ltm_sram_256x128.sv",
    "rtl/lane_block_lock.sv",
    "rtl/lane_classifier.sv",
    "rtl/lane_comparator.sv",
    "rtl/lane_descrambler.sv",
    "rtl/lane_event.sv",
    "rtl/lane_gearbox.sv",
    "rtl/lane_regs.sv",
    "rtl/lane_ring.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_sat_counter.sv",
    "rtl/lane_timestamp.sv",
    "rtl/lane_trace_fifo.sv",
    "rtl/ltm_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ltm_top_tb",
    "files": [
      "rtl/aux_cdc_fifo.sv",
      "rtl/aux_decoder.sv",
      "rtl/axi_lite_slave.sv",
      "rtl/dpcd_correlator.sv",
      "rtl/ltm_clock_mux.sv",
      "rtl/ltm_sync.sv",
      "rtl/merge_node.sv",
      "rtl/reg_hub.sv",
      "rtl/spine_column.sv",
      "rtl/stream_out.sv",
      "rtl/top_clocks.sv",
      "rtl/top_timestamp.sv",
      "rtl/trigger_unit.sv",
      "rtl/ltm_top.sv",
      "tb/ltm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lock",
      "+test=classes",
      "+test=compare_trigger",
      "+test=merge_stall",
      "+test=overflow",
      "+test=aux_correlator",
      "+test=registers",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=ts_start"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane_a0"
  },
  "spec": "doc/specification.rst",
  "model": "model/lane_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ltm_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}