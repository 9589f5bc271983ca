include = ["signoff/prawn_mla.limits.toml", "flow/prawn_mla/power_sources.toml"]
design = "designs/prawn_mla.json"

[files]
synth = "build/prawn_mla/synth/prawn_mla.v"
def = "build/prawn_mla/final/prawn_mla.def"
gds = "build/prawn_mla/final/prawn_mla.gds"

[[mode]]
name = "func"
sdc = ["constraints/prawn_mla.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prawn_mla_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "prawn_slice"
lef = "build/prawn_slice/views/prawn_slice.lef"
gds = "build/prawn_slice/final/prawn_slice.gds"
lib = { slow = "build/prawn_slice/views/prawn_slice_slow.lib", typical = "build/prawn_slice/views/prawn_slice_typical.lib", fast = "build/prawn_slice/views/prawn_slice_fast.lib" }

# full-load window of the sustained workload
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# scan flops are swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis"

# AHB-Lite inputs that the register slave has no use for
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave answers every transfer alone with no protection levels, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"
