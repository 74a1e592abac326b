# The bump feed points, as [power] sources, come from the grid stage, and a
# copy of them is kept beside this file.
include = ["signoff/ats_top.limits.toml", "signoff/ats_top.bumps.toml"]
design = "designs/ats_top.json"
patience = 4

# The database that the run judges: the final one, or a stage's, as in
# `signoff run signoff/ats_top.toml --only gatesim -D stage=4_2_cts_repair`.
[vars]
stage = "6_final"

[files]
synth = "build/ats_top/1_synth.v"
odb = "build/ats_top/$stage.odb"
gds = "build/ats_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ats_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ats_top_shift.sdc"]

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

# Hardened partitions

[[macro]]
name = "ats_slice"
lef = "build/ats_slice/views/ats_slice.lef"
lib = { slow = "build/ats_slice/views/ats_slice_slow.lib", typical = "build/ats_slice/views/ats_slice_typical.lib", fast = "build/ats_slice/views/ats_slice_fast.lib" }
gds = "build/ats_slice/11_final.gds"

[[macro]]
name = "ats_elig"
lef = "build/ats_elig/views/ats_elig.lef"
lib = { slow = "build/ats_elig/views/ats_elig_slow.lib", typical = "build/ats_elig/views/ats_elig_typical.lib", fast = "build/ats_elig/views/ats_elig_fast.lib" }
gds = "build/ats_elig/11_final.gds"

# Port entries for the modes that the specification's budgets leave out.
# Scan ports in func take the south budget, and functional ports in shift
# keep their func budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.556]
output_ns = [0.0, 0.556]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rel*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "dsc_*"
modes = ["shift"]
output_ns = [0.0, 0.556]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
output_ns = [0.0, 0.556]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "tod*"
modes = ["shift"]
input_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# Hand-off views, committed under handoff/ and built again by make handoff
[[rebuilt]]
committed = "handoff/ats_top/ats_top.lef"
built = "build/handoff/ats_top/ats_top.lef"

[[rebuilt]]
committed = "handoff/ats_top/ats_top_*.lib"
built = "build/handoff/ats_top/ats_top_*.lib"

[[rebuilt]]
committed = "handoff/ats_top/ats_top_*.sdc"
built = "build/handoff/ats_top/ats_top_*.sdc"
