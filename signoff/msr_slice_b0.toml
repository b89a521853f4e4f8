include = "signoff/msr_slice.limits.toml"
name = "msr_slice-b0"
design = "designs/msr_slice.json"
patience = 3

[files]
synth = "build/msr_slice/synth/msr_slice.v"
def = "build/b0/msr_slice/final.def"
gds = "build/b0/msr_slice/final.gds"

# B0 is an ECO on A0's routed level
[frozen]
start = "build/msr_slice/final.def"
keep = ["pins", "outline", "clock_tree", "logic"]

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
sdc = ["eco/constraints/msr_slice_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/msr_slice_b0_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# the slice's share of the top's spine paths, derived in its constraints
# Every input but the scan ports comes from a register at the top, whose
# clock-to-output at FF is at least 24.8 ps: 20 ps of it is the hold budget.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
