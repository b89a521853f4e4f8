include = "signoff/msr_top.limits.toml"
name = "msr_top-b0"
design = "designs/msr_top.json"
patience = 8

[files]
synth = "build/msr_top/synth/msr_top.v"
def = "build/b0/msr_top/final.def"
gds = "build/b0/msr_top/final.gds"

# B0 is an ECO on A0's routed level, timed on the B0 slice's views
[frozen]
start = "build/msr_top/final.def"
keep = ["pins", "outline", "clock_tree", "logic"]

[[macro]]
name = "msr_slice"
lef = "build/b0/msr_slice/views/msr_slice.lef"
gds = "build/b0/msr_slice/final.gds"
lib = { slow = "build/b0/msr_slice/views/msr_slice_SS.lib", typical = "build/b0/msr_slice/views/msr_slice_TT.lib", fast = "build/b0/msr_slice/views/msr_slice_FF.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# B0's hold uncertainty and transition limit stand in its constraints: the
# locked limits set both figures, and this file can neither set them again
# nor tighten them with a later entry.
[[mode]]
name = "func"
sdc = ["eco/constraints/msr_top_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/msr_top_b0_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronised in clk and in ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core.acknowledge_toggle", "u_ring.u_node.request_toggle"]
reason = "the ring node's request and acknowledge toggles, each through a two-flop synchroniser in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core.snapshot"]
to = ["u_ring.u_node.counter"]
reason = "counter snapshot, held in clk until the acknowledge returns; the node copies it when the synchronised acknowledge toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.ctrl_launch"]
to = ["u_ring.u_core.ctrl"]
reason = "control word, held in ring_clk with the request toggle until the acknowledge returns; the core takes it when the synchronised request toggle arrives"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous ring reset pin, synchronised in ring_clk"

# scan ports in functional mode, where the chains are idle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clock and reset pins: the same driver as the data ports
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
