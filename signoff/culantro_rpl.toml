include = "signoff/culantro_rpl.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/culantro_rpl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/culantro_rpl_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[files]
synth = "build/synth/culantro_rpl.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"
