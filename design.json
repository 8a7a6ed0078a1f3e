{
  "top": "weipa_demod",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/link_sync.sv",
    "rtl/async_fifo.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sine_table.sv",
    "rtl/channelizer.sv",
    "rtl/chip_memory.sv",
    "rtl/dechirp.sv",
    "rtl/working_banks.sv",
    "rtl/transform_engine.sv",
    "rtl/peak_unit.sv",
    "rtl/packet_tracker.sv",
    "rtl/config_regs.sv",
    "rtl/fabric_if.sv",
    "rtl/weipa_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "fabric_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "weipa_demod_tb",
    "files": [
      "tb/weipa_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "defines": [
      "LINK_LATE_CAPTURE"
    ],
    "plusargs": [
      "+test=workload",
      "+test=partial +fabric_offset_ns=7.3",
      "+test=idle",
      "+test=fft4096 +fabric_offset_ns=1.9 +case=sf12 +then=partial +then_case=sync_edge,sync_short,payload_late,threshold_sync,sync_drop",
      "+test=maxrate +fabric_offset_ns=5.1 +then=sustained",
      "+test=config_change +fabric_offset_ns=8.9 +then=partial +then_case=restart",
      "+test=malformed +fabric_offset_ns=2.3 +then=commit_pending",
      "+test=backpressure +then=partial +then_case=held_pair",
      "+test=reset_core +fabric_offset_ns=3.1 +then=partial +then_case=deadline,pending_search,search_order,pending_slot,threshold_late,pending_pair,restart_pending,sync_holdoff",
      "+test=reset_fabric +fabric_offset_ns=6.7 +then=partial +then_case=wrap,sync_neighbour,sync_neighbour_two,sync_interleave,sync_beside,sync_beside_early,sync_beside_late,sync_beside_strong",
      "+test=reset_both +fabric_offset_ns=9.4 +then=partial +then_case=parity,values_twice_payload,values_twice_threshold,values_pending,values_pending_four,values_commits",
      "+test=crowded +fabric_offset_ns=4.3 +then=silence"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/weipa_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fft4096_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
