include = "signoff/snf_core.limits.toml"
design = "designs/snf_core.json"
patience = 2

[files]
synth = "build/snf_core/synth/synth.v"
def = "build/snf_core/final/final.def"
gds = "build/snf_core/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/snf_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snf_core_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
