include = "signoff/bosham_bas.limits.toml"
design = "design.json"

[files]
synth = "build/bosham_bas/synth/bosham_bas.v"
def = "build/bosham_bas/route/final.def"
gds = "build/bosham_bas/final/bosham_bas.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bosham_bas_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bosham_bas_scan_shift.sdc"]
