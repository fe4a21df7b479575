{
  "top": "holme_ibp",
  "files": [
    "rtl/ibp_pkg.sv",
    "rtl/ibp_clock_gate.sv",
    "rtl/ibp_sync.sv",
    "rtl/ibp_reset_sync.sv",
    "rtl/ibp_sram_256x64.sv",
    "rtl/ibp_mbist_collar.sv",
    "rtl/ibp_table_bank.sv",
    "rtl/ibp_index_hash.sv",
    "rtl/ibp_history.sv",
    "rtl/ibp_checkpoints.sv",
    "rtl/ibp_records.sv",
    "rtl/ibp_provider_select.sv",
    "rtl/ibp_lookup.sv",
    "rtl/ibp_update.sv",
    "rtl/ibp_prefetch.sv",
    "rtl/ibp_fill_pipe.sv",
    "rtl/ibp_mbist.sv",
    "rtl/ibp_tap.sv",
    "rtl/ibp_counters.sv",
    "rtl/ibp_ring_node.sv",
    "rtl/holme_ibp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "holme_ibp_tb",
    "files": ["model/ibp_model.sv", "tb/holme_ibp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full_rate",
      "+test=redirect,records",
      "+test=reset,resets,control_resets",
      "+test=update,stale,throttle,aging",
      "+test=prefetch,ring",
      "+test=mbist,tap",
      "+test=alias_tag,alias_index_low,alias_index_high",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=snapshot_core,snapshot_cycles",
      "+test=snapshot_ring,snapshot_both,snapshot_traffic"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ibp_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/holme_ibp_flow.sdc"]},
  "goal": {"figure": "bench_lookups_per_8_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ITTAGE and TAGE predictors as described in the reference documents"]}
}
