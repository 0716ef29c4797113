include = "signoff/seosan_mtb.limits.toml"
design = "design.json"

# a run may judge a copy of the build, given by -D layout=FOLDER
[vars]
layout = "build/seosan_mtb"

[files]
synth = "$layout/synth/seosan_mtb.v"
def = "$layout/final/seosan_mtb.def"
gds = "$layout/final/seosan_mtb.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift and capture on the core clock at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's models OR writes into old data or are empty stubs
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
