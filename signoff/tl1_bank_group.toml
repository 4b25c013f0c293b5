include = "signoff/tl1_bank_group.limits.toml"
design = "designs/tl1_bank_group.json"

[files]
synth = "build/tl1_bank_group/synth.v"
def = "build/tl1_bank_group/final.def"
gds = "build/tl1_bank_group/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tl1_bank_group.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tl1_bank_group.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]
