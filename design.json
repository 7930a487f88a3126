{
  "top": "fussen_atu",
  "files": [
    "rtl/atu_pkg.sv",
    "rtl/atu_ahb_slave.sv",
    "rtl/atu_arbiter.sv",
    "rtl/atu_cdc_handshake.sv",
    "rtl/atu_config.sv",
    "rtl/atu_drain_order.sv",
    "rtl/atu_fill_buffer.sv",
    "rtl/atu_group_match.sv",
    "rtl/atu_hit_select.sv",
    "rtl/atu_holder_update.sv",
    "rtl/atu_inval.sv",
    "rtl/atu_lookup_result.sv",
    "rtl/atu_partition_cache.sv",
    "rtl/atu_plru.sv",
    "rtl/atu_port.sv",
    "rtl/atu_read_stage.sv",
    "rtl/atu_replay.sv",
    "rtl/atu_reset_sync.sv",
    "rtl/atu_response_queue.sv",
    "rtl/atu_secded_decode.sv",
    "rtl/atu_secded_encode.sv",
    "rtl/atu_set_hash.sv",
    "rtl/atu_sram_ptc.sv",
    "rtl/atu_sram_rmap.sv",
    "rtl/atu_sram_way.sv",
    "rtl/atu_sync.sv",
    "rtl/atu_walk_arbiter.sv",
    "rtl/atu_walk_hash.sv",
    "rtl/atu_walk_slot.sv",
    "rtl/atu_walker.sv",
    "rtl/atu_way_match.sv",
    "rtl/atu_way_state.sv",
    "rtl/fussen_atu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fussen_atu_tb",
    "files": [
      "tb/atu_tb_pkg.sv",
      "tb/atu_tb_fabric.sv",
      "tb/atu_tb_ahb.sv",
      "tb/fussen_atu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=holders",
      "+test=races",
      "+test=walks",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=ahb",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=protocol"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/atu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fussen_atu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
