include = "signoff/lpl.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/lpl/1_synth.v"
def = "build/lpl/6_final.def"
gds = "build/lpl/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpl_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; functional mode holds scan_en at 0"
