{
  "top": "prawn_mla",
  "files": ["rtl/prawn_pkg.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.901, "target_ns": 0.901},
             {"port": "hclk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {"top": "prawn_tb", "files": ["tb/prawn_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=small"]},
  "spec": "doc/interface.rst",
  "model": "model/prawn_model.py",
  "macros": ["fakeram7_64x256", "fakeregfile_128x64", "prawn_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/prawn_mla/config.mk", "sdc": ["constraints/prawn_mla.sdc"]},
  "goal": {"figure": "token_lane_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
