# Vicosa-VMU sign-off configuration
include = "signoff/vmu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/vmu/synth/vmu_synth.v"
def = "build/vmu/final/vmu_final.def"
gds = "build/vmu/final/vmu_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vmu_shift.sdc"]

# Memories
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

