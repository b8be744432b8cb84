include = "signoff/lateen_bmp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/lateen_bmp.v"
def = "build/final/lateen_bmp.def"
gds = "build/final/lateen_bmp.gds"

[[mode]]
name = "func"
sdc = ["constraints/lateen_bmp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lateen_bmp.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the placement flow"
