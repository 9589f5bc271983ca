{
  "top": "prawn_slice",
  "files": ["rtl/prawn_pkg.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.901, "target_ns": 0.901}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "prawn_tb", "files": ["tb/prawn_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "instance": "dut.u_slice_0", "plusargs": ["+test=small"]},
  "spec": "doc/interface.rst",
  "model": "model/prawn_model.py",
  "macros": ["fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/prawn_slice/config.mk", "sdc": ["constraints/prawn_slice.sdc"]},
  "goal": {"figure": "token_lane_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
