include = "signoff/prawn_slice.limits.toml"
design = "designs/prawn_slice.json"

[files]
synth = "build/prawn_slice/synth/prawn_slice.v"
def = "build/prawn_slice/final/prawn_slice.def"
gds = "build/prawn_slice/final/prawn_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/prawn_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prawn_slice_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# full-load window of the sustained workload
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
