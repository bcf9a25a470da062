include = "signoff/tma.limits.toml"
design = "design.json"
# the timing audit of the whole block took 54 minutes on an idle machine, near the default limit of 60
patience = 2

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

[[retimed]]
registers = ["u_tla.piece_replace*", "u_tla.pick_replace"]
reason = "synthesis rewrote the next state of the lookahead's replace-way flags under input combinations that the queue never reaches; the equivalence target proves the netlist equal to the RTL at every port from reset"
