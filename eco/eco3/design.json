{
  "top": "lamu_isp",
  "files": [
    "build/eco3/source/rtl/lamu_synchronizer.v",
    "build/eco3/source/rtl/lamu_clock_gate.v",
    "build/eco3/source/rtl/lamu_sram_128x64.v",
    "build/eco3/source/rtl/lamu_sram_256x128.v",
    "build/eco3/source/rtl/lamu_register_file.v",
    "build/eco3/source/rtl/lamu_config_sync.v",
    "build/eco3/source/rtl/lamu_scheduler.v",
    "build/eco3/source/rtl/lamu_fetcher.v",
    "build/eco3/source/rtl/lamu_tile_buffer.v",
    "build/eco3/source/rtl/lamu_window.v",
    "build/eco3/source/rtl/lamu_lane.v",
    "build/eco3/source/rtl/lamu_merger.v",
    "build/eco3/source/rtl/lamu_isp.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lamu_isp_tb",
    "files": ["build/eco3/source/tb/lamu_isp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=edges", "+test=arithmetic", "+test=backpressure +seed=7", "+test=registers", "+test=resets", "+test=interrupt", "+test=stalls", "+test=bypass", "+test=bypass_resets", "+test=clear_on_start", "+test=clear_on_start_resets"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/source/model/lamu_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "eco/config.mk", "sdc": ["flow/constraints/lamu_isp_func.sdc"]},
  "goal": {"figure": "bench_tile_cycles", "claimed": 544},
  "lineage": {"kind": "own", "documents": ["Thevenin et al., eISP, une architecture de calcul programmable pour l amelioration d images sur telephone portable, 2009"]}
}
