include = "signoff/prawn_slice.limits.toml"
design = "designs/prawn_slice.json"

[files]
synth = "build/prawn_slice/synth/prawn_slice.v"
def = "build/prawn_slice/final/prawn_slice.def"
gds = "build/prawn_slice/final/prawn_slice.gds"

# slice port budgets, derived in the budgets document: every port is
# registered on both sides, so each boundary path is one flop-to-flop cycle
# split between the spine and the slice
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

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

# The key beat's pass-last flag reaches the score array's beat tag, but no
# logic reads that field, so synthesis drops it; the port stays at the
# boundary that the spine drives.
[[allow]]
what = "unread_input"
names = ["bk_pass_last"]
reason = "the pass-last flag of the key beat is kept in the score array's beat tag, which no logic reads"

# scan flops are swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis"
