{
  "top": "stripe",
  "files": ["build/revb/rtl/common/*.v", "build/revb/rtl/stripe/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "bridge_tb",
    "files": ["build/revb/rtl/top/*.v", "tb/bridge_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_stripe0",
    "plusargs": ["+test=workload", "+test=narrow", "+test=panel60", "+test=errors", "+test=ring",
                 "+test=core_reset", "+test=ring_reset", "+test=resets_min"]
  },
  "spec": "doc/specification.rst",
  "model": "model/bridge.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/stripe/config.mk", "sdc": ["constraints/stripe/flow.sdc"]},
  "goal": {"figure": "bench_link_stall_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
