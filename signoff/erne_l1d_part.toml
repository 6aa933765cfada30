include = "signoff/erne_l1d_part.limits.toml"
design = "designs/erne_l1d_part.json"

[files]
synth = "build/erne_l1d_part/synth.v"
odb = "build/erne_l1d_part/final.odb"
gds = "build/erne_l1d_part/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/erne_l1d_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/erne_l1d_part.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
