include = "signoff/tma_b.limits.toml"
design = "design.json"
# the timing audit of the whole block took 54 minutes on an idle machine, near the default limit of 60
patience = 2

# revision B starts from revision A's scan-inserted netlist, which its place stage writes again
# before any repair
[files]
synth = "build/tma_b/tma_scan.v"
def = "build/tma_b/6_final.def"
gds = "build/tma_b/6_final.gds"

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
stage = "synthesis"
reason = "the scan chains were stitched after revision A's global placement, and the netlist that revision B starts from has them"

[[retimed]]
registers = ["u_tla.piece_replace*", "u_tla.pick_replace"]
reason = "synthesis rewrote the next state of the lookahead's replace-way flags under input combinations that the queue never reaches; the equivalence target proves the netlist equal to the RTL at every port from reset"

# revision A's scan-inserted netlist as placed, before any repair
[frozen]
start = "build/tma/tma_scan.def"
keep = ["ports", "logic", "pin_order"]
reason = "revision B is revision A's scan-inserted netlist in a narrower outline: only sizes and buffers may change, and every pin keeps its edge and order"

# the die is revision A's (125.766 x 251.532 um) less an east strip of at least 5% of its width
[[goal]]
figure = "width_share_of_revision_a"
value = "die_width_um / 125.766"
max = 0.95

# the height is revision A's, to the DEF unit
[[goal]]
figure = "die_height_um"
min = 251.531
max = 251.533

# power outside the macros at least 10% under release 1.0's 42.7 mW (273.67 mW in all, 230.96 mW of
# it in the macros)
[[goal]]
figure = "power_mw"
max = 269.4
