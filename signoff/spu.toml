include = "signoff/spu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/spu.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spu_shift.sdc"]
