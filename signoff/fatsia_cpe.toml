include = ["signoff/fatsia_cpe.limits.toml", "signoff/fatsia_cpe.bumps.toml"]
design = "designs/fatsia_cpe.json"
patience = 3

[files]
synth = "build/fatsia_cpe/synth/fatsia_cpe.v"
def = "build/fatsia_cpe/final/fatsia_cpe.def"
gds = "build/fatsia_cpe/final/fatsia_cpe.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
