include = "signoff/erne_l1d.limits.toml"
design = "designs/erne_l1d.json"
patience = 4

[files]
synth = "build/erne_l1d/synth.v"
odb = "build/erne_l1d/final.odb"
gds = "build/erne_l1d/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/erne_l1d.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/erne_l1d.shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "erne_l1d_part"
lef = "build/erne_l1d_part/erne_l1d_part.lef"
gds = "build/erne_l1d_part/final.gds"
lib = { slow = "build/erne_l1d_part/erne_l1d_part_slow.lib", fast = "build/erne_l1d_part/erne_l1d_part_fast.lib", typical = "build/erne_l1d_part/erne_l1d_part_typical.lib" }
