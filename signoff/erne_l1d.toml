include = "signoff/erne_l1d.limits.toml"
design = "designs/erne_l1d.json"
patience = 4

[files]
synth = "build/erne_l1d/results/asap7/erne_l1d/base/1_2_yosys.v"
odb = "build/erne_l1d/results/asap7/erne_l1d/base/6_final.odb"
gds = "build/erne_l1d/results/asap7/erne_l1d/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/erne_l1d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/erne_l1d_shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "erne_l1d_part"
lef = "build/erne_l1d_part/abstract/erne_l1d_part.lef"
gds = "build/erne_l1d_part/results/asap7/erne_l1d_part/base/6_final.gds"
lib = { slow = "build/erne_l1d_part/abstract/erne_l1d_part_slow.lib", fast = "build/erne_l1d_part/abstract/erne_l1d_part_fast.lib", typical = "build/erne_l1d_part/abstract/erne_l1d_part_typical.lib" }
