include = "signoff/ats_slice.limits.toml"
design = "designs/ats_slice.json"

# The database that the run judges: the final one, or a stage's, as in
# `signoff run signoff/ats_slice.toml --only equiv -D stage=9_global_route`.
[vars]
stage = "11_final"

[files]
synth = "build/ats_slice/1_synth.v"
odb = "build/ats_slice/$stage.odb"
gds = "build/ats_slice/11_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ats_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ats_slice_shift.sdc"]

# Partition budgets: 60% of the period outside on every port, from the mean
# clock arrival at the partition's registers
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.6666]
output_ns = [-0.02, 0.6666]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 6.0]
output_ns = [-0.02, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sram/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# Hand-off views, committed by make handoff-commit and built by make handoff
[[rebuilt]]
committed = "handoff/ats_slice/ats_slice.lef"
built = "build/handoff/ats_slice/ats_slice.lef"

[[rebuilt]]
committed = "handoff/ats_slice/ats_slice_*.lib"
built = "build/handoff/ats_slice/ats_slice_*.lib"

[[rebuilt]]
committed = "handoff/ats_slice/ats_slice_*.sdc"
built = "build/handoff/ats_slice/ats_slice_*.sdc"
