{
  "top": "blanding_atr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x256_sp.sv",
    "rtl/regfile_32x46_2p.sv",
    "rtl/regfile_64x64_2c.sv",
    "rtl/tap_capture.sv",
    "rtl/beat_fifo.sv",
    "rtl/header_decoder.sv",
    "rtl/dword_rotator.sv",
    "rtl/entry_table.sv",
    "rtl/pattern_store.sv",
    "rtl/byte_compare.sv",
    "rtl/match_state.sv",
    "rtl/match_lane.sv",
    "rtl/trigger_sequencer.sv",
    "rtl/config_bridge.sv",
    "rtl/ring_node.sv",
    "rtl/blanding_atr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rxa_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rxb_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rxa_rst_n", "active": "low", "sync": false},
    {"port": "rxb_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "atr_tb",
    "files": ["model/atr_model.sv", "tb/atr_traffic.sv", "tb/atr_bench_if.sv", "tb/atr_bench.sv", "tb/atr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=resets", "+test=collisions", "+test=review", "+test=ring", "+test=tlp", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3 +downspread=1", "+test=entries", "+test=fields", "+test=gaps +downspread=1"]
  },
  "spec": "doc/specification.rst",
  "model": "model/atr_model.sv",
  "macros": ["fakeram7_64x256", "fakeregfile_32x46", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_gbyte_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
