include = "signoff/tma.limits.toml"
design = "design.json"

[files]
synth = "build/tma/synth.v"
def = "build/tma/6_final.def"
gds = "build/tma/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tma_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tma_shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"
