include = "signoff/vblk_xlat.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vblk_xlat.v"
def = "build/flow/9_final.def"
gds = "build/flow/vblk_xlat.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The block keeps half of the 3% drop, because the chip's grid adds its own.
[[goal]]
figure = "ir_drop_pct"
max = 1.5
