include = "signoff/erne_l1d.limits.toml"
design = "designs/erne_l1d.json"
patience = 4

# The final layout is that of the repair on the routed database (eco). The
# route's own (base) is signed off with -D variant=base, whose parasitics the
# repair reads.
[vars]
variant = "eco"

[files]
synth = "build/erne_l1d/results/asap7/erne_l1d/base/1_2_yosys.v"
odb = "build/erne_l1d/results/asap7/erne_l1d/$variant/6_final.odb"
gds = "build/erne_l1d/results/asap7/erne_l1d/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/erne_l1d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/erne_l1d_shift.sdc"]

# The flow swaps in scan flops and stitches the chains after synthesis. The RTL
# declares the scan ports and ties scan_out to zero.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "erne_l1d_part"
lef = "build/erne_l1d_part/abstract/erne_l1d_part.lef"
gds = "build/erne_l1d_part/results/asap7/erne_l1d_part/eco/6_final.gds"
lib = { slow = "build/erne_l1d_part/abstract/erne_l1d_part_slow.lib", fast = "build/erne_l1d_part/abstract/erne_l1d_part_fast.lib", typical = "build/erne_l1d_part/abstract/erne_l1d_part_typical.lib" }

# Scan ports in the functional mode: held by case analysis, budgeted as the
# L2 ports are.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and test_mode: the driver only.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Shift mode runs at 100 MHz. Its constraints keep each interface's share of the
# cycle, so no port has less than 40% of the period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clock domain crossings and asynchronous inputs (Erne-L1D specification,
# sections Resets and Shootdown handshake)
[[crossing]]
scheme = "synchroniser"
from = ["core_acknowledge", "core_busy", "shootdown_request"]
reason = "the shootdown handshake's three levels, each taken by a two-stage synchronizer in the other domain"

# The reset synchronizers are checked in func only: test_mode passes each reset
# port past its synchronizer. Shift holds both ports released and is not searched
# (it only shifts the chains), and the design has no capture mode, so no test
# mode needs an entry of its own.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.meta", "u_reset_core.synchronized"]
modes = ["func"]
reason = "reset synchronizer of clk_core: asserts at once, releases on the second edge; test_mode, held at 0 in func, passes the port past it in test only"

[[crossing]]
scheme = "reset"
from = ["rst_mmu_n"]
to = ["u_reset_mmu.meta", "u_reset_mmu.synchronized"]
modes = ["func"]
reason = "reset synchronizer of clk_mmu: asserts at once, releases on the second edge; test_mode, held at 0 in func, passes the port past it in test only"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["pipeline_enable", "miss_enable", "store_enable", "fill_enable", "coalescer_enable", "u_gate_utlb.enable", "l2req_enable", "return_enable", "g_part_gate[0].u_gate_part.enable", "g_part_gate[1].u_gate_part.enable", "g_part_gate[2].u_gate_part.enable", "g_part_gate[3].u_gate_part.enable"]
reason = "the root clock gates' enable registers are set at once by the raw reset, so that every gate is open before its first edge; gate_reset holds their inputs at 1 for the cycles after the release, so the release changes none of them"

[[crossing]]
scheme = "qualified"
from = ["shootdown_ppn", "shootdown_size"]
to = ["fence_ppn", "fence_size", "u_shootdown.page_ppn"]
reason = "the page and size are held while shootdown_request is high, and clk_core takes them on the rise of the synchronized request"

# Each lane reads or writes the aligned 32-bit word that holds its address
# (Erne-L1D interface, section Requests and returns), so the two low bits of every
# lane's address are not read.
[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[48]", "req_addr[49]", "req_addr[96]", "req_addr[97]", "req_addr[144]", "req_addr[145]", "req_addr[192]", "req_addr[193]", "req_addr[240]", "req_addr[241]", "req_addr[288]", "req_addr[289]", "req_addr[336]", "req_addr[337]", "req_addr[384]", "req_addr[385]", "req_addr[432]", "req_addr[433]", "req_addr[480]", "req_addr[481]", "req_addr[528]", "req_addr[529]", "req_addr[576]", "req_addr[577]", "req_addr[624]", "req_addr[625]", "req_addr[672]", "req_addr[673]", "req_addr[720]", "req_addr[721]"]
reason = "byte offset within the lane's aligned 32-bit word, which the interface does not use"
