{
  "top": "ltm_top",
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
    "rtl/ltm_lane.sv",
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
    "rtl/ltm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aux_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "aux_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ltm_top_tb",
    "files": [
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
      "+test=compare_trigger +then=trigger_load,trigger_ts_start,trigger_aux",
      "+test=merge_stall +then=aux_rate",
      "+test=overflow +then=merge_aux,merge_aux_trigger,merge_aux_pair",
      "+test=aux_correlator",
      "+test=registers +then=aux_inverted",
      "+test=resets +then=aux_low_end",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=reset_cross",
      "+test=ts_start +then=corr_ts_start,corr_drop"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/top_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "ltm_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ltm_top.sdc"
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