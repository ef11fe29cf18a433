{
  "top": "dfs",
  "files": [
    "rtl/dfs_pkg.sv",
    "rtl/fft_twiddle_constants.sv",
    "rtl/dfs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.694, "target_ns": 0.694},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dfs_tb",
    "files": ["tb/dfs_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfs_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/dfs_func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": 2140},
  "lineage": {"kind": "own", "documents": []}
}
