include = ["signoff/prawn_mla.limits.toml", "flow/prawn_mla/power_sources.toml"]
# the patched copy's design description (make eco-designs)
design = "build/eco/designs/prawn_mla_eco.json"

# The top of the late change is the frozen top's closed layout with the ECO
# slice merged into its GDS. The top's RTL does not change, so its
# synthesis is the frozen one.
[files]
synth = "build/prawn_mla/synth/prawn_mla.v"
def = "build/prawn_mla_eco/final/prawn_mla.def"
gds = "build/prawn_mla_eco/final/prawn_mla.gds"

# The frozen top's closed route before fill, which make prawn_mla_eco-final
# writes as DEF. Only fill cells may be added.
[frozen]
start = "build/prawn_mla_eco/frozen/prawn_mla.def"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the late change leaves the top's RTL and layout as they are and replaces only the slice's views and GDS"

[[mode]]
name = "func"
sdc = ["constraints/prawn_mla.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prawn_mla_shift.sdc"]

# The sink run of the patched bench. The design's own twelve runs are the
# frozen ones on the patched copy; sign-off takes at most twelve in a bench,
# so the run that tests the change stands as a bench of its own.
[[extra_bench]]
top = "prawn_tb"
files = [
  "build/eco/src/tb/prawn_tb.sv"
]
plusargs = ["+test=sink +seed=1 +cases=build/eco/src/tests/cases"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "prawn_slice"
lef = "build/prawn_slice_eco/views/prawn_slice.lef"
gds = "build/prawn_slice_eco/final/prawn_slice.gds"
report = "build/signoff/prawn_slice_eco/report.json"
lib = { slow = "build/prawn_slice_eco/views/prawn_slice_slow.lib", typical = "build/prawn_slice_eco/views/prawn_slice_typical.lib", fast = "build/prawn_slice_eco/views/prawn_slice_fast.lib" }

# full-load window of the sustained workload
[power]
# the patched bench reads the patched cases, so its runs carry +cases=
workload = "+test=workload +cases=build/eco/src/tests/cases"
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

# clock-domain crossings, functional mode
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_control.u_reset.u_sync_ahb_rst.sync_first", "u_control.u_reset.u_sync_main_rst.sync_first"]
reason = "the main reset enters a two-stage synchronizer in each clock domain and reaches the logic only through them"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_control.u_reset.u_sync_ahb_hrst.sync_first", "u_control.u_reset.u_sync_main_hrst.sync_first"]
reason = "the AHB reset enters a two-stage synchronizer in each clock domain and reaches the logic only through them"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_control.u_bridge.req_toggle", "u_control.u_bridge.ack_toggle", "u_control.u_reset.port_open_q"]
reason = "the register bridge's request and acknowledge toggles and the port-open flag each enter a two-stage synchronizer in the other clock"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_control.u_bridge.held_addr", "u_control.u_bridge.held_write", "u_control.u_bridge.held_wdata"]
reason = "the request is held in the hclk domain until its acknowledge returns, and the main side loads it only in the cycle that takes the synchronized request toggle"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_control.u_regs.rdata_q"]
to = ["u_control.u_ahb.rdata_q"]
reason = "the read data stays in the main domain until the next request, and the slave loads it only when the synchronized acknowledge toggle changes"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
reason = "scan data: with scan_en held at 0 every chain's first flop takes its functional input, so scan_in reaches no register"

# shift mode loads every register from its scan input
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "hresetn", "in_data", "in_valid", "in_kind", "in_last", "out_ready", "ahb_haddr", "ahb_hwdata", "ahb_hsize", "ahb_hready", "ahb_htrans", "ahb_hsel", "ahb_hwrite", "u_control.u_bridge.req_toggle", "u_control.u_bridge.ack_toggle", "u_control.u_reset.port_open_q", "u_control.u_bridge.held_addr", "u_control.u_bridge.held_write", "u_control.u_bridge.held_wdata", "u_control.u_regs.rdata_q"]
reason = "scan_en = 1 holds every scan mux on its scan input, so these functional sources reach no captured value; each chain stays within one clock"
