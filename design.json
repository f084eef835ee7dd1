{
  "top": "bridge",
  "files": ["rtl/common/*.v", "rtl/stripe/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "bridge_tb",
    "files": ["tb/bridge_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=narrow", "+test=panel60", "+test=errors", "+test=ring",
                 "+test=core_reset", "+test=ring_reset", "+test=resets_min", "+test=pace",
                 "+test=seam", "+test=window", "+test=cut"]
  },
  "spec": "doc/specification.rst",
  "model": "model/bridge.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64", "fakeram7_128x64", "stripe"],
  "platform": "asap7",
  "flow": {"config": "flow/bridge/config.mk", "sdc": ["constraints/bridge/flow.sdc"]},
  "goal": {"figure": "bench_link_stall_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
