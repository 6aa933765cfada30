include = "signoff/erne_l1d_part.limits.toml"
design = "designs/erne_l1d_part.json"

# The final views are those of the repair on the routed database (eco). The
# route's own (base) is signed off with -D variant=base, whose parasitics the
# repair reads.
[vars]
variant = "eco"

[files]
synth = "build/erne_l1d_part/results/asap7/erne_l1d_part/base/1_2_yosys.v"
odb = "build/erne_l1d_part/results/asap7/erne_l1d_part/$variant/6_final.odb"
gds = "build/erne_l1d_part/results/asap7/erne_l1d_part/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/erne_l1d_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/erne_l1d_part_shift.sdc"]

# The flow swaps in scan flops and stitches the chains after synthesis. The RTL
# declares the scan ports and ties scan_out to zero.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# The top gives a partition input 600 ps of the cycle and takes 600 ps of an
# output (Erne-L1D specification, section Sizes and margins). Every command, fill
# and reset input comes from a top register, whose clock-to-output is at least
# 40 ps at FF, so the earliest arrival is 40 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.04, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Shift mode runs at 100 MHz, and the partition's shift constraints keep the
# functional split of the cycle: 60% outside on either side.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.04, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
