include = "signoff/msr_slice.limits.toml"
design = "designs/msr_slice.json"
patience = 3

[files]
synth = "build/msr_slice/synth/msr_slice.v"
def = "build/msr_slice/final.def"
gds = "build/msr_slice/final.gds"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/msr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/msr_slice_shift.sdc"]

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
