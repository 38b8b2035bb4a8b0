include = "signoff/laumontite_psb.limits.toml"
design = "designs/laumontite_psb.json"

[files]
synth = "build/laumontite_psb/synth.v"
def = "build/laumontite_psb/final.def"
gds = "build/laumontite_psb/final.gds"

# The bench's models write whole words; the kit's OR them
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The hardened partition, four copies
[[macro]]
name = "psb_partition"
lef = "build/psb_partition/psb_partition.lef"
gds = "build/psb_partition/final.gds"
lib = { slow = "build/psb_partition/psb_partition_slow.lib", typical = "build/psb_partition/psb_partition_typical.lib", fast = "build/psb_partition/psb_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/laumontite_psb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laumontite_psb_shift.sdc"]

# Drivers and loads at the die edge
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports in functional mode: the partition's 500 ps less the top's wire
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.25]

# Scan shift: the tester's clocks, every port at 30% of them
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request"]
reason = "four-phase request from apb_clk, two flops in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge"]
reason = "four-phase acknowledge from core_clk, two flops in apb_clk"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_n"]
reason = "the core logic's reset, seen by the bridge through two flops in apb_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.address", "u_apb_bridge.write", "u_apb_bridge.write_data"]
reason = "held while the request is up; the core acts on them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_data", "u_apb_regs.error"]
reason = "held while the acknowledge is up; the bridge loads them only after the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside pins, each asserted at once and released through psb_reset_sync in its own clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers hold no scan flop, so shift keeps the functional structure"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"
